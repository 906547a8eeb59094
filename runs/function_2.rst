Bench extensions for the lane's last survivors
==============================================

Resets
------

The lane's last full sign-off run caught 24 of 30 drawn mutants against a
bar of 26. Two of its six survivors concern resets:

* 7, ``u_cclk_reset.stage1`` never reset. The lane's core domain then acts
  at edge 2 after ``cclk_rst_n`` rises, one edge before the top's own core
  domain.
* 22, ``u_rx.u_input.previous_word`` never reset. It keeps the older word
  of the input window only across a reset that sees no ``rclk`` edge, which
  needs ``scan_mode`` 1.

The specification now gives the release cycles of every reset port, counted
in rising edges of the domain's clock from the port's rising edge, in
functional and in test mode, with the input window and ``sdN_rate`` after an
``rclk`` reset (Interface, section Clocks and resets).

Checks added
~~~~~~~~~~~~

``reset_cclk`` releases ``cclk_rst_n`` 0.1 ns before an edge, 0.1 ns after
one and 0.45 of a cycle after one. Each time a read of ID waits on
``cfg_in`` from edge 0, and the bench checks half a cycle before each of
edges 1 to 5 that ``cfg_in_valid`` and ``cfg_in_ready`` are those of a
transfer taken at edge 4 and no earlier, that every ``mapN_valid`` and
``map_fp`` are low through edge 3, and that the read is answered with ID.
``resets_rclk`` checks that ``sdN_rate`` asks for STM-1 as soon as
``rclkN_rst_n`` asserts.

Survivor 7 cannot be seen at the top's ports. The top reaches the lane's
register port only through its own registers, which act first at edge 3 and
present a first access several cycles later, and every other effect of the
early core domain goes through a synchronizer into ``rclk``. A bench of
``cid_lane`` alone (``cid_lane_tb``, runs ``resets`` and ``scan_resets``)
now drives the lane's own ports. For each of the three release points above
it reads HUNT at every edge from edge 0 and expects the first answer for the
read at edge 3, and it writes HUNT at edge 2 and DWELL at edge 3 and expects
HUNT at its reset value and DWELL written. Across ``rclk_rst_n`` releases at
the same points of ``rclk`` it checks ``rate_gray`` after each of edges 1 to
5. ``scan_resets`` repeats all of this with ``scan_mode`` 1, where the
domains act at edge 1. Both runs end when the register copy is complete
again. The bench is an extra bench of the lane's configuration, so it counts
for mutants and coverage but not at a release.

Survivor 22 changes no output of the lane. After any ``rclk`` reset the
hunt is held until the register copy has arrived, tens of ``rclk`` cycles
later, and the aligner marks its word invalid while the hunt is not locked,
so the older word that the mutant keeps for one cycle is never read. A
simulation of the lane alone, not kept in the repository, showed it. The
lane hunted on a quiet line and received the framing pattern as the older
word of its window, which it found without a reset (STATUS 0x41, verify).
With a 2 ns reset pulse between the two ``rclk`` edges in ``scan_mode`` 1,
every output of the lane at every edge of both clocks over 22 us was the
same with mutant 22 as without it. No run was added for it.

Results
~~~~~~~

The mutant bench of the lane's full run (one binary, ``+signoff_mutant=N``
selects the mutant) was rebuilt from these bench sources and run with
``+verilator+seed+1 +verilator+rand+reset+1 +period_ns=8.573``. The lane
bench was built the same way against the same mutated netlist.

=========================== ================ ================ ================
run                         no mutant        mutant 7         mutant 22
=========================== ================ ================ ================
``test=reset_cclk``         pass             pass             pass
``test=resets_rclk``        pass             pass             pass
``cid_lane_tb`` resets      pass             fail             pass
``cid_lane_tb`` scan_resets pass             pass             pass
=========================== ================ ================ ================

The lane bench fails mutant 7 at its first release::

  BENCH FAIL resets at 431.350 ns: after edge 2 of a release -0.10 ns from
  edge 0: csr_rvalid 1 map_valid 0 aln_valid 0 evt_valid 0

Of the 52 mutants of the full run it fails 7 and 17, and 17 was caught
already. The draw of 30 should therefore stand as below, which a full run
has not yet confirmed.

============== ========== ===========================
               caught     survivors
============== ========== ===========================
full run       24 of 30   1, 7, 9, 16, 22, 30
with this      25 of 30   1, 9, 16, 22, 30
============== ========== ===========================

The top's bench passes on the RTL at both levels::

  signoff run signoff/cid_lane.toml --only lock,design,bench -j 3 --out build/signoff/lane_bench
  PASS  bench        13 of 13 items passed, 698 s
        note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
  signoff run signoff/cid_top.toml --only lock,design,bench -j 3 --out build/signoff/top_bench
  PASS  bench        16 of 16 items passed, 794 s
        note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow

The bench check runs the top's bench alone, so the lane bench was run by
hand on the RTL, and on the lane's synthesized and final netlists as the
last full run had flattened them, from all ones and from three random
starts. All 16 netlist runs pass. The sign-off command's own gate
simulation, coverage and mutant checks were not run on this bench.

Bench time
~~~~~~~~~~

``reset_cclk`` and ``resets_rclk`` simulate exactly as many core cycles as
before (141,994 and 75,982), because both end on frame counts that the
extra resets do not move. In five paired runs of the top's bench binaries
of the last full run and of this one, side by side, the two tests took
9.30 s together on average in both, with single runs spread over 1.5 s, so
they add no measurable time. The totals of the two bench checks above (52 s
at the lane, 57 s at the top, against 46 s and 43 s in the full runs) come
from a loaded machine: runs that did not change took up to 3 s longer
(``group_otu`` 7.0 s at the top against 4.1 s). The lane bench's two runs
take 0.01 s together and are not in those totals.

What was not done
~~~~~~~~~~~~~~~~~

No run in test mode was added to the top's bench. Such a run could not tell
mutant 22 from the design, for the reason given above, and the bench is
already over its 40 s guidance. The first word taken and the window after an
``rclk`` reset are likewise not checked at the top's ports, because the hunt
is held until the register copy arrives and no port shows them. The
lane's mutant figure was not measured again by a full run.
