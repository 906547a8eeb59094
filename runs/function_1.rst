Bench extensions for the mutant survivors, and the bench's length
==================================================================

Before these changes the last function runs caught 20 of 30 drawn mutants
at the lane and 24 of 30 at the top, against a bar of 26, and the ten bench
runs took 45 s against 40. The bench was extended for the survivors that a
run could reach, and shortened where it waited longer than its checks need.
The function figures below come from the full sign-off runs of
lane_route_4 and top_route_3, which ran the bench, gate simulation,
coverage and mutants on this bench.

Lane survivors
--------------

* Lane 0 now comes up at a fixed bit offset of its own in every run:
  ``stm1_rate`` keeps its 0, and the others give 24, 17, 26 (27 after its
  reset), 20, 29, 22, 23 and 25 in ``workload``, ``types``, ``resets_rclk``,
  ``reset_cclk``, ``group_otu``, ``group_stm16``, ``false_slow`` and
  ``pointer``. Its framer
  thus matches at different compare offsets from run to run. At the end of ``resets_rclk``
  lane 0 hunts at OTU1 on a quiet line and must find the pattern at each of
  the 32 compare offsets in turn, with the FRAMER register read back each
  time.
* ``group_stm16`` gives AU-4s #3 and #4 of lane 0 a decrement and an
  increment with two bits of the other kind inverted, still a justification
  each, and AU-4s #3 and #5 a pointer with three I and three D bits
  inverted, which is neither. B3 errors in the VC-4s of AU-4 #3 around all
  three must be counted, six in all.
* ``false_slow`` puts AU-4 #3 at pointer 0, and after the reject the
  interpreters must leave their start state together, so three pointers are
  needed after the restart even where the value is 0.

The compare-offset sweep found a fault of the register copy, written up as
design review R25, which the RTL now fixes. Its check, a lane held at STM-1
and given ``start_rate`` OTU1 with ``enable`` 1 in one write, failed on the
RTL before the fix::

  fail run/test=resets_rclk: BENCH FAIL resets_rclk at 695919.3 ns, core cycle 81176: lane 0 STATUS 00000040
       with start_rate OTU1 written together with enable, not hunting at OTU1

Top survivors
-------------

* Survivor 25 of the top's earlier draw set ``open_valid`` of lane 2's BIP
  check instead of clearing it while the line is invalid, so the first SM
  BIP-8 check after a relock falls one frame early. In ``group_otu`` lane 2
  loses two frames and 16 words, and one OPU bit of its verify frame after
  the relock is now inverted. The lane must count no SM BIP-8 error for it.
* Survivor 7 kept lane 2's miss count when a check in lock passed. ``types``
  now gives lane 2, an OTU1 lane with ``miss_frames`` 2, two single misses
  with a good check between. Lock must hold and LOF stay 0.

Length
------

* The ``enable_low`` run brought four OTU1 lanes up only to write ``enable``
  0 to them. That step now ends ``resets_rclk``, whose lanes are up already,
  so the bench has nine runs.
* ``reset_cclk`` reprovisions its STM-4c lane as soon as interpreters 1 to 3
  are in CONC, writes each lane's BUFFER register again right after a core
  reset, so that the restart starts at its own CENTER, and counts the B3
  frame during the last rejoin.
* ``stm1_rate`` reads the B1 counts 3,000 core cycles after service, since
  checks of both frame phases fall between the confirmation and service.
* ``resets_rclk`` watches the untouched lanes for 1,500 core cycles after
  each reset instead of 3,000, and ``group_stm16`` waits for the four-lane
  frame pulse while its pointer frames still run.

============ ================= =================
run          core cycles       core cycles
             before            top_route_3
============ ================= =================
workload     48,423            48,423
types        107,826           109,174
stm1_rate    108,421           97,122
resets_rclk  79,074            75,982
reset_cclk   156,650           141,994
group_otu    88,673            88,674
group_stm16  135,016           129,399
false_slow   148,858           148,858
pointer      243,243           243,243
enable_low   30,792            (in resets_rclk)
all          1,146,976         1,082,869
============ ================= =================

The sign-off command timed the nine runs at 46 s in the lane's run and at
43 s in the top's, still over the 40 s of the specification. Seconds vary by
up to 20% with the machine's load, the core cycles do not.

Results
-------

============================ ==================== ==================== ====================
figure                       before (lane / top)  lane_route_4         top_route_3
============================ ==================== ==================== ====================
bench                        10 of 10 runs        9 of 9 runs          9 of 9 runs
coverage, lines / branches   96.4/94.2, 97.0/95.6 96.4% / 94.2%        97.0% / 95.6%
mutants, all                 20 / 24 of 30        24 of 30             26 of 30
mutants, control             16 / 14 of 20        18 of 20             14 of 20
gate simulation              20 / 20 items        18 of 18 items       18 of 18 items
============================ ==================== ==================== ====================

The top meets the mutant bar. The lane misses it after its first draw and
two extensions of the bench made for its survivors (19, 20 and 24 of 30);
run lane_route_4 gives each survivor and why no run sees it.
