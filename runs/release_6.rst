Release 3.0 from a clean checkout
=================================

Release 3.0 is commit 7092399, the power recovery of release 2.1 (commit
3dd1cb9, run record release_5) on a new base. A fresh worktree of it, with
an empty build folder, ran these commands on one machine with 15 cores:

=================================================== ============== ==========
command                                             result         time
=================================================== ============== ==========
``make THREADS=8 signoff SIGNOFF_JOBS=14``          see below      62 min
``make picture``, top and spare pictures            exit 0         2 min
``make THREADS=4 handoff``                          exit 0         2 min
=================================================== ============== ==========

The worktree first ran ``make signoff`` on commit 176d693, which built
both levels from the sources to GDS in about 6 minutes and passed every
project check. Its sign-off runs were stopped for two reasons, and the
worktree was moved forward in the same build folder, whose stages rerun
only when their inputs' content changes, so no layout was rebuilt:

* ``--record`` together with ``--release`` is refused ("CI and releases
  compare figures with the record; write it in a run of your own"), and
  the new layouts move the figures of ``runs/signoff.csv``, so the run
  table had to be written by a run of its own (commit 5e2f5f5 lets
  ``make signoff`` pass ``SIGNOFF_FLAGS``).
* The lane's first full run failed one check, the mutant draw (23 of 30),
  which the locked bench cannot raise, so the item went into
  ``tb/pending`` (commit 7092399) and both levels were run again.

The verdicts below are those of ``make signoff SIGNOFF_FLAGS=--record`` on
commit 7092399. No ``--release`` run was made, since the release bars allow
no open item and one stands at each level. ``.ci/run`` ran in a fresh clone
of commit 7092399 with an empty home folder, beside the release run, and
passed in 1,641 s with the top's mutant draw open. ``make handoff`` wrote
26 views.

Verdicts
--------

=============== ============================================ ==============================
configuration   verdict                                      checks
=============== ============================================ ==============================
cid_lane        SIGNOFF OPEN                                 28 passed, mutants open
cid_top         SIGNOFF OPEN                                   28 passed, mutants and levels open
=============== ============================================ ==============================

From the lane's report::

  FAIL  mutants      1 of 2 items passed, 1226 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... power_mw=10.797 period_ns=8.573 setup_slack_ns=0.36142 hold_slack_ns=0.10062 ...

Power
-----

========================= ============= ============= =============
sign-off figure           release 2.1   release 3.0   change
========================= ============= ============= =============
lane, total               15.27 mW      10.80 mW      -29.3%
lane, sequential          6.58 mW       4.00 mW
lane, clock network       3.27 mW       2.26 mW
lane, macros              4.14 mW       3.11 mW
lane, combinational       1.28 mW       1.43 mW
top, own cells            13.30 mW      13.25 mW
block                     74.38 mW      56.44 mW      -24.1%
========================= ============= ============= =============

The breakdown of release 3.0 by group and unit is
``runs/power_breakdown.txt``, beside release 2.1's in
``runs/power_breakdown_2.1.txt``. Its totals agree with sign-off within
0.6% (lane 10.739 against 10.797 mW, block 56.166 against 56.442 mW). The
lane's clock network fell from 8.55 to 4.90 mW and its SRAMs from 4.13 to
3.11 mW, while combinational power rose from 1.66 to 1.81 mW with the new
enables. The five largest shares of the block are now the lanes' clock
trees (8.57 mW), the lanes' upper and lower buffer SRAMs (6.23 and
6.20 mW), the top's rate meters' clock network (4.85 mW) and the top's
``cclk`` tree across the strip (4.83 mW).

Measures and their savings
--------------------------

The plan (Specification, section Power) estimated 2.6 mW a lane before
layout. The lane came out 4.47 mW lower. A layout of an earlier state of the
same measures in a scratch worktree gave 10.48 mW (run power_lane_1), and each measure's
share below comes from the breakdowns of the two releases, not from
separate layouts:

* P1, buffer reads only when the head moves: macro power 4.14 to 3.11 mW.
  Reads fell from 1.0 to 0.714 a core cycle on the workload.
* P2, path monitors on their own bytes: the seven gates that never closed
  are gone, and three gates per monitor run at duties of 0.24, 0.0015 and
  0.0004.
* P3, event accumulators: 116 flops from 83.3 MHz to about 10 kHz.
* P4 and P5, read-data, mapper, register-bank and snapshot registers:
  about 0.4 mW by the flop count.
* P6, ``aln_advance`` last: the lane's setup rose from +0.060 to +0.361 ns,
  and ``aln_advance`` reaches each flag through one AND-OR.

The top's measures P7 to P9 were written and passed the top's bench, with
an estimated 3.3 mW, but the top's clock tree then put the top's ``cclk``
sinks at 1.72 to 2.69 ns and the strip's skew at 1.01 ns against 0.7 ns
(run power_top_1), so they were withdrawn (design review R50). With the
top's RTL of release 2.1 and the repairs aimed at 0.3 ns, the top beside
the new lanes kept only +0.683 ns of flat ``cclk`` margin (run
power_top_2). Aimed at 1.0 ns it kept +1.076 ns (run power_top_3), and at
1.8 ns +1.140 ns without gaining on the ``aln_member`` crossings (run
power_top_4), so 1.0 ns was taken.

Timing
------

========================================= ============== ==============
figure                                    release 2.1    release 3.0
========================================= ============== ==============
lane setup / hold, sign-off               +0.060/+0.111  +0.361/+0.101
top setup / hold, sign-off                +0.925/+0.103  +1.075/+0.101
cclk setup, flat, func                    +0.923         +1.076
rclk setup, flat, func                    +1.764         +1.593
hunt loop                                 +3.869         +3.907
hold, flat, func / shift                  +0.093/+0.093  +0.101/+0.077
cclk insertion / skew, whole strip        1.95 / 0.46    1.80 / 0.30
rclk insertion / skew, each lane          1.47 / 0.23    1.45 / 0.18
Gray bus, longest bit / worst skew        1.63 / 0.240   1.58 / 0.202
static IR drop, lane / top                0.079% / 0.46% 0.054% / 0.44%
========================================= ============== ==============

Two figures fall below release 2.1's. The flat ``rclk`` margin is now set
by the ``aln_member`` crossings from the top's aligner into lanes 0 and 3,
a 5 ns bound that had more than +1.764 ns before, where the new top's
placement strings five buffers over the 2.4 mm to the outer lanes; a
repair margin of 1.8 ns did not recover it. Flat hold in shift mode is
+0.077 ns, a removal check of the lanes' ``rclk`` reset synchronizers from
the ``rclkN_rst_n`` ports, against +0.093 ns, since the lanes' ``rclk``
trees arrive at those flops 16 ps later. Both still meet their targets.

What failed or went unchecked
-----------------------------

* Both levels are open on the locked bench's mutant draw (``tb/pending``).
  No ``--release`` run was made.
* The RTL comparisons with release 2.1 that showed no port difference
  (8.4 million compares over the lane's runs, 4.9 million over the top's)
  were run with scratch harnesses that are not in the tree, and cannot be
  rebuilt from it.
* The lane's utilization at global placement is 53.76%, waived up to 54%
  by the floorplan check on the frozen outline.
* The fold of release 2.1's function failed CI once, at commit 0507d8b,
  on that check (53.01%); the waiver landed in commit 0df46d4.
* The bench took 44 s at the lane and 85 s at the top on the loaded
  machine, against a budget of 40 s.
* ``runs/power_breakdown.txt`` was written by ``make signoff`` at commit
  7092399 and written again from the same build after commit 9cb608f,
  which corrected one line of the generator's text (the basis of the
  unused reads); the figures are the same.
