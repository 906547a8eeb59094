Lane clock tree, routing and first sign-off run
===============================================

The lane was taken from synthesis through the new floorplan to GDS for the
first time. The ``csr_`` and ``evt_`` pins moved to the near (east) edge at its
south end, and the SerDes and scan pins now use the whole south edge under the
logic column. The scan chains were stitched by location with the
falling-edge write-port flop at the head of chain 0. The clock trees were
built with clusters of eight sinks and a skew bound of 0.25 ns. The
constraints were read again after the tree, so that the port budgets count
from the mean clock arrival. Setup and hold were repaired with the slow and
fast views loaded together, and the design was routed on Metal2 to Metal5 with
fill cells placed ahead of detailed routing. The sign-off run was stopped in
its DRC and mutant checks to start the next layout.

Flow results
------------

================= ========= ========= ======= ======= ============================ ===== ================
stage             WNS cclk  WNS rclk  TNS     hold    overflow                     DRC   area (um2)
================= ========= ========= ======= ======= ============================ ===== ================
placement (ideal) +0.386    +1.580    0.000   --      --                           --    609,280 (53%)
clock tree        +0.284    +1.437    0.000   +0.100  --                           --    625,330 (55%)
global route      +0.377    +1.260    0.000   +0.101  none (one edge at capacity)  --    627,203 (55%)
routed, extracted +0.423    +1.288    0.000   +0.081  --                           0     627,235 (55%)
================= ========= ========= ======= ======= ============================ ===== ================

Setup is at the slow corner and hold at the fast corner, with 5% derates.
Routed figures use the kit's nominal extraction rules. The sign-off run read
+0.440 ns of setup (func, slow) and +0.111 ns of hold (func, fast).

Clock insertion from the lane's pins at the slow corner was 0.62 to 0.93 ns for
``cclk`` and 1.05 to 1.47 ns for ``rclk``, the lower figure being the SRAM clock
pin in both. The tree builder reported 210 ps of skew for each tree.

Hold into the SRAM write port
-----------------------------

With a hold margin of 0.1 ns on placement estimates, the SRAM data pins lost
the margin once routed and extracted::

  Endpoint: u_buffer.u_low (rising edge-triggered flip-flop clocked by rclk)
     0.350    0.885   library hold time
                     -0.001   slack (VIOLATED)

A flat margin of 0.2 ns closed it but added 3,148 hold buffers and cost
0.2 ns of setup. The flow now keeps 0.1 ns and asks 0.1 ns more at the SRAM
clock pins only, which added 546 hold buffers and left +0.081 ns after
extraction.

Sign-off findings
-----------------

::

  FAIL  structure    fail unread_input: csr_wdata[30], csr_wdata[31]
  FAIL  crossings    3 crossings with no [[crossing]] entry: u_read.fs_seen_q ..., u_regs.cfg_up_q ..., u_regs_copy.cfg_echo_q ...
  FAIL  electrical   fail port_buffers: 143 ports meet logic with no buffer or pad between
  FAIL  slack        fail recovery/shift/slow_1p08V_125C: -0.62577 ns, cclk_rst_n to u_buffer.dout_low_q[22]$_DFF_PP0_/RESET_B
  FAIL  exceptions   5 of 19 exceptions match no path in any mode (the shift crossing bounds and the reset's false hold)
  FAIL  gatesim      every run, from random starts, at 0 ns (the bench judges outputs before reset) and 2,000 ns
                     (the top's rate-meter assertion during reset)

Fixes that followed:

- No lane register has a field above bit 29, so ``csr_wdata[31:30]`` is listed
  as an unread input with that reason.
- The crossing list follows the new handshake names (``fs_seen_q``,
  ``cfg_up_q``, ``cfg_echo_q``).
- Every port gets a buffer at placement (82 input and 124 output buffers). The
  flags lost 0.12 ns to them (+0.306 ns after extraction).
- In shift mode the reset ports drive the flops through the synchronizer
  bypass, and the tree behind them took 5.6 ns against the 5.0 ns bound. They
  are now timed as inputs of their own scan clock, as at the top.
- The four crossing bounds of shift mode were removed.

DRC and mutants were not finished in this run, because it was stopped. LVS,
routing, antennas and IR drop passed.
