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

J1 trace
--------

Survivor 16 of the lane's draw inverts bit 2 of byte 3 of the J1 trace
store of interpreter 0 in lane 0. Every comparison with the byte 16 earlier
then fails, so ``j1_unstable`` never clears. No run waited for it to clear,
because the filter needs 48 J1 bytes, 48 frames of one AU-4, which is 6 ms
or about 700,000 core cycles at the nominal clocks.

The specification said only that J1 is reported unstable until the same
16-byte trace has arrived three times in a row. Its section "Pointer
interpreters" now gives the exact rule that a run can check at the
register. The filter takes the J1 byte of every VC-4 from the first one
after the pointer that enters NORM, ``j1_unstable`` clears with the 48th
byte once each of the last 32 equals the byte 16 before it, and a changed
byte sets it again at once.

The new run ``j1_trace`` checks that rule on lane 0 alone. Lane 0 carries
the STM-1 client with its AU-4 at pointer 400 on a recovered clock at the
OTU1 word period (12.0 ns, the ``rclk`` period of the design), so that a
frame takes 850 core cycles instead of 14,580. The specification ties no
lane function to the word rate except the rate check, and the run sees that
check flag the lane (ALARM reads 0x0100 under a gate of 20 units). Lanes 1
to 3 get no recovered clock at all, so their write sides stay in reset. PI_STATE and PI_PATH are read 200 core
cycles after each J1 byte leaves the line model, which is about 140 words
before the next H1 and H2. Each pair of reads therefore shows the state that
exactly that byte left. The first read with interpreter 0 in NORM names the
filter's first byte. ``j1_unstable`` must be set after bytes 1 to 47, clear
after byte 48, and set again after byte 49, whose bit 2 is inverted. It must
read 0 before NORM, and LOF and B1 must stay at 0.

The bench was rebuilt from the mutant folder of the lane's last full run
(run lane_route_4) with this branch's testbench files, compiled without C++
optimization to shorten the build. The run fails with mutant 16 and passes
with number 150, which the sign-off command gives for no mutant::

  bench +test=j1_trace +period_ns=8.573 +signoff_mutant=16
  BENCH FAIL j1_trace at 397836.1 ns, core cycle 46406: PI_PATH 00000100 after J1 byte 53, the filter's byte 48 (changed byte 49)

  bench +test=j1_trace +period_ns=8.573 +signoff_mutant=150
  BENCH PASS

The run takes 47,282 core cycles, 2.2 s in the lane's bench check and 1.8 s
in the top's. The full draw was not run again, so the lane's figure stays
at 24 of 30 in the sign-off record until the next full run.

Length
------

The waits on the longest branch of each run were timed against the checks
that follow them. ``resets_rclk`` and ``reset_cclk`` were not changed here.
Three waits were cut, and no check was removed.

* ``types`` waited 3,000 core cycles after its error frames. Every injected
  error lies in the first third of one frame, and the fork before the wait
  ends only after that frame has passed on every lane, so the counts are
  final when it ends.
* ``stm1_rate`` read the rate counts 3,000 core cycles after the end of its
  550-unit gate. The count is latched within a few cycles of the gate's
  end, and 500 are kept.
* ``group_stm16`` waited 9,000 core cycles after its last pointer command.
  A poll in a copy of the run showed the new data flags and the B3 errors
  counted 5,075 cycles after it. The event sweep can add up to 1,218 cycles, so 7,000 are kept.

Two more waits were found longer than their checks need, by polls in the
same copy, and kept. In
``group_otu`` lane 1 returns to CENTER 109 cycles after leaving the group,
against 2,000 waited, but the run ends on the next frame pulse, so cutting
the wait gained no cycle. In ``pointer`` the interpreters are back in NORM
4,929 cycles after the loss-of-pointer frames, against 7,000 waited, a
margin too small to cut. The remaining time is set by frames that the
checks need: about 73,000 core cycles to service on every SDH run, the
false lock and its reject in ``false_slow``, and the 8 + 3 frames of loss of
pointer in ``pointer``.

============ ================ ================
run          core cycles      core cycles
             before           after
============ ================ ================
types        109,174          106,175
stm1_rate    97,122           94,622
group_stm16  129,399          127,399
j1_trace     (new)            47,282
============ ================ ================

Every mutant that one of the three shortened runs caught in the lane's draw
(run lane_route_4) or the top's (run top_route_3) was run again on benches
rebuilt from those draws with this branch's testbench, 14 at the lane and
10 at the top. Each still fails:

========= =========== ======================================================================
mutant    run         first failing check, with the waits cut
========= =========== ======================================================================
lane 10   types       lane 0 counter 2 is 5, expected 1
lane 11   types       lane 0 counter 20 is 758, expected 0
lane 91   types       lane 0 counter 16 is 4, expected 1
lane 104  types       lane 0 counter 16 is 0, expected 1
lane 109  types       lane 0 interpreters left their start state from core cycle 32025 to 65223
lane 24   stm1_rate   lane 0 locked at core cycle 17642 and confirmed at 48828
lane 8    group_stm16 lane 0 counter 23 is 0, expected 1
lane 27   group_stm16 lane 0 interpreter 5 in state 0
lane 29   group_stm16 lane 0 counter 26 is 15, expected 6
lane 31   group_stm16 lane 0 counter 26 is 3, expected 6
lane 94   group_stm16 lane 0 counter 38 is 2, expected 1
lane 102  group_stm16 lane 0 counter 43 is 0, expected 1
lane 105  group_stm16 lane 0 counter 32 is 0, expected 1
lane 107  group_stm16 lane 0 counter 17 is 0, expected 1
top 1     types       lane 2 counter 4 is 0, expected 1
top 5     types       lane 0 counter 16 is 0, expected 1
top 7     types       lane 2 STATUS 0000004d after single missed check 2
top 105   types       lane 3 not in service after 250000 core cycles
top 20    stm1_rate   RATE_COUNT0 is 0, expected 3850
top 26    stm1_rate   lane 3 not in service after 100000 core cycles
top 2     group_stm16 lane 1 join refused, although the group's room holds 600 words and the guard
top 4     group_stm16 lane 2 counter 31 is 15, expected 0
top 6     group_stm16 lane 1 counter 37 is 229, expected 1
top 93    group_stm16 lane 2 interpreter 6 in state 0
========= =========== ======================================================================

The bench check's times were measured with ``signoff run
signoff/cid_lane.toml --only lock,design,bench -j 3`` and the same for
``signoff/cid_top.toml``, before these changes (the top's on an export of
the commit before them, without the lock group) and after them, on the
shared machine under changing load. The lane's check before ran beside two
compiles of this work. A first lane check after the changes ran beside two
mutant runs of this work and took 68.0 s, and is not counted.
Seconds vary by 20% and more with the load, and the core cycles do not, so
the binaries that the lane's checks built before and after were also run
again in turn, with the sums below.

================================= ============== ==============
measure                           before         after
================================= ============== ==============
lane, bench check                 50.5 s         55.7 s
top, bench check                  58.8 s         59.2 s
lane binaries, two at a time      51.5, 47.6 s   55.8, 50.8 s
lane binaries, three at a time    62.0, 64.2 s   68.6, 64.8 s
``j1_trace`` in these             (none)         1.6 to 2.6 s
core cycles, all runs             1,082,869      1,122,652
================================= ============== ==============

The cuts save 7,499 core cycles, less than 1% of the bench and within the
spread of the seconds. ``j1_trace`` adds 47,282 core cycles and about 2 s,
so the bench stays over the 40 s of the specification. Every run passed in
all four checks.

Full draw
---------

The full sign-off runs of release_1 ran the whole draw on these benches.
The lane's figure counts the lane bench, and a release run counts the top's
testbench alone.

============================== ============ ===========================
lane draw                      caught       survivors
============================== ============ ===========================
lane_route_4, before           24 of 30     1, 7, 9, 16, 22, 30
release_1, sign-off run        26 of 30     1, 9, 22, 30
release_1, release run         25 of 30     1, 7, 9, 22, 30
============================== ============ ===========================

The control draw stays at 18 of 20 (survivors 93 and 103), and the top's
draw at 26 of 30 and 14 of 20. This is the third attempt on the lane's bar,
after the first draw and the two extensions of function_1. It meets the bar
in the sign-off run. At a release it misses by one, because survivor 7
shows only at the lane's own ports. Survivors 1 and 9 change nothing that a
port shows (run record lane_route_4), 22 is never read (section Resets
above), and 30 is never filled at this design's frame lengths (Design
review, R26).
