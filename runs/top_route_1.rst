Top clock tree, routing and flat timing
=======================================

The top was synthesized again from the changed aligner, rate meter and top
RTL, with the views of the lane's second routed run (``csr_`` and ``evt_``
on the near edge at its south end). The flow then ran floorplan, grid, scan
swap, global placement with scan stitching, placement, clock trees, global
route, detailed route with fill, extraction and the GDS merge with the lane
and memory layouts. Flat timing read the routed netlists of both levels with
their extracted parasitics, in both modes at the slow and fast corners. The
lane's parasitics come from one nominal extraction, as do the top's.

Region utilization
------------------

The last placement left 2,277 of the top's cells in the bands, so the region
measured 49.8%. Global placement now puts a partial blockage of 10% density
over both bands and removes it before legalization. Left in place, it also
kept the port buffers out of the bands, and ``map0_type`` missed its budget
by 0.31 ns. With the blockage, 191 cells stay in the bands after global
placement, almost all of them repeaters on the lane wires.

Timing-driven global placement adds about 15,800 um2 of buffers on the long
lane wires. The floorplan script therefore sizes the region with an
allowance of 3% of the synthesized cell area, and the edge strips shrink to
the core margin (3.84 um) so that the channels keep their width. An
allowance of 5% gave 54.1% but narrowed the channels to 22.6 um, and a lane
0 ``evt_valid`` net then detoured through the north band (-2.09 ns at global
route). An allowance of 8% reached the 20 um channel minimum and overflowed
127 gcells.

Bands
-----

With the old abstract the south band overflowed along its whole length
between lanes 0 and 3 (1,792 gcell areas), which confirmed the move of the
``csr_`` and ``evt_`` pins. The band report counts the signal nets whose
global routes cross a cut through the band.

========= =============================== ========= ========= ========= =========
band      section                          old pins            new pins
--------- ------------------------------- ------------------- -------------------
\         \                               signals   overflow  signals   overflow
========= =============================== ========= ========= ========= =========
south     over lane 1                     95        5         101       0
south     past lane 1's near corner       133       7         104       0
south     over lane 2                     95        3         98        0
south     past lane 2's near corner       135       8         106       0
north     over lane 1                     39        0         27        0
north     past lane 1's near corner       54        1         53        0
north     over lane 2                     37        0         27        0
north     past lane 2's near corner       56        1         51        0
========= =============================== ========= ========= ========= =========

With the new pins the stock global-route adjustments (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) still overflowed 1,881 gcells, in the south band and in
the channel between lanes 0 and 1, which carries lane 0's 97 register bus
and event nets. Every overflow had free tracks::

  [INFO GRT-9010] 2622 gcell edges exceed the adjusted capacity by 4610 tracks; all have free tracks.

Channels and bands hold no cells and only the lanes' edge pins, so their
capacity is no longer cut. Only the top region's rows keep a cut (0.4 on
Metal2 and Metal3). The steps went from 1,881 to 251, 43, 8, 2 and 0 gcell
areas. The repairs at global route then left one gcell over, so every net is
routed again after them, which ends at no overflow.

Clock trees
-----------

The ``cclk`` tree uses 317 buffers of ``sg13g2_buf_8`` and ``_16`` in
clusters of 8. It is balanced against each lane's ``cclk`` insertion from its
timing view (0.62 to 0.93 ns at the slow corner). With ``sg13g2_buf_4`` in the
list, leaf buffers driving 0.15 pF put the rate meter registers 0.4 ns late,
and the tree's skew fell from 520 to 390 ps without them. Each ``rclkN``
gets one buffer in the south band below the lane's pin, 0.16 ns. Hold repair
with a margin of 0.1 ns at both corners added 693 buffers, most of them on the
counter memory's ``A_DIN``.

Rate meter Gray buses
---------------------

The first routed run missed the skew limit on ``rate_gray`` of lanes 0 and
3 (1.51 and 1.38 ns at the slow corner). The placer had put the first stages
of 13 bits of lane 0 in the north band beside the lane and left the other
three in the region. The rate meters now form one placement group below the
aligner, so every bit runs the same way. The worst skew is 0.70 ns
(``rate_gray`` of lane 1) and the longest bit 2.54 ns.

Scan chain inputs
-----------------

Flat timing found chain 8N of each lane starting on the lane's falling-edge
port flop, which the lane budgets at 3.0 ns at its pin::

  Startpoint: scan_in[8] (input port clocked by rclk1)
  Endpoint: u_lane1/u_write.port_open_q$_DFF_N_
                                      -0.266   slack (VIOLATED)

The functional constraints now give those four ports an input delay of
2.8 ns, and the sign-off configuration lists them with that budget.

Results
-------

================================== ================= ====================
figure                             last placement    routed
================================== ================= ====================
die (um)                           5386 x 1077       5385 x 1077
top region (um)                    504.96 x 1000     558.24 x 1000
channels, bands (um)               33.6, 37.8/39.5   24.0, 37.8/39.5
region utilization, global place   --                54.7%
region utilization, routed         49.8% (placed)    57.5%
top cells                          11,292            15,298 (884 diodes)
WNS cclk, slow, top level          +0.875 (ideal)    +0.207
flat setup WNS, func, slow         +0.875            +0.207
flat hold WNS, slow / fast         -0.629 / --       +0.220 / +0.088
flat setup WNS, shift, slow        +1.625            +1.388
TNS                                0.000             0.000
global route overflow              --                0
router violations                  --                0
antenna violations                 --                0
cclk insertion, strip, slow        --                1.67 ns
cclk skew, strip, slow             --                0.46 ns
rclk insertion / skew, slow        --                1.37 / 0.24 ns
Gray bus, longest bit / skew       1.20 / 0.16 ns    2.54 / 0.70 ns
================================== ================= ====================

Skew is the spread of the late arrivals at every register and memory clock
pin, lane registers included. Counted from the earliest early arrival to the
latest late one it is 0.58 ns for ``cclk`` and 0.35 ns for each ``rclk``. The
worst core-clock path runs from the counter memory to its output register
(+0.207 ns), and the aligner loop from lane 3's flags to lane 0's ``B_ADDR``
has +2.09 ns.

Not checked
-----------

Both levels were extracted with one nominal rule set, so the flat figures
at the slow and fast corners use the same parasitics. The sign-off command
extracts each corner itself. The antenna diodes at the lane pins were placed
but not judged by the stricter antenna deck. Static IR drop, DRC and LVS
of the merged GDS are left to the sign-off run.
