Lane routing with port buffers, second sign-off run
===================================================

The second layout took the fixes of the first run: a buffer on every port,
the crossing list with the new handshake names, the unread register bits
listed, and the reset ports timed as inputs of their own scan clock in shift
mode. The sign-off run was again stopped during DRC and mutants, after the
timing checks had shown two misses in shift mode.

Shift mode
----------

::

  fail setup/shift/slow_1p08V_125C: -1.4909 ns (at least 0), rclk_rst_n to u_write.port_open_q$_DFF_N_/D
  fail hold/shift/fast_1p32V_m40C: -0.006082 ns (at least 0),
       u_read.rd_gray_q[1]$_DFF_PP0_/Q to u_write.u_rd_ptr_sync.g_bit[1].u_sync.stage1$_DFF_PP0_/D;
       9 of 6462 endpoints miss, by 0.02584 ns in all

The SRAM write port's enable flop samples the synchronized write-side reset
on the falling edge of ``rclk``. In shift the synchronizer is bypassed, so
``rclk_rst_n`` reaches that flop directly, in half a scan period, and the
16 ns input delay of the other shift ports left it 1.5 ns short. The port now
has 8.0 ns in shift, the same figure that the top uses for its reset pins.

Without the crossing bounds of the first run, the synchronizers' data pins
are timed in shift as paths between two scan clocks of one tester clock. The
scan flops' data arcs carry no scan-enable condition, so these paths are timed
although the flops take their scan input. The first run had shown that bounds
on them match no path, so they stay out, and the layout repairs their hold
under the shift constraints after the functional repairs, at the clock tree
and again at global route. That added 137 and 12 hold buffers.

Results
-------

================= ================ ================ =================
figure            first run        second run       third layout
================= ================ ================ =================
WNS cclk (flow)   +0.423           +0.306           +0.306
WNS rclk (flow)   +1.288           +1.230           +1.219
hold (flow)       +0.081           +0.097           +0.097
shift setup       -0.626           -1.491           (next run)
shift hold        +0.111           -0.006           (next run)
port buffers      143 missing      all              all
area (um2)        627,235          627,607          628,908
================= ================ ================ =================

The flow figures are extracted with the kit's nominal rules, setup at the
slow corner and hold at the fast corner, in functional mode. The bench now
passes all 13 items. Gate simulation still fails every run from random
starts, before or just after reset. LVS, routing, antennas, IR drop and
power passed. DRC and mutants were not finished in this run.
