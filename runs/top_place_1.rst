Top placement, first runs with the lane abstract
=================================================

The top was synthesized from the full RTL with the four lanes as black boxes
timed by the lane's slow abstract. The floorplan script sized the top region
at 54% with the scan swap counted, placed the lanes and the counter memory and
built the grid. The scan stage swapped 1,760 flops, which were stitched into
chains 32 to 35 after global placement. Placement ran with setup repair at the
slow corner, ideal clocks, 5% derates and the setup uncertainty of the
specification. Flat timing then read the top's and the lane's netlists with
their placement estimates. The first run used the abstract with four pointer
interpreters (1021.92 x 1000 um), the last one the abstract with seven
(1181.76 x 1000 um).

Crossing bound on ``aln_member``
--------------------------------

The lane abstract times ``aln_member`` against ``rclk``, because the write
side samples it through a synchronizer. The top's constraints bounded only
the recovered clocks into the core clock, so the path was timed as a
single-cycle transfer between unrelated clocks::

  Startpoint: u_aligner.member_q[0]$_DFF_PP0_ (clocked by cclk)
  Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by rclk0)
                                   -1.805   slack (VIOLATED)

Both constraint files now bound the core clock into each recovered clock with
the same 5.0 ns ``set_max_delay -ignore_clock_latency`` and a false hold path.
The signal reaches the lane pin about 1 ns after its register, inside the
2.5 ns that the lane leaves to the top.

Resets in shift mode
--------------------

In shift the reset synchronizers are bypassed, so ``cclk_rst_n`` drives every
flop of the top directly. Flat timing in shift at the slow corner failed the
5.0 ns bound by 1.1 ns on a 5.8 ns reset tree::

  Startpoint: cclk_rst_n (input port clocked by scan_cclk)
  Endpoint: g_rate[3].u_rate_meter.step_q[12]$_DFF_PP0_
  (recovery check against rising-edge clock scan_cclk)
                                   -1.100   slack (VIOLATED)

Under the bypass the reset is no crossing but an input of its own scan-clock
tree, so the shift constraints now give each reset port an input budget from
its tree's mean arrival. A budget of 16 ns failed by 1.05 ns on a lane flop
clocked on the falling edge, which a reset reaches in half a period. The
budget is 8 ns.

Aligner and decoder groups
--------------------------

Left free, the placer put the aligner's registers in the middle of the region
and the decoder's south of it. Groups of registers alone left most of their
boxes empty, because the gates carry no module name and stayed outside. The
global placement script now collects each unit's registers and every gate
whose loads all lie in the unit (2,261 cells for the aligner, 894 for the
decoder) and sizes its boxes at 54%: the decoder takes the top 159 um of a
200 um wide box at the north-edge centre, the aligner the rest of the top
189 um. The worst core-clock path improved from +0.52 to +0.88 ns.

With the wider lanes the strip no longer fits 40 um channels at five to one,
so the channels shrink to 33.6 um and the edge strips to 10 um.

Results
-------

======================================== ============ ============
figure                                   first run    last run
======================================== ============ ============
lane abstract                            4 PI         7 PI
die (um)                                 5385 x 1077  5386 x 1077
WNS cclk                                 +1.451       +0.875
WNS rclk, crossing bound included        -1.805       +1.558
WNS rclk, own paths                      +5.265       +5.486
TNS                                      -6.769       0.000
hold, ideal clocks                       -0.549       -0.547
flat, func, slow: setup WNS              --           +0.875
flat, shift, slow: setup WNS             -1.100       +1.625
top region utilization                   53.9%        49.8%
top cells in the bands                   --           2,277
top cells placed                         11,282       11,292
======================================== ============ ============

The core clock's worst path runs from lane 0's ``aln_sof`` pin along the
north band (0.94 ns in five buffers) into the aligner's distance arithmetic
(about 5.9 ns of logic) to ``u_aligner.distance_q[13]`` (+0.88 ns). The
aligner loop from lane 3's flag pin to lane 0's ``aln_advance`` takes 3.63 ns
of the top (+1.45 ns against the abstract's setup). Flat, from lane 3's flag
register to lane 0's ``B_ADDR``, it arrives at 6.55 ns with +2.21 ns. Every
Gray bus meets its limits at the slow corner: the largest bit delay is 1.20 ns
and the largest skew 0.16 ns, both on ``rate_gray`` of lane 0.

The region is filled densest at its north end, where the aligner, decoder and
rate meters meet their pins, and 2,277 cells (39,900 um2) sit in the bands
beside the lane pins. Counted with them, the region's cells come to 57.7% of
its area. The hold figure is the counter memory's ``A_DIN`` hold time
(0.98 ns at the slow corner) against ideal clocks. It is repaired after the
clock tree.

Not checked
-----------

Clock trees, hold repair, routing and extraction were not run, so the flat
figures rest on placement estimates of both levels. The signoff
configuration has no power feed points yet, since they follow the strap
positions of the final floorplan.
