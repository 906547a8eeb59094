Release 2.1 from a clean checkout
=================================

Release 2.1 is commit 3dd1cb9, a metal-only change of release 2.0 (commit
1f5aa4f) that closes design review R29 (Specification, section Release 2.1
change). A fresh worktree of it, with an empty build folder, ran these
commands on one machine with 15 cores:

============================================ ============== ==========
command                                      result         time
============================================ ============== ==========
``make THREADS=8 signoff SIGNOFF_JOBS=7``    exit 2         50 min
``make eco-synth``                           exit 0
cid_lane_eco with ``--release``              SIGNOFF PASS   25 min
cid_top_eco with ``--release``               SIGNOFF PASS   30 min
``make THREADS=2 handoff``                   exit 0         2 min
============================================ ============== ==========

The first ``make signoff`` ran on commit 75bdaa9. ``cid_lane_eco`` failed
there on a missing ``build/eco/cid_lane/synth.v``, because the target did
not build the patched lane's synthesis, so its size, equivalence and gate
simulation checks could not run, and the top's change configuration was
stopped. Commit 3dd1cb9 adds that prerequisite and nothing else. In the
same worktree, moved to 3dd1cb9, ``make eco-synth`` built the netlist and
``signoff run signoff/cid_lane_eco.toml --release`` passed, then
``cid_top_eco`` was run again with ``--release`` and passed in 30 min.

``make signoff`` built release 2.0 from the sources to GDS, applied the
patches of ``eco/`` to copies of the sources, synthesized the patched RTL,
ran the metal-only stage on release 2.0's routed lane and built the
changed lane's final netlist, extraction, GDS and views, and merged it into
release 2.0's top. It then ran the project's checks of both releases with
their cases that must fail, and the sign-off command on the four
configurations: each release's lane side by side, then each release's top
side by side. The change's configurations ran with ``--release``, so their
verdicts are the release's. ``.ci/run`` ran in a fresh clone of the same
commit with an empty home folder, beside the release run, and passed in
1,071 s (629 s for release 2.0 on a quiet machine).

Verdicts
--------

=============== ============================================ =========================
configuration   verdict from the clean checkout              checks
=============== ============================================ =========================
cid_lane        SIGNOFF PASS (``make signoff``)              30 passed
cid_top         SIGNOFF PASS (``make signoff``)              31 passed
cid_lane_eco    SIGNOFF PASS (``--release``)                 31 passed
cid_top_eco     SIGNOFF PASS (``--release``)                 32 passed
=============== ============================================ =========================

The change
----------

The copy's acknowledgement waits one ``rclk`` cycle in a new register,
``cfg_ack_wait_q``, between ``cfg_seen_q`` and ``cfg_ack_q``. In the layout
the register is the spare flop ``spare_i04_dff_0``, 78 um from
``cfg_seen_q``, picked from the count of leaves and nets within reach of
each island (``runs/spare_leaves_cid_lane.txt``). The stage's report::

  0 cells added, 0 removed, 0 resized, 0 moved; 6 nets routed again, 0 router violations, 0 antenna violations
  spares used: spare_i04_dff_0

The six nets are ``u_regs_copy.cfg_seen_q``, ``clknet_leaf_18_rclk``,
``net1595``, ``net690``, the tie net ``spare_i04_lo_0`` and the new
``u_regs_copy.cfg_ack_wait_q``. A comparison of both releases' lane DEFs
found every other net's wiring, every component, pin and special net
equal, so the router moved no neighbour.

Before and after
----------------

=========================================== ================================ ================================
figure                                      release 2.0 (release_4)          release 2.1 (release_5)
=========================================== ================================ ================================
lane setup / hold, sign-off                 +0.060 / +0.111 ns               +0.060 / +0.111 ns
lane worst setup path                       ``aln_advance`` to               the same
                                            ``u_read.near_full_q``
top setup / hold, sign-off                  +0.925 / +0.103 ns               +0.925 / +0.103 ns
flat setup cclk / rclk, func                +0.923 / +1.764 ns               +0.923 / +1.764 ns
flat hold, func / shift                     +0.093 / +0.093 ns               +0.093 / +0.093 ns
aligner loop, flat                          +0.923 ns                        +0.923 ns
hunt loop (``runs/eco_hunt_loop.txt``)      +3.869 ns                        +3.869 ns
rclk insertion and skew, each lane          1.12 to 1.47 ns, 0.23 to         1.12 to 1.47 ns, 0.23 to
                                            0.24 ns, 2,699 sinks             0.24 ns, 2,700 sinks
sinks of the joined leaf, slow corner       1.264 ns                         1.279 to 1.281 ns
paths through the spare                     (none)                           setup +10.8 ns, hold +0.186 ns,
                                                                             recovery +8.875 ns
worst Gray-bus skew                         0.240 ns                         0.240 ns
cells added, removed, resized, moved        (none)                           0, 0, 0, 0 against 0
nets rerouted, lane / top                   (none)                           6 against 6 / not measured
changed masks, lane and top                 (none)                           Metal2 to Metal5, Via1 to Via4
power, lane / block                         15.27 / 74.36 mW                 15.27 / 74.38 mW
synthesized cells, lane / top               13,277 / 10,092                  13,280 / 10,092
copy_done after ``cclk_rst_n``, OTU1        68 to 69 core cycles             79
copy_done after ``rclk_rst_n``, OTU1        75 to 77                         84 to 85
copy_done after power-on, OTU1              78                               87
=========================================== ================================ ================================

The copy_done figures come from the ``copy_miss`` run of release 2.1's
bench, on each release's RTL. The run table ``runs/signoff.csv`` holds the
rows of ``cid_lane_eco`` and ``cid_top_eco``, recorded on the same
layouts before this run.

R29 on both releases
--------------------

The lane's ``copy_miss`` run locks a lane at STM-1 clocks and commits
``miss_frames`` 1 in each ``rclk`` cycle of a window round a missed check.
On release 2.0's RTL it fails (``make eco-bench-2.0-bad``)::

  BENCH FAIL copy_miss at 1383281.969 ns, core cycle 161354: the missed check 186.9 ns after copy_done read 1
  kept lock with miss_frames 1 committed: it used the old miss limit

On release 2.1's RTL every check made after ``copy_done`` read 1 ends the
lock, and the run passes::

  miss_frames 1 written 2458.8 ns and copy_done read 1 -18.8 ns before the missed check: lock kept until the next
  miss_frames 1 written 2664.5 ns and copy_done read 1 186.9 ns before the missed check: lock lost at that check

The same run places the last miss at the ``reject_frames``-th check and
counts LOF alone (R30).

Failed or unchecked
-------------------

- The top's ``[frozen]`` starts from release 2.0's netlist, because the
  sign-off command still refuses a start DEF equal to the final one, and
  it measures neither ``cells_moved`` nor ``nets_rerouted`` then. The top's
  DEF is release 2.0's by construction (``make eco-top-same``), and the
  list of changed masks is the evidence at the top.
- A single HUNT write at STM-1 clocks took two ``rclk`` cycles more to
  ``copy_done`` than in release 2.0, where one was expected. The cause has
  not been traced (design review R39).
- An ``rclk`` reset during the last transfer lets ``copy_done`` read 1 for
  up to three core cycles, in both releases (R40).
- The change's shift-mode paths through the spare are timed by sign-off
  alone, not by the change's own report.
- The top's bench took about 72 s on the loaded machine, over the 40 s
  budget, which the sign-off command only notes.
- The lane's sign-off setup of +0.060 ns is release 2.0's, unchanged.
