Release 1.0 from a clean checkout
=================================

Release 1.0 is commit bb766ca; no tag names it. A fresh clone of it,
with an empty build folder, ran these commands on one machine with 15 cores:

=========================================================================== ============ ========
command                                                                     result       time
=========================================================================== ============ ========
``make THREADS=8 signoff SIGNOFF_JOBS=7``                                   exit 0       130 min
``make THREADS=2 handoff``, once the sign-off runs had started              exit 0       3.5 min
``signoff run signoff/cid_lane.toml --release -j 7 --out .../lane_release`` SIGNOFF FAIL 55 min
``signoff run signoff/cid_top.toml --release -j 7 --out .../top_release``   SIGNOFF FAIL 55 min
=========================================================================== ============ ========

``make signoff`` built both levels from the sources to GDS in 7 minutes,
the ECO stage and the final views with sign-off's parasitics included, then
ran the project's checks and the sign-off command on the lane and then on
the top. Each release run went side by side with the sign-off run of its
level, so both ran on a loaded machine. No run used ``--record``: every
recorded figure stayed within the record check's bounds of
``runs/signoff.csv``.

Verdicts
--------

============ ====================================== ==========================================
level        ``make signoff``                       ``--release``
============ ====================================== ==========================================
cid_lane     SIGNOFF PASS, 30 checks passed         SIGNOFF FAIL, 29 passed, failed: mutants
cid_top      SIGNOFF PASS, 31 checks passed         SIGNOFF FAIL, 30 passed, failed: levels
============ ====================================== ==========================================

Both levels are signed off. The release runs fail on one bar. At a release
the sign-off command counts only the design's own bench for mutants, and
the lane's own bench is the top's testbench, which catches 25 of the 30
drawn mutants against 26. The lane bench of ``cid_lane`` alone, an extra
bench of the lane's configuration, catches survivor 7 as well, which no
port of the top can show (run record function_2), and the sign-off runs
count it. The top's release run fails only because it reads the lane's
release verdict::

  fail  mutants/all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see build/signoff/lane_release/mutants/mutants.csv
  fail  levels/cid_lane: build/signoff/lane_release/report.json says FAIL

Figures
-------

================================ ======================== ========================
figure                           cid_lane                 cid_top
================================ ======================== ========================
setup / hold, worst of all modes +0.346 / +0.101 ns       +1.079 / +0.101 ns
DRC, LVS, antennas               pass                     pass
static IR drop, VDD              0.061% (0.73 mV)         0.57% (6.82 mV)
power, workload, typical         11.44 mW                 59.44 mW (block)
placed cells                     16,950                   15,165 (top's own)
synthesized cells                13,168                   10,061
die area, goal die_area_um2      1,181,280 um2 (pass)     5,801,390 um2 (pass)
throughput, goal                 10.665 Gb/s              10.665 Gb/s (pass)
coverage, lines / branches       96.8% / 94.7%            97.2% / 95.8%
mutants, all / control           26 of 30 / 18 of 20      26 of 30 / 14 of 20
gate simulation                  20 of 20                 20 of 20
bench runs, all                  62.5 s (against 40)      57.7 s (against 40)
================================ ======================== ========================

The lane's mutant figure counts the lane bench. By the top's testbench
alone it is 25 of 30, and the survivors are 1, 7, 9, 22 and 30; with the
lane bench they are 1, 9, 22 and 30. The top's survivors are 8, 9, 11
and 23. The bench times come from runs that shared the machine with the
other sign-off run, and are over the sign-off command's 40 s guidance
(signoff/pending, bench-time).

The layouts are byte for byte those of runs eco_1 and extract_1 (the DEF,
GDS and Liberty files of both levels have the same digests). The ECO stage
added 6 hold buffers to the lane (12 nets routed again) and 15 to the top
(33 nets, one cell moved by a site), with no router or antenna violation.

Project checks
--------------

Every check of ``make signoff`` passed, and every case that must fail did:

* scan shift through every chain of the routed netlists: lane 8 chains,
  3,162 flops, longest 451; top 36 chains, 14,673 flops, longest 507
  (``SCAN PASS``), and a swapped chain order fails;
* floorplan and scan check: lane 52.79% at global placement and 55.02%
  routed, top region 54.8% placed, channels 23.52 um, outlines equal to
  the frozen ones; an unmirrored lane 2 and a changed outline at each level
  fail;
* flat timing across both levels on sign-off's parasitics, functional mode:
  setup +0.692 ns at the slow corner (``rclk3``, ``cclk`` +0.936 ns), hold
  +0.101 ns at the fast corner; shift mode +0.692 / +0.066 ns; every clock
  and Gray-bus target met (runs/top_clocks.txt, runs/top_gray_buses.txt,
  unchanged from extract_1); the bad layout fails;
* four-state check, and its bad design fails;
* the ECO's check refuses a result with a router violation.

``make handoff`` built the 24 views listed in the integration notes
(section Hand-off views), and its constraint check and its two cases that
must fail passed.

Not checked
-----------

The hand-off views were not read by a sign-off run or an outside timer,
beyond the SDC comparison that ``make handoff`` makes. The lane's Liberty
views are still written from the flow's own parasitics, which carry a via
resistance of a tenth of the kit's (run record extract_1), so the top's
sign-off reads the lanes a little faster than flat timing does. Flat timing
on sign-off's parasitics met every target.
