Lane rebuilt from the register copy fix, full sign-off
=====================================================

Why
---

A bench check found that a lane held with ``enable`` 0 at STM-1 and then
given one CTRL write of ``start_rate`` OTU1 with ``enable`` 1 kept hunting at
STM-1 (design review, R25). The register copy now holds the hunt one
``rclk`` cycle after a commit that replaces settings made while ``enable``
was low. The change is one term in the hold condition of the register copy.
The lane was built again from synthesis to GDS and its three timing views,
with eight threads, and the top after it (run top_route_3).

The same build, from the same commit of RTL, constraints and scripts, was
made twice on two machines. Every picture, the clock and Gray-bus reports of
the top and the top's supply sources came out byte for byte the same, so
the flow repeats with the thread count pinned.

Layout
------

The floorplan sizes the width from the synthesized cell area at the
planned utilization. Synthesis gave 20 cells more, and the outline grew by
0.48 um, to 1,181.28 x 1,000 um. Global routing ended with no overflow (its
third extra iteration cleared the last track), and the router left no
violation.

================== ================ ================
figure             lane_route_3     this run
================== ================ ================
outline (um)       1180.80 x 1000   1181.28 x 1000
synthesized cells  13,148           13,168
placed cells       16,756           16,944
utilization, GPL   52.83%           52.79%
utilization, final 55%              55.02%
WNS cclk (flow)    +0.306           +0.337
WNS rclk (flow)    +1.219           +1.359
hold (flow)        +0.097           +0.088
================== ================ ================

The project's checks on this layout passed: the scan shift simulation
(8 chains, 3,162 flops, longest 451, and the case with two flops swapped
failed as it must), and the floorplan check at global placement and on the
routed layout.

Sign-off
--------

``signoff run signoff/cid_lane.toml -j 6 --record`` ran every check on the
routed database. 27 checks passed, and the run is OPEN on the mutant bar
alone::

  PASS  slack        42 of 42 items passed, 664 s
  PASS  bench        13 of 13 items passed, 1352 s
          note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
  PASS  lvs          10 of 10 items passed, 1623 s
  PASS  coverage     3 of 3 items passed, 1869 s
  PASS  drc          3 of 3 items passed, 2003 s
  PASS  power        4 of 4 items passed, 2172 s
  PASS  ir           2 of 2 items passed, 2296 s
  PASS  gatesim      18 of 18 items passed, 2888 s
  OPEN  mutants      1 of 2 items passed, 3168 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
  SIGNOFF OPEN cid_lane (not signed off): 27 passed; open: mutants

================================ ================
figure                           this run
================================ ================
setup / hold, every mode, corner +0.346 / +0.079 ns
coverage, lines / branches       96.4% / 94.2%
mutants, all / control           24 of 30 / 18 of 20
power, workload                  11.44 mW
static IR drop                   0.061% (0.73 mV)
wire length                      826,242 um, Metal2 to Metal5
================================ ================

The six survivors of the draw and why no bench run sees them:

* 1 opens the copy gate of CTRL while no transfer is captured and the
  address on the bus is CTRL's. The bus then already holds CTRL's value, and
  every copy transfers the whole bank before it commits, so the staged value
  at commit is the same.
* 7 and 22 leave the first stage of the core reset synchronizer and the
  previous input word unreset. A zero-delay simulation releases the reset
  away from any clock edge, and the input word before the first lock is
  not delivered.
* 9 sets the OTU start flag again where it is already set.
* 16 inverts a bit of the J1 trace store, which shows in ``j1_unstable``
  only after 48 frames of one AU-4, 6 ms or about 700,000 core cycles.
* 30 keeps the second frame-start entry of the read side empty. Two frame
  starts are in the buffer at once only for frames shorter than the
  1,024-word buffer, and the shortest frame is 1,215 words.

Not run here: the flat timing of both levels, which run top_route_3 gives.
