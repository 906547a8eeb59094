Top rebuilt: memory outputs, lane input antennas, reset tree
=============================================================

The top was built again from the committed files on the views of
lane_route_3, from synthesis through routing, GDS, flat timing and the scan
shift simulation. Its sign-off layout runs then failed on capacitance,
crossings, antennas and recovery in turn, and each fix below went into the
next build.

Capacitance on the counter memory outputs
-----------------------------------------

::

  fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_counters.u_counters.u_mem/A_DOUT[56] 82.54 fF (at most 64)

Global placement puts each of the 64 output registers opposite its memory
pin, but detailed placement then moved 26 of them up to 270 um south. The
rate meters' region covers the strip beside the upper part of the memory,
and the legalizer keeps every cell that is not in a group out of that
group's region. The registers now form a group of their own in a strip two
registers wide beside the memory, and the rate meters' region leaves that
strip out. A first try that only narrowed the rate meters' box pushed the
rate meters 38 um further south and the counter engine with them, and global
route ended at -0.471 ns on the engine's third stage, so that try was
dropped.

Crossings into the lanes
------------------------

::

  fail unlisted/func: 4 crossings with no [[crossing]] entry: u_aligner.member_q[0] (cclk) to u_lane0.aln_member (cclk+rclk0), ...
  fail reset/cclk_rst_n: cclk_rst_n reaches u_lane0.cclk_rst_n, which is no flip-flop, ...

At the top the lane is a timing view, so its synchronizers for ``aln_member``
and for both resets are not seen. The sign-off configuration lists those
crossings as judged at the lane's level, and the reset entry names only
``cclk_rst_n``, which reaches the top's own reset synchronizer.

Antennas at the lane inputs
---------------------------

With the output strip in place, sign-off's antenna check found two register
bus nets over the limit at the lane pins::

  fail nets: 2 nets break an antenna rule: lane_input_173_pin on Metal4 at u_lane3/csr_wdata[4] (ratio 229.33, at most 200.00),
       lane_input_38_pin on Metal4 at u_lane0/csr_wdata[5] (ratio 218.13, at most 200.00)

The channels have no rows, so the buffer that isolates each lane input
stands in the south band, and the wire up the channel to a pin at the south
end of the near edge runs up to 200 um on Metal4. The ratio is taken against
the gate of the lane's input port buffer, 0.18 um2 for ``sg13g2_buf_1``. The
lane's input port buffers are now ``sg13g2_buf_4`` (0.31 um2). A first run
showed repair taking them back down to ``buf_1`` (ratios of 257 and 216), so
they are now kept at their size.

Reset tree
----------

The new lane views moved the top's placement, and sign-off then found the
core reset late at the rate meters::

  fail recovery/func/slow_1p08V_125C: -0.20872 ns (at least 0),
       u_reset_sync.stage2$_DFF_PN0_/Q to g_rate[3].u_rate_meter.count[20]$_DFFE_PP0P_/RESET_B

The path passed 55 buffers, most of them slew repairs strung along the wires
of the tree that synthesis had built from the netlist alone. The flow saw
+0.08 ns on it, because its nominal extraction has 12% less capacitance than
sign-off's slow corner. Placement now removes the synthesized tree (330
buffers) and lets repair plan it from the placement, and setup repair aims
0.3 ns above zero at every stage. The deepest reset branch then has 34
buffers, and the worst recovery at sign-off is +1.28 ns.

Rate meter Gray buses
---------------------

The confirmation fix (R24) changed the lane RTL, and the top built on the new
lane views missed the skew limit on ``rate_gray`` of lane 3: its bits
arrived between 1.96 and 2.99 ns. The placer had spread the synchronizer
stages over the rate meters' area. Each lane's synchronizer now stands in
two rows, first stages above second stages and bit by bit, at the end of
the rate meters' area that faces the lane, the far lanes' rows above the
near lanes'. The worst skew is then 0.63 ns.

Results
-------

=================================== ================ ================
figure                              top_route_1      this run
=================================== ================ ================
region utilization, placement       --               54.3%
region utilization, routed          57.5%            57.1%
top cells                           15,298           15,813
flat setup WNS, func, slow          +0.207           +0.580
flat hold WNS, fast                 +0.088           +0.034
flat setup WNS, shift, slow         +1.388           +0.980
worst aligner loop                  +2.09            +0.580
sign-off setup / hold, top level    --               +0.301 / +0.022
cclk insertion / skew, strip        1.67 / 0.46 ns   1.79 / 0.53 ns
rclk insertion / skew, each lane    1.37 / 0.24 ns   1.40 / 0.29 ns
Gray bus, longest bit / skew        2.54 / 0.70 ns   2.48 / 0.63 ns
global route overflow               0                0
=================================== ================ ================

The worst flat path is the aligner loop from lane 0's flag register to lane
3's ``B_ADDR`` (+0.580 ns). The sign-off figures time the top with the lanes'
Liberty views.

Both levels are extracted with one nominal rule set, so the flat figures at
the slow and fast corners share their parasitics. The sign-off command
extracts each corner itself.
