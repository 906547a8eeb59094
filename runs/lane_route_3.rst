Lane rebuilt from the committed files, sign-off layout checks
=============================================================

The lane was built again on a new machine from the committed sources and
scripts, from synthesis to GDS and the three timing views, with eight
threads. Every stage gave the figures of the third layout that
lane_route_2 lists, so the flow repeats exactly with the thread count pinned.

The sign-off command then ran every check that needs no testbench: the
design, size, structure, crossings, equivalence with the synthesized netlist
and with the RTL, placement, macros, the grid, routing, antennas, static IR
drop, DRC, LVS, parasitics, corners, slack, clocks, electrical rules and the
SDC checks. All 23 passed. The record check failed because the project had
no sign-off record yet::

  PASS  slack        42 of 42 items passed, 84 s
  PASS  drc          3 of 3 items passed, 1233 s
  PASS  lvs          10 of 10 items passed, 787 s
  PASS  ir           2 of 2 items passed, 724 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for cid_lane: run once with --record, and commit it

The shift misses of lane_route_2 are gone. Setup in shift passes with the
8.0 ns budget on ``rclk_rst_n``, and hold in shift passes after the hold
repair under the shift constraints.

================= ================ ================
figure            lane_route_2     this run
================= ================ ================
WNS cclk (flow)   +0.306           +0.306
WNS rclk (flow)   +1.230           +1.219
hold (flow)       +0.097           +0.097
sign-off setup    not finished     +0.325 (func, slow)
sign-off hold     -0.006 (shift)   +0.109
area (um2)        627,607          628,908
cells             16,801           16,801
================= ================ ================

Input port buffers
------------------

The top's antenna check then measured two register bus wires into lane pins
against the gate of the lane's input port buffer, ``sg13g2_buf_1`` with
0.18 um2, and found ratios of 229 and 218 against 200 (top_route_2). The
lane's input port buffers are now ``sg13g2_buf_4`` (0.31 um2) and are kept at
that size, since repair had taken them back down to ``buf_1`` in the first
try. The confirmation fix of the same day (R24) then changed the RTL, and
the lane was built again and passed the same 23 checks::

  PASS  slack        42 of 42 items passed, 98 s
  PASS  lvs          10 of 10 items passed, 988 s
  PASS  rtl          6 of 6 items passed, 1260 s
  SIGNOFF PARTIAL cid_lane (not signed off): 23 passed; not applicable: levels, goals, faults;
          not run: bench, coverage, mutants, gatesim, frozen, power, rebuilt, record

================= ================ ================
figure            first build      last build
================= ================ ================
sign-off setup    +0.325           +0.349
sign-off hold     +0.109           +0.088
static IR drop    --               0.053% (VDD)
cells             16,801           16,756
================= ================ ================

The testbench checks (bench, gate simulation, coverage, mutants) and power,
which needs the workload's activity, were not part of these runs.
