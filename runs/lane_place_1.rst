Lane placement, first run on the full RTL
=========================================

The lane was synthesized from the complete RTL with ``PI_COUNT`` 4, swapped
to scan flops, stitched into eight chains and placed with setup repair at the
slow corner. Clocks are ideal at this stage. Derates of 5% and the setup
uncertainty of the specification are in the constraints. Scan flops and the
31 instantiated clock gates are in the netlist.

Crossing bound on ``aln_member``
--------------------------------

The first placement failed one endpoint in the path-delay group::

  Startpoint: aln_member (input port clocked by cclk)
  Endpoint: u_write.u_member_sync.stage1$_DFF_PP0_
                              5.715    5.723 v input external delay
                              5.000    5.000   max_delay
                                      -1.074   slack (VIOLATED)

``aln_member`` is a core-clock port, and the write side also samples it
through a synchronizer in the recovered clock. The input delay of the aligner
budget (5.715 ns) already exceeded the 5.0 ns bound on the crossing. The port
now has its own input delay of 2.5 ns, which leaves the lane 2.5 ns inside the
bound and the read side more than 5.8 ns. The top must deliver the signal
within 2.5 ns of its register.

Results
-------

==================== ============= =============
figure               first run     after the fix
==================== ============= =============
WNS cclk             +0.061        +0.347
WNS rclk             +1.562        +1.578
worst path delay     -1.074        met
TNS                  -1.074        0.000
hold (ideal clocks)  --            +0.126
==================== ============= =============

The worst core-clock paths are the aligner flags from their registers to the
north pins (0.65 ns of the 1.0 ns share) and ``aln_advance`` into the flag
registers (2.6 ns of the 3.0 ns share). ``aln_advance`` reaches the memory's
``B_ADDR`` with 1.3 ns to spare. Register to register, the core clock's
worst path is the memory read into ``u_buffer.dout_low_q`` (+1.0 ns) and the
recovered clock's is inside the pointer interpreters (+2.66 ns). The worst
recovered-clock port path is ``rate_gray`` (+1.58 ns).

Size
----

The outline follows the synthesized area at 52% with the scan swap counted.
The floorplan check measures 52.8% after global placement (legalized), all
keep-outs clear, pins on their sides (26 signals to the top through the north
band, 97 through the south band) and eight chains of one clock each. A trial
global route had no overflow at 14% track usage.

The interpreter count was then varied in a scratch copy of the package.

======== ================ ================== ============== ========
PI_COUNT placed instances buffers, inverters outline (um)   WNS cclk
======== ================ ================== ============== ========
4        11,658           2,576              1021.92 x 1000 +0.347
6        13,975           3,080              1116.96 x 1000 +0.347
7        15,177           3,290              1170.72 x 1000 +0.257
8        16,401           3,678              1214.88 x 1000 +0.350
======== ================ ================== ============== ========

Each interpreter adds about 1,190 placed instances. A count of 7 comes
nearest the 15,000 of the specification.

Not checked
-----------

Clock trees, hold repair, routing, extraction and the fast corner were not
run. The top's share of the aligner loop rests on the estimate in the
specification until flat timing exists.
