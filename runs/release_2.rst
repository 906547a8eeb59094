Release 1.1 from a clean checkout
=================================

Release 1.1 is commit 1f83fcc. A fresh worktree of it, with an empty build
folder, ran these commands on one machine with 15 cores, from one script:

===================================================================================== ============ =======
command                                                                               result       time
===================================================================================== ============ =======
``make THREADS=8 signoff SIGNOFF_JOBS=7``                                             exit 0       50 min
``signoff run signoff/cid_lane.toml --release -j 5 --out build/signoff/lane_release`` SIGNOFF PASS 13 min
``make THREADS=4 handoff``, after the lane's release run                              exit 0       0.8 min
``signoff run signoff/cid_top.toml --release -j 5 --out build/signoff/top_release``   SIGNOFF PASS 33 min
===================================================================================== ============ =======

``make signoff`` built both levels from the sources to GDS in 3 minutes,
ran the project's checks and then the sign-off command on the lane and on
the top. The lane's release run started once the flow stood, beside the
lane's sign-off run; the top's release run started once the lane's
sign-off run had written its report, beside the top's sign-off run. No run
used ``--record``: the run table ``runs/signoff.csv`` had been recorded on
the same layouts (commit 1f83fcc, the runs named in its message), and every
figure stayed within the record check's bounds.

Verdicts
--------

============ ====================================== ======================================
level        ``make signoff``                       ``--release``
============ ====================================== ======================================
cid_lane     SIGNOFF PASS, 30 checks passed         SIGNOFF PASS, 30 checks passed
cid_top      SIGNOFF PASS, 31 checks passed         SIGNOFF PASS, 31 checks passed
============ ====================================== ======================================

Release 1.1 is signed off at both levels and as a release. The excerpts of
all four reports are in ``runs/signoff_excerpts.rst``.

What changed since release 1.0, and why
---------------------------------------

* The lane's own bench, ``tb/cid_lane_tb.sv``, is the main bench of
  ``cid_lane`` (run record lane_bench_1), because at a release the sign-off
  command counts the design's own bench alone, and the top's bench cannot
  reach the lane's ports at a reset release. Its workload run carries its
  STM-16 client at the OTU1 word period, the sign-off period of ``rclk``, so
  that the power check takes its activity (run record lane_bench_1, section
  On the layout of release 1.0).
* The lane's Liberty views are written from sign-off's extraction of the
  final layout at each corner, one corner a session, in place of the flow's
  own extraction, whose via resistance is a tenth of the kit's (run record
  extract_1). The top is synthesized, placed and signed off on these views.
* The Gray buses are balanced by construction at both levels and kept out of
  repair (specification, section Gray buses; run record gray_2), because on
  the new views repair had given the bits of lane 3's ``rate_gray``
  different repeaters and 1.028 ns of skew.
* The lane's shift constraints bound the crossings between its scan clocks
  and drop their hold check, as the top's do.
* The lane's ``aln_`` flags leave through one fixed ``sg13g2_buf_4`` each,
  because the ``buf_1`` that repair had left on them cost the aligner loop
  about 0.7 ns.
* Flat timing judges each Gray bus against a layout limit of 0.75 ns and
  requires one cell sequence for all its bits, with a new case that must
  fail (``make top-flat-gray-bad``).
* The excerpts of the sign-off reports keep only the lines that decide.

Before and after
----------------

Release 1.0 is run release_1 (commit bb766ca), release 1.1 this run. Timing
is at the slow corner for setup and at the fast corner for hold. Flat rows
time the routed netlists of both levels together on sign-off's extraction
(``make top-flat``); sign-off rows are the worst of both modes.

=========================================== ====================== ======================
figure                                      release 1.0            release 1.1
=========================================== ====================== ======================
lane setup / hold, sign-off                 +0.346 / +0.101 ns     +0.328 / +0.104 ns
top setup / hold, sign-off                  +1.079 / +0.101 ns     +0.892 / +0.101 ns
flat setup, func: worst, rclk3              +0.692 ns              +0.854 ns
flat setup, func: cclk                      +0.936 ns              +0.891 ns
flat setup, func: aligner loop              +1.71 ns               +1.70 ns
flat hold, fast: func / shift               +0.101 / +0.066 ns     +0.101 / +0.101 ns
write pointer, every lane: delay, skew      0.70 to 0.79, 0.091    0.70 to 0.80, 0.096
read pointer, every lane: delay, skew       1.09 to 1.40, 0.305    0.69 to 0.83, 0.138
``rate_gray`` lane 0: delay, skew           1.79 to 2.56, 0.767    1.32 to 1.73, 0.415
``rate_gray`` lane 1: delay, skew           1.23 to 2.06, 0.832    1.01 to 1.05, 0.049
``rate_gray`` lane 2: delay, skew           1.09 to 1.97, 0.876    1.00 to 1.08, 0.071
``rate_gray`` lane 3: delay, skew           1.73 to 2.49, 0.758    1.40 to 1.73, 0.335
cclk insertion and skew, whole strip        1.28 to 1.80, 0.39 ns  1.17 to 1.83, 0.54 ns
rclkN insertion and skew, in its lane       1.21 to 1.55, 0.21 ns  1.11 to 1.46, 0.23 ns
lane mutants at a release, all / control    25 of 30 / 18 of 20    26 of 30 / 20 of 20
lane coverage at a release, lines / br.     96.8% / 94.7%          97.2% / 95.6%
top mutants, all / control                  26 of 30 / 14 of 20    26 of 30 / 14 of 20
top coverage, lines / branches              97.2% / 95.8%          97.2% / 95.8%
placed cells, lane / top's own              16,950 / 15,165        16,837 / 15,071
synthesized cells, lane / top               13,168 / 10,061        13,168 / 10,048
power, workload, typical: lane / block      11.44 / 59.44 mW       15.25 / 74.58 mW
static IR drop, lane / top                  0.061% / 0.57%         0.063% / 0.47%
bench runs, lane / top                      62.5 / 57.7 s          11.8 / 29.9 s
=========================================== ====================== ======================

Gray-bus delays and skews are in ns, at the slow corner in the functional
mode; release 1.0's are those of run extract_1, its layout on sign-off's
extraction, since release_1's own report read the flow's. The far lanes'
``rate_gray`` still sets the worst skew, 0.415 ns against the layout limit
of 0.75 ns and the target of 1.0 ns (specification, section Gray buses).
Every bus's bits pass one cell sequence: ``sg13g2_sdfrbpq_2 >
sg13g2_buf_4 > sg13g2_sdfrbpq_1`` for ``rate_gray``, register to register
for the pointers.

The lane's mutant and coverage figures of release 1.0 at a release counted
the top's bench (coverage from its sign-off run); those of release 1.1 the
lane's own bench alone, at the sign-off and at the release run alike. The
lane's power rose with its workload, which now carries an STM-16 client at
the OTU1 word period with all seven interpreters busy (run record
lane_bench_1); the block's figure counts the top's own 13.59 mW and four
lanes. The bench times come from the sign-off runs, each beside a release
run; release 1.0's lane figure counted the top's bench and the extra lane
bench together.

Lane boundary arcs
------------------

From ``flow/lib_arcs.py``: the largest setup constraint or clock-to-output
delay of each pin group, at the first entry of its table (smallest slew
and load), in ns. "1.0" is release 1.0's view, written on the flow's own
extraction; "1.0 s/o" release 1.0's layout with its views written on
sign-off's extraction (run record gray_2); "1.1" this release's.

============= ====== ======== ======== ======== ======== ======== ========
pins          arc    slow 1.0 slow s/o slow 1.1 fast 1.0 fast s/o fast 1.1
============= ====== ======== ======== ======== ======== ======== ========
aln_advance   setup  1.563    1.571    1.710    0.645    0.605    0.634
aln_member    setup  1.473    1.524    1.173    0.558    0.479    0.396
csr_*         setup  1.583    1.546    1.345    0.625    0.576    0.508
map_*         out    1.836    1.980    1.918    0.773    0.779    0.764
aln_*         out    1.346    1.413    1.397    0.596    0.623    0.598
csr_r*        out    1.384    1.467    1.443    0.601    0.619    0.593
rate_gray*    out    1.639    1.709    1.696    0.701    0.722    0.712
============= ====== ======== ======== ======== ======== ======== ========

On release 1.0's layout, sign-off's extraction adds up to 0.14 ns to the
outputs' clock-to-output at the slow corner and takes up to 0.08 ns from
the fast corner's setup constraints. Release 1.1's ``aln_*`` outputs leave
through ``sg13g2_buf_4``, whose gain shows at the load rather than at this
first entry: lane 0's ``aln_above_low`` into 0.149 pF took 1.87 ns through
a ``buf_1`` (run record gray_2).

Project checks
--------------

Every check of ``make signoff`` passed, and every case that must fail did:

* scan shift through every chain of the routed netlists: lane 8 chains,
  3,162 flops, longest 453; top 36 chains, 14,673 flops, longest 507
  (``SCAN PASS``), and a swapped chain order fails;
* floorplan and scan check: lane 52.82% at global placement and 54.91%
  routed, top region 54.7% placed and 56.8% routed, channels 23.52 um,
  outlines equal to the frozen ones; an unmirrored lane 2 and a changed
  outline at each level fail;
* flat timing across both levels on sign-off's extraction: every clock and
  Gray-bus target met (``runs/top_clocks.txt``, ``runs/top_gray_buses.txt``,
  written again by this run and equal to the committed files); the placed
  top without clock trees or ``rate_gray`` bounds fails, and the routed top
  with three delay cells on one bit of lane 0's ``rate_gray`` fails on its
  skew (1.776 ns) and on its two cell sequences;
* four-state check, and its bad design fails;
* the ECO's check refuses a result with a router violation.

``make handoff`` built the 24 views listed in the integration notes
(section Hand-off views), and its constraint check and its cases that must
fail passed. The lane's Liberty views in the hand-off are those that the
top was built and signed off with, written from sign-off's extraction.

Not checked
-----------

The hand-off views were not read by an outside timer, beyond the SDC
comparison that ``make handoff`` makes. ``make ci`` ran on commit 2260306,
which changes only documents and run records after the release commit, in
a fresh worktree with an empty build folder, and passed in 697 s; it did not
go through ``.ci/run`` with an empty home folder.
