Release 2.0 from a clean checkout
=================================

Release 2.0 is commit 1f5aa4f. A fresh worktree of it, with an empty build
folder, ran these commands on one machine with 15 cores, from one script:

========================================================================================= ============== =======
command                                                                                   result         time
========================================================================================= ============== =======
``make THREADS=8 signoff SIGNOFF_JOBS=14``                                                exit 0         32 min
``signoff run signoff/cid_lane.toml --release -j 7 --out build/signoff/lane_release``     SIGNOFF PASS   13 min
``signoff run signoff/cid_top.toml --release -j 7 --out build/signoff/top_release``       SIGNOFF PASS   26 min
``make THREADS=2 handoff``, beside the two release runs                                   exit 0         (not timed)
========================================================================================= ============== =======

``make signoff`` built both levels from the sources to GDS, with the spare
islands fixed at each floorplan and the signal pins placed from release
1.2's footprint reference. It then ran the project's checks with their
cases that must fail, the pin and spare checks among them, wrote the hunt
loop and slack profile reports, and ran the sign-off command on the lane and
then on the top, with no ``--record``. Both final DEFs and the top's GDS
equalled those of the layouts that ``runs/signoff.csv`` was recorded on,
byte for byte. After the release runs, ``.ci/run`` ran in a fresh clone of
the same commit with an empty home folder and passed in 629 s.

Verdicts
--------

=============== ======================================= ======================================
configuration   ``make signoff``                        ``--release``
=============== ======================================= ======================================
cid_lane        SIGNOFF PASS, 30 checks passed                                    SIGNOFF PASS, 30 checks passed
cid_top         SIGNOFF PASS, 31 checks passed                                    SIGNOFF PASS, 31 checks passed
=============== ======================================= ======================================

The frozen, rebuilt and faults checks have nothing to judge in a base and
stand as not applicable, as does the lane's levels check, which belongs to
the top. The run table's check passed at both levels, and the top's levels
check read the lane's verdict. The bench runs took 14.9 s in the lane and
40.6 s at the top, where the sign-off command notes that over 40 s gate
simulation and mutants run slower. The project's own checks:

================================================ ===============================================================
check                                            result
================================================ ===============================================================
``make pins``, ``top-pins``                      outline, 215 and 435 pins and their order equal release 1.2's
``make pins-bad``                                fails on ``csr_valid`` moved 0.42 um, as it must
``make spares``                                  24 islands, 528 cells, 864 inputs on their ties, worst
                                                 distance 288 um against 330 um
``make top-spares``                              20 islands, 440 cells, worst distance 621 um against 640 um
``make spares-bad``                              fails the count and the distance without the south-west
                                                 islands, and the tie-off on a floating input, as it must
``check_floorplan``, ``top-check-floorplan``     pass; 48 and 40 idle spare flops outside the chains
``check_floorplan-spare-bad``                    fails on a spare flop with its clock off the tie, as it must
scan shift                                       lane 8 chains, 3,178 flops, longest 453; block 36 chains,
                                                 14,737 flops, longest 507
flat timing, Gray buses, clocks                  met, with the cases that must fail
four-state check                                 pass, with the case that must fail
================================================ ===============================================================

Before and after
----------------

=========================================== ======================== ========================
figure                                      release 1.2 (release_3)  release 2.0 (release_4)
=========================================== ======================== ========================
lane setup / hold, sign-off                 +0.322 / +0.104 ns       +0.060 / +0.111 ns
top setup / hold, sign-off                  +0.892 / +0.101 ns       +0.925 / +0.103 ns
flat setup, func: cclk / rclk               +0.891 / +0.855 ns       +0.923 / +1.764 ns
flat hold, func / shift                     +0.101 / +0.101 ns       +0.093 / +0.093 ns
aligner loop, flat                          +1.70 ns                 +0.923 ns
hunt loop, from any register                +4.498 ns                +3.869 ns
lane tree (builder): cclk / rclk skew       0.199 / 0.213 ns         0.171 / 0.225 ns
cclk insertion / skew, whole strip, flat    1.17 to 1.85 / 0.56 ns   1.35 to 1.95 / 0.46 ns
cclk skew in each lane / top region, flat   0.35 to 0.36 / 0.27 ns   0.19 / 0.35 ns
rclk insertion / skew, each lane, flat      1.11 to 1.61 / 0.38 ns   1.12 to 1.47 / 0.24 ns
rate_gray delay / skew, far lanes           1.73 / 0.415 ns          1.63 / 0.240 ns
rate_gray delay / skew, near lanes          1.08 / 0.071 ns          1.04 / 0.068 ns
pointer buses, worst skew                   0.138 ns                 0.017 ns
IR drop, lane / top                         0.063% / 0.47%           0.079% / 0.46%
power, lane / block                         15.28 / 74.72 mW         15.27 / 74.36 mW
leakage, lane / top                         4.6 / 3.4 uW             4.7 / 3.3 uW
clock power, lane / top                     3.26 / 5.17 mW           3.27 / 4.88 mW
placed cells with spares, lane / top        16,878 / 15,071          17,275 / 15,075
utilization, lane at global placement       52.82%                   52.98% and 0.64 point of islands
spares, lane / top                          none                     336 / 280, in 24 / 20 islands
lane flops, chain lengths                   3,178, 444 to 460 and    3,178, 448 to 453 and
                                            236, 244                 236, 244
synthesized cells, lane / top               13,277 / 10,059          13,277 / 10,092
coverage, lane / top (lines, branches)      97.3/95.7, 97.2/95.8     97.3/95.7, 97.2/95.8
mutants, lane / top (all, control)          26/30, 20/20; 26/30,     26/30, 20/20; 26/30,
                                            14/20                    14/20
=========================================== ======================== ========================

Spares by kind, each island's count times the level's islands (24 in the
lane, 20 at the top):

====== ==================== ============ ==== ====
kind   cell                 per island   lane top
====== ==================== ============ ==== ====
dff    ``sg13g2_sdfrbpq_1`` 2            48   40
nand2  ``sg13g2_nand2_1``   1            24   20
nor2   ``sg13g2_nor2_1``    1            24   20
and2   ``sg13g2_and2_1``    1            24   20
or2    ``sg13g2_or2_1``     1            24   20
a21oi  ``sg13g2_a21oi_1``   1            24   20
o21ai  ``sg13g2_o21ai_1``   1            24   20
mux2   ``sg13g2_mux2_1``    1            24   20
xor2   ``sg13g2_xor2_1``    1            24   20
xnor2  ``sg13g2_xnor2_1``   1            24   20
inv    ``sg13g2_inv_1``     2            48   40
buf    ``sg13g2_buf_4``     1            24   20
diode  ``sg13g2_antennanp`` 2            48   40
tielo  ``sg13g2_tielo``     5            120  100
tiehi  ``sg13g2_tiehi``     1            24   20
====== ==================== ============ ==== ====

The lane's setup fell from +0.322 to +0.060 ns. Its worst path now runs
from the ``aln_advance`` input, whose budget leaves 3.26 ns, into
``u_read.near_full_q``, whose clock arrives 0.17 ns before the launch
side's. The tree's bound of 0.2 ns, which brought ``rclk`` back to 0.24 ns
a lane, gives it less room than 0.25 ns did (+0.128 ns at the ECO stage in
run record spares_1). The aligner loop at flat fell from +1.70 to
+0.923 ns, on lane 3's ``above_low`` flag into lane 0's buffer memory, and
is now the worst ``cclk`` path. Both met. The top's ``rclk`` paths gained
0.9 ns, and the far lanes' ``rate_gray`` lost 0.1 ns of delay and 0.18 ns
of skew at twice the spacing. The top's synthesis gave 33 cells more than
release 1.2's top, because it read the new lane's views.

What failed or went unchecked
-----------------------------

Nothing in the release run failed. These were not checked, or hold with a
weakness:

* The metal-only use of the spares (Specification, section Spare cells) is
  written down but untried; design review R32 to R36 stay open until a
  change uses them, with its own sign-off configuration.
* Five islands of the lane's first layout had no ungated ``cclk`` leaf with
  room within 300 um; the current islands were not counted again.
* The lane's ``rate_gray`` ports keep +0.099 ns of hold at the ECO stage,
  which cannot repair them, since their nets are kept out of repair.
* The top's bench runs take about 41 s against the bench's budget of
  40 s.
* No bench run writes HUNT in the ``rclk`` cycle between a commit and the
  first use of the new limit (design review R29), and none places the last
  miss at the ``reject_frames``-th check (R30). The items under the design
  review's Not covered stand.
