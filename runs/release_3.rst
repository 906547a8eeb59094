Release 1.2 from a clean checkout
=================================

Release 1.2 is commit f290d64. A fresh worktree of it, with an empty build
folder, ran these commands on one machine with 15 cores, from one script:

=============================================================================================== ============== =======
command                                                                                         result         time
=============================================================================================== ============== =======
``make THREADS=8 signoff SIGNOFF_JOBS=7``                                                       exit 0         58 min
``signoff run signoff/cid_lane_eco.toml --release -j 7 --out build/signoff/lane_eco_release``   SIGNOFF PASS   14 min
``signoff run signoff/cid_top_eco.toml --release -j 7 --out build/signoff/top_eco_release``     SIGNOFF PASS   30 min
``make THREADS=4 handoff``, beside the two release runs                                         exit 0         1.3 min
=============================================================================================== ============== =======

``make signoff`` rebuilt release 1.1's lane and top from the sources to GDS,
applied the patches of ``eco/`` to copies of the sources, ran the lane's
functional ECO on release 1.1's routed lane and merged the changed lane into
the top's GDS. It then ran the project's checks on both releases, with
their cases that must fail, and the sign-off command on the four
configurations, the two lanes side by side and then the two tops. Every
layout equalled the one recorded in ``runs/signoff.csv`` byte for byte
(commit f290d64's message names those runs), and no run used
``--record``.

After the release runs, ``.ci/run`` ran in a fresh clone of the same
commit with an empty home folder and passed in 721 s. The lock check is not
applicable there, since the clone has no locked files beside it.

Verdicts
--------

=============== ======= ======================================= ======================================
configuration   release ``make signoff``                        ``--release``
=============== ======= ======================================= ======================================
cid_lane        1.1     SIGNOFF PASS, 30 checks passed          (release 1.1, run release_2)
cid_top         1.1     SIGNOFF PASS, 31 checks passed          (release 1.1, run release_2)
cid_lane_eco    1.2     SIGNOFF PASS, 31 checks passed          SIGNOFF PASS, 31 checks passed
cid_top_eco     1.2     SIGNOFF PASS, 32 checks passed          SIGNOFF PASS, 32 checks passed
=============== ======= ======================================= ======================================

Release 1.1's configurations still pass on the rebuilt databases, the run
table's check included. The ECO configurations pass ``frozen`` and
``goals`` too, and the top's ``levels`` check passed on the ECO lane's run.
The bench runs took 21.4 s in the lane and 39.8 s at the top, with both
configurations' runs side by side; the excerpts of all reports are in
``runs/signoff_excerpts.rst``.

The ECO's frozen figures
------------------------

=================== ======== ============= ==================================================
figure              lane     top           bound (lane, top)
=================== ======== ============= ==================================================
cells added         69       0             130, 0
cells removed       28       0             72, 0
cells resized       0        0             20, 0
cells moved         0        (own check)   0
nets routed again   251      (own check)   600
=================== ======== ============= ==================================================

The lane's 69 cells are 68 of the functional stage (16 flops, 40 gates of
the copied read and copy-word cones of HUNT[11:8], 6 inverters, 4 fanout
buffers and 2 clock leaf buffers) and one hold buffer of the timing ECO.
The top's start is release 1.1's final netlist, because the sign-off
command refuses a start DEF equal to the final one, so it measures no moved
cell or rerouted net; ``make eco-top-same`` found the two top DEFs equal.

Before and after
----------------

Release 1.1 is run release_2 (commit 1f83fcc), release 1.2 this run.
Timing is at the slow corner for setup and at the fast corner for hold.

=========================================== ====================== ======================
figure                                      release 1.1            release 1.2
=========================================== ====================== ======================
lane setup / hold, sign-off                 +0.328 / +0.104 ns     +0.322 / +0.104 ns
top setup / hold, sign-off                  +0.892 / +0.101 ns     +0.892 / +0.101 ns
flat setup, func: worst (rclk3)             +0.854 ns              +0.855 ns
flat setup, func: cclk                      +0.891 ns              +0.891 ns
flat setup, func: aligner loop              +1.70 ns               +1.70 ns
flat hold, func / shift                     +0.101 / +0.101 ns     +0.101 / +0.101 ns
hunt loop, lane, worst into the hunt        +4.504 ns              +4.498 ns
hunt loop, from the compared window         +4.793 ns              +4.792 ns
hunt loop, from the limit in use            +7.552 ns              +7.307 ns
cclk insertion / skew, whole strip          1.83 / 0.54 ns         1.85 / 0.56 ns
rclk insertion / skew, each lane            1.46 / 0.23 ns         1.61 / 0.38 ns
worst Gray-bus skew (lane 0 rate_gray)      0.415 ns               0.415 ns
power, lane / block                         15.25 / 74.58 mW       15.28 / 74.72 mW
IR drop, lane / top                         0.063% / 0.47%         0.063% / 0.47%
lane cells placed                           16,837                 16,878
lane flops, scan chain lengths              3,162, 444 to 453 and  3,178, 444 to 460 and
                                            232, 244               236, 244
synthesized cells, lane / top               13,168 / 10,048        13,277 / 10,059
lane coverage, lines / branches             97.2% / 95.6%          97.3% / 95.7%
mutants, lane / top (all, control)          26/30, 20/20; 26/30,   26/30, 20/20; 26/30,
                                            14/20                  14/20
=========================================== ====================== ======================

The lane's setup fell by 6 ps and its worst path stayed where it was. The
later ``rclk`` and ``cclk`` arrivals are those of the gated HUNT registers,
5 of whose 12 flops each hang on the new leaf buffer (run record
function_eco_1, section Clock leaves). The top's synthesized netlist has 11
cells more than release 1.1's, because synthesis timed it on the changed
lane's views; sign-off proved the top's release 1.1 layout equal to it.

What failed or went unchecked
-----------------------------

Nothing failed. These were not checked, or hold with a weakness:

* The top's ``[frozen]`` table starts from release 1.1's final netlist, so
  sign-off holds its ports, netlist, clock tree and logic but not its
  placement, pins, outline or layers, and measures no moved cell or
  rerouted net at the top. ``make eco-top-same`` stands in for those, by
  comparing the two DEFs byte for byte.
* Five of the twelve flops of each gated HUNT register in the lane arrive
  about 0.16 ns later than in release 1.1; ``rclk`` skew within a lane is
  0.38 ns against 0.5 ns.
* No bench run writes HUNT in the ``rclk`` cycle between a commit and the
  first use of the new limit (design review R29), and none places the last
  miss at the ``reject_frames``-th check (R30). The limit of 4 in use while
  the copy is pending after an ``rclk`` reset is not observed directly. The
  lane bench's older open items stand (design review, section Not covered).
* The plan tries a new register only in the place of an old register of its
  own cone, and adds flops and gates only. A change that needs a new clock
  gate or memory stops it.
* Flat timing's cases that must fail (``top-flat-bad``,
  ``top-flat-gray-bad``) ran on release 1.1's layouts; the same script
  timed release 1.2's.
* ``.ci/run`` at commit f290d64 installs no ``patch``, which ``make
  eco-sources`` and the four-state check's bad case call; this machine has
  it. A later commit adds it to the installed packages.
