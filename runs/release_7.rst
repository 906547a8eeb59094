Release 3.1 from a clean checkout
=================================

Release 3.1 is commit e405491. It repairs two faults of release 3.0's
function (commit 7092399, run record release_6) and lays both levels out
afresh. A fresh worktree of it, with an empty build folder, ran these
commands on one machine with 15 cores:

================================================================== ======== ======
command                                                            result   time
================================================================== ======== ======
``make THREADS=8 signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record``  exit 0   39 min
``make picture``, top and spare pictures, ``make excerpts``        exit 0   2 min
``make THREADS=4 handoff``                                         exit 0   2 min
================================================================== ======== ======

The layouts, from the sources to GDS at both levels with the project's
checks, took about 4 minutes of that, the lane's sign-off 12 minutes, the
top's 22 minutes and the power breakdown 1 minute. ``make handoff`` wrote 26 views. No ``--release`` run
was made, since the release bars allow no open item and the lane's mutant
draw stands open. ``.ci/run`` ran in a fresh clone of commit e405491 with an
empty home folder after the release run and passed in 848 s, with the top's
mutant draw passing.

Verdicts
--------

=============== ============================================ ==============================
configuration   verdict                                      checks
=============== ============================================ ==============================
cid_lane        SIGNOFF OPEN                                 28 passed, mutants open
cid_top         SIGNOFF OPEN                                 29 passed, levels open
=============== ============================================ ==============================

From the reports::

  OPEN  mutants      1 of 2 items passed, 700 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... power_mw=10.718 period_ns=8.573 setup_slack_ns=0.38014 hold_slack_ns=0.10128 ...

  PASS  mutants      2 of 2 items passed, 1336 s
  OPEN  levels       0 of 1 items passed, 0 s
        fail cid_lane: build/signoff/cid_lane/report.json says OPEN [open: listed at the block's level]
  figures: ... power_mw=56.16 period_ns=8.573 setup_slack_ns=0.88706 hold_slack_ns=0.10074 ...

The faults and their repairs
----------------------------

A join at a frame-phase distance of zero made the lane a member from the
registered distance, while in the decision cycle both sides still advanced
as their own words arrived. A word delivered by one side alone in that
cycle left the new member a word off the group for good, with no alarm
(design review R55). The holds already stopped both sides once the distance
was zero. The decision now does the same, from a registered flag of the
decision state, so the aligner loop still starts at registers.

A free lane read in every core cycle at STM-16 or OTU1 never restarted.
The restart looked for a fill of 0, and a word written in the cycle after
the last delivery raised the fill to 1 before the head word was stored
(R56). The read side now also restarts when its head word is not stored
after the start.

Tests
-----

Both tests were written from the specification and run first on release
3.0's RTL, where they fail, and then on release 3.1's, where every run
passes.

====================== ====================================== ==========================================================
bench and run          test                                   on release 3.0's RTL
====================== ====================================== ==========================================================
top, ``join_zero``     nine joins of lane 1 to lane 0's OTU1  FAIL at the first join: "member lanes 0 and 1 deliver
                       group at a distance of 0 or 1 word,    words 414 and 415 of their frames", core cycle 36,481;
                       every member's words since its frame   four of eight joins ended a word apart
                       start compared in every cycle
lane, ``stm16_types``  ``drain_free_lane`` at STM-16, with    FAIL: ``aln_valid`` high again below LOW_MARK after the
                       ``rclk`` at 2/3 of the core clock      buffer ran empty, core cycle 247,405
lane, ``otu``          ``drain_free_lane`` at OTU1, 5/7       FAIL at core cycle 122,546, the same check
====================== ====================================== ==========================================================

The top's bench also checks ``j1_unstable`` in ``false_slow`` and the
outputs at the assertion of ``cclk_rst_n`` at the end of ``group_otu``.
With them the top's draw catches 26 of 30, against 24 on release 3.0. The
lane's draw stays at 23 of 30. Its survivors 2, 4, 10, 13 and 22 ran all
twelve runs of the new bench on their mutant netlists and passed, since
each is masked before any port, and 0, 24 and 93 change only power
(``tb/pending``).

Layout
------

The first layout of the new RTL failed the flat Gray-bus check. Timing-driven
placement had sized ``rate_gray`` bits 0 to 2 to ``sg13g2_sdfrbpq_2`` and
left the other bits at ``sg13g2_sdfrbpq_1``, so each rate meter's bus ran
through two cell sequences::

  flat timing: FAIL g_rate[0].u_rate_meter.g_sync: its bits run through 2 different cell sequences; ...

The Gray buses' construction now gives every register of a row the largest
master that placement chose for any bit (commit 14cdeaf). All sixteen
``rate_gray`` registers are ``sg13g2_sdfrbpq_2``, as in release 3.0, and the
second layout passed. The release run repeated it exactly.

========================================= ============== ==============
figure                                    release 3.0    release 3.1
========================================= ============== ==============
lane power / block power                  10.80 / 56.44  10.72 / 56.16 mW
lane setup / hold, sign-off               +0.361/+0.101  +0.380/+0.101
top setup / hold, sign-off                +1.075/+0.101  +0.887/+0.101
cclk setup, flat, func                    +1.076         +0.888
rclk setup, flat, func                    +1.593         +1.105
hunt loop                                 +3.907         +3.878
hold, flat, func / shift                  +0.101/+0.077  +0.101/+0.101
cclk insertion / skew, whole strip        1.80 / 0.30    1.85 / 0.32
rclk insertion / skew, each lane          1.45 / 0.18    1.47 / 0.23
Gray bus, longest bit / worst skew        1.58 / 0.202   1.65 / 0.228
static IR drop, lane / top                0.054% / 0.44% 0.063% / 0.47%
lane utilization at global placement      53.76%         53.68%
========================================= ============== ==============

The flat ``cclk`` margin is now set by the recovery of the core reset at
the top's rate meters, whose reset net runs through a chain of buffers
across the strip. The flat ``rclk`` margin is set by the ``aln_member``
crossing from the top's aligner into lane 3, under its 5 ns bound. Both
fall below release 3.0's and still meet their targets.

What failed or went unchecked
-----------------------------

* The lane is open on its mutant draw, and the top on levels through it.
  No ``--release`` run was made.
* The top's bench took 46 s in the release run, against a budget of 40 s.
* The runs of the tests on release 3.0's RTL were made in a scratch
  worktree of release 3.0's sources with the new bench files, and are not
  part of the tree's checks.
