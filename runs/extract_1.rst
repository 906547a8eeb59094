Sign-off's parasitics after the ECO
===================================

The flow extracted the routed layouts in three ways. The ECO stage used
sign-off's method, the kit's calibrated rules at nominal with the technology
LEF's cut resistances and 1.12 and 0.88 times the capacitance at the slow
and fast corners, which agrees with sign-off's timing to about 2 ps. The
hand-off wrote the same method again in a script of its own. The final
stage of each level wrote one file from the platform's rules on the routed
database, whose via resistance is 2 ohms a cut, a tenth of the kit's. Flat
timing, and with it the clock and Gray-bus reports, read that file at both
corners, so its figures were optimistic. Run by hand on the hand-off's
parasitics, flat timing had given +0.677 ns of setup and a Gray-bus skew of
0.870 ns, against +0.958 and 0.77 ns on the flow's files (run handoff_1).

Fix
---

The ECO's extraction script now writes typical, slow and fast files, and
the final stage of each level runs it on its final DEF
(``cid_lane_{slow,typ,fast}.spef``, ``final_{slow,typ,fast}.spef``). Flat
timing reads the slow files in its slow sessions, which judge setup and the
clock and Gray-bus targets, and the fast files in its fast sessions, which
judge hold. ``make handoff`` copies the same files, and its own extraction
script is gone. Its database variables name the ECO's databases, from which
the final files are written. The final files of both levels are the same
as the ECO's own check extraction, byte for byte apart from the date line.

The lane's abstract still writes its Liberty views on the flow's own
extraction. Built on the final parasitics of each corner, the lane's views
changed the top's synthesis (1,431,478 against 1,427,256 bytes of netlist),
and the top built from them missed the Gray-bus skew limit in flat timing::

  gray buses (func, slow): delay limit 5.0 ns, skew limit 1.000 ns
  g_rate[3].u_rate_meter.g_sync                   16     1.655     2.683     1.028  MISSED
  flat timing: FAIL g_rate[3].u_rate_meter.g_sync: longest bit 2.6828796390000003 ns, skew 1.0276164550000004 ns

Bit 1 of lane 3's ``rate_gray`` leaves the lane through a ``buf_2`` port
buffer and gets one ``buf_4`` repeater at the top, while bit 9 leaves
through a ``buf_1`` and gets two ``buf_2``. That top also had less setup
(flat +0.441 ns, ECO's check +0.564 ns) and its ECO added 20 hold buffers.
Nothing in the flow balances a Gray bus after timing repair, so that change
is not part of this run.

Before and after
----------------

Both levels were built again with make and four threads. The stamps of
this worktree's build differed from the sources, so make ran the top from
its floorplan on the flow's parasitics first (the "before" run, 255 s), and
then the lane from its floorplan (140 s). Both gave the layouts of run
eco_1 again, the same ECO changes cell for cell and the same DEF sizes, and
the before run wrote the committed clock and Gray-bus reports unchanged.
With the abstract on its old parasitics, the lane's views and the top's
netlist, ECO and final DEF are the same as before, so the top's layout did
not change.

Flat timing (``make top-flat``), worst slack in ns:

===================== ================= =================
figure                flow's parasitics sign-off's
===================== ================= =================
func setup, slow      +0.958            +0.692
func hold, slow       +0.289            +0.309
func setup, fast      +2.442            +2.448
func hold, fast       +0.099            +0.101
shift setup, slow     +0.958            +0.692
shift hold, slow      +0.288            +0.264
shift setup, fast     +2.402            +2.407
shift hold, fast      +0.084            +0.066
===================== ================= =================

Clocks and Gray buses, func at the slow corner unless named:

=================================== ================= =================
figure                              flow's parasitics sign-off's
=================================== ================= =================
cclk insertion, whole strip         1.19 to 1.68 ns   1.28 to 1.80 ns
cclk skew, whole strip              0.36 ns           0.39 ns
rclkN insertion in its lane         1.14 to 1.46 ns   1.21 to 1.55 ns
rclkN skew in its lane              0.20 ns           0.21 ns
cclk skew, fast                     0.18 ns           0.21 ns
Gray bus, longest bit               2.386 ns          2.561 ns
Gray bus, worst skew                0.772 ns          0.876 ns
Gray bus, worst skew, fast          0.316 ns          0.291 ns
=================================== ================= =================

The longest bit is lane 0's ``rate_gray`` and the worst skew lane 2's, as
before. The worst setup is still the ``aln_member`` path into lane 3's
synchronizer, and the loop from lane 3's flags through lane 0's
``aln_advance`` to its ``B_ADDR`` has +1.71 ns, against +2.09 ns. The worst
hold at the fast corner in shift is the removal check of ``rclkN_rst_n`` at
its lane's reset synchronizer.

Sign-off extracts for itself, so its figures follow only the layouts. On
these results (``lane_x`` and ``top_x`` below) every figure equals that of
run eco_1 to the 0.1 ps shown, and the top's wire length is the same
1,670,857 um. All checks run passed at both levels.

======================== ================ ================ ================ ================
figure (ns)              lane, eco_1      lane, extract_1  top, eco_1       top, extract_1
======================== ================ ================ ================ ================
func setup, slow         +0.3456          +0.3456          +1.0792          +1.0792
func setup, fast         +0.7228          +0.7228          +2.9568          +2.9568
func hold, slow          +0.3463          +0.3463          +0.3089          +0.3089
func hold, fast          +0.1010          +0.1010          +0.1006          +0.1006
shift setup, slow        +1.9356          +1.9356          +1.2070          +1.2070
shift setup, fast        +2.4593          +2.4593          +3.0161          +3.0161
shift hold, slow         +0.2784          +0.2784          +0.3089          +0.3089
shift hold, fast         +0.1005          +0.1005          +0.1006          +0.1006
======================== ================ ================ ================ ================

Flat timing now reads 0.39 ns less setup than the top's sign-off at the
slow corner (+0.692 against +1.079 ns, 0.12 ns before). Its worst path,
``aln_member`` into lane 3's synchronizer, crosses the lane's pin, where
sign-off takes the lane's Liberty view, which is still written on the
flow's own parasitics. Its worst hold at the fast corner, +0.066 ns in
shift, lies 35 ps under the top's sign-off and 34 ps under the ECO's
margin.

Commands and checks
-------------------

::

  make THREADS=4 final abstract                        30 s
  make THREADS=4 top-gds top-sources top-flat          237 s (flat timing 62 s)
  make THREADS=4 handoff                               106 s
  make THREADS=4 scan_shift check_floorplan_final top-scan-shift \
    top-check-floorplan top-flat-bad eco-bad           58 s
  signoff run signoff/cid_lane.toml --only slack,electrical,clocks -j 4 \
    --out build/signoff/lane_x                         124 s
  signoff run signoff/cid_top.toml --only slack,electrical,clocks,antenna,routing \
    -j 4 --out build/signoff/top_x                     194 s

In the top's run the stages took 5 s for synthesis, 14 s to detailed
placement, 17 s for the clock tree, 21 s each for global and detailed
route, 73 s for the ECO with its two extractions, and 15 s for the final
views with their extraction. The scan shift simulations passed (8 chains
and 3,162 flops in the lane, 36 chains and 14,673 flops at the top), as did
the floorplan checks of the routed lane and the placed and routed top. The
flat run on the placed top failed as it must, and so did the ECO's check
given a router violation. The hand-off's constraint check agreed with the
project's figures to 0.1 ps at both levels, and now gives the ECO's own
figures (top func setup +1.0782 ns, hold +0.1008 ns), and its case with a
changed budget failed as it must.

Not done
--------

The lane's abstract is not on the final parasitics, so the top's flow and
the top's sign-off still time the lanes with views from the flow's own
extraction. The top's route stage still extracts with the platform's rules
for its report. The specification's derivation of the ECO margins keeps the
23 ps that flat timing differed from sign-off on the flow's parasitics in
run top_route_3. Sign-off's DRC, LVS, power and function checks were not
run, because neither layout changed.
