Top rebuilt on the lane views of lane_route_4, full sign-off
===========================================================

The top was built again from synthesis to GDS on the lane's views of
lane_route_4 (the register copy fix, design review R25), with eight
threads, and then timed flat with the routed netlists and extracted
parasitics of both levels (``make top-gds top-sources top-flat``). No top
script, constraint or setting changed. The same build made on two machines
gave the same pictures, clock and Gray-bus reports and supply sources, byte
for byte.

Layout
------

The lane is 0.48 um wider, and the top region 0.48 um narrower, so the die
keeps its outline of 5,385.12 x 1,077.30 um (5.801 mm2, 4.999 to 1). The
channels are 23.52 um. Global routing reported no overflow, and the router
left no violation.

The project's checks on this layout passed: the scan shift simulation
through all 36 chains of the top and its lanes (14,673 flops, longest 507),
the floorplan check after placement and on the routed layout (the case with
lane 2 unmirrored failed as it must), and the four-state check (its case
with an unreset ``map_valid`` failed as it must).

Flat timing
-----------

================================== ================ ================
figure                             top_route_2      this run
================================== ================ ================
region utilization, placement      54.3%            54.8%
region utilization, routed         57.1%            56.2%
top cells, routed                  15,813           15,150
flat setup WNS, func, slow         +0.580           +0.958 (rclk3)
flat cclk setup, func, slow        +0.580           +1.149
flat hold WNS, func, fast          +0.034           +0.067
flat setup / hold, shift           +0.980 / +0.034  +0.958 / +0.067
aligner loop, through aln_advance  +0.580           +2.093
cclk insertion / skew, strip       1.79 / 0.53 ns   1.68 / 0.36 ns
rclk insertion / skew, each lane   1.40 / 0.29 ns   1.46 / 0.20 ns
Gray bus, longest bit / skew       2.48 / 0.63 ns   2.39 / 0.77 ns
================================== ================ ================

The worst flat setup path is now the crossing from the aligner's member
register into lane 3's ``aln_member`` synchronizer, whose bound is part of
the constraints (+0.958 ns). The worst core-clock path is each lane's buffer
memory to its output register (+1.149 ns). The aligner loop, lane 3's flag
registers to lane 0's buffer read address, has +2.093 ns against +0.580 in top_route_2; the two runs' paths
were not compared to find why. The largest Gray-bus skew is on ``rate_gray`` of lane 2,
0.77 ns against 1.0.

The flat timing script now judges the targets that it reports and fails
on a miss: the clock trees at the slow corner in func (``cclk`` over the
strip against 4.6 ns and 0.7 ns, each ``rclkN`` within its lane against
2.7 ns and 0.5 ns) and every Gray bus at both corners. A bit that no
crossing bound times, a missing bus or a clock without timed sinks fails
too. On this layout all four runs pass. Its case that must fail
(``make top-flat-bad``), the placed top before its clock tree with the
``rate_gray`` bounds left out of the constraints, fails on both counts::

  cclk       all         3938     7.910    21.900    13.160  MISSED
  g_rate[0].u_rate_meter.g_sync                   16        --        --        --  UNTIMED (16 bits)

Sign-off
--------

``signoff run signoff/cid_top.toml -j 6 --record`` ran every check on the
routed database, after the lane's full run (lane_route_4). 29 checks
passed, among them the top's mutant bar for the first time, and the run is
OPEN on one item, the lane's own verdict::

  PASS  slack        48 of 48 items passed, 96 s
  PASS  bench        16 of 16 items passed, 1229 s
          note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
  PASS  lvs          11 of 11 items passed, 1464 s
  PASS  power        7 of 7 items passed, 1893 s
  PASS  coverage     3 of 3 items passed, 2049 s
  PASS  drc          3 of 3 items passed, 2097 s
  PASS  ir           2 of 2 items passed, 2159 s
  PASS  gatesim      18 of 18 items passed, 2313 s
  PASS  mutants      2 of 2 items passed, 3213 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail cid_lane: build/signoff/lane_full/report.json says OPEN
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF OPEN cid_top (not signed off): 29 passed; open: levels

================================ ================
figure                           this run
================================ ================
setup / hold, every mode, corner +1.079 / +0.044 ns
coverage, lines / branches       97.0% / 95.6%
mutants, all / control           26 of 30 / 14 of 20
power, workload                  59.44 mW
static IR drop                   0.57% (6.82 mV)
synthesized top cells            10,061
wire length                      1,670,527 um
================================ ================

The four survivors of the top's draw:

* 8 keeps the counter engine's turn at lane 0 or 1. It changes only the
  order in which offers of different lanes are taken when they meet. A lane
  offers its next count only after a handshake of several core cycles, so
  the others' offers are still taken within a few slots, and no counter
  value changes.
* 9 and 11 are in J1 trace stores, which show in ``j1_unstable`` only after
  48 frames of one AU-4, 6 ms or about 700,000 core cycles.
* 23 runs lane 2's descrambler on the unscrambled header words. Those words
  reach only the pointer interpreters, which read no byte of them, and the
  BIP check, whose OPU mask and B1 on line data leave them out.
