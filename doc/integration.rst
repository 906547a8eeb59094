Integration
===========

Celosia-CID is placed as one strip between the SerDes quad on its south edge
and the ODU2 mapper on its north edge. Lane N of the block sits opposite
SerDes lane N, with lanes 0 to 3 from west to east and the top region
between lanes 1 and 2. The block contains four copies of the hardened lane
partition and the top's own logic, and uses the chip's TopMetal2 grid for
its supply.

Outline and placement
---------------------

The outline is about 5,400 x 1,080 um, five times as wide as it is tall.
These sizes are the specification's estimates from the instance counts and
are fixed once synthesis gives cell counts. The regions lie as follows, in
micrometres from the block's south-west corner.

=========== ================= ================ ===========
region      x                 y                orientation
=========== ================= ================ ===========
lane 0      40 to 1,200       40 to 1,040      R0
lane 1      1,240 to 2,400    40 to 1,040      R0
top region  2,440 to 2,960    40 to 1,040
lane 2      3,000 to 4,160    40 to 1,040      MY
lane 3      4,200 to 5,360    40 to 1,040      MY
=========== ================= ================ ===========

The block routes signals up to TopMetal1 and carries no signal or supply on
TopMetal2, which belongs to the chip. Chip signals must not cross the block
below TopMetal2.

Pins
~~~~

===================================== ========== ========================================
ports                                 edge       position
===================================== ========== ========================================
``rclkN``, ``rclkN_rst_n``,           south      within lane N's span
``sdN_data``, ``sdN_rate``
``scan_in``, ``scan_out`` 8N to 8N+7  south      within lane N's span
``scan_in``, ``scan_out`` 32 to 35,   south      centre
``scan_mode``, ``scan_en``
``mapN_*``                            north      within lane N's span
``map_fp``, ``cfg_*``, ``cclk``,      north      centre
``cclk_rst_n``
===================================== ========== ========================================

What the chip provides
----------------------

Clocks
~~~~~~

``cclk`` is 116.64 MHz, six times the 19.44 MHz network reference, and
enters at the north-edge centre. ``rclkN`` comes from SerDes lane N at 4.86 to
83.31 MHz, asynchronous to ``cclk`` and to the other lanes.

The SerDes must keep ``rclkN`` running through rate steps and loss of signal,
with its clock recovery holding to the reference, and must switch rates
without a glitch. No high or low phase may be shorter than that of
83.31 MHz (6.0 ns). The lane relies on a running clock to leave reset, to
learn of a core reset and to take part in every buffer restart, and a short
pulse would break its Gray counts.

In shift mode the chip's test clock controller drives the 25 MHz scan clock
into ``cclk`` and every ``rclkN`` port. The block has no clock multiplexer
of its own.

Modes and resets
~~~~~~~~~~~~~~~~

``scan_mode`` is static, 0 in functional mode and 1 in test. It bypasses the
block's reset synchronizers. ``scan_en`` is 1 while shifting. Both are 0 in
functional mode.

``cclk_rst_n`` and each ``rclkN_rst_n`` may be asserted asynchronously, in
any order and alone, for at least one period of their clock. Each is
released through a synchronizer inside the block, so its clock must run for
two edges after the release. What a reset of one domain alone does is given
in the interface specification (section Clocks and resets).

Power
~~~~~

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
TopMetal1 straps of the lanes and of the top, which run north to south over
the full height. The chip must provide TopMetal2 straps for both nets,
running east to west across the block at a pitch of at most 150 um. Their
crossings with the block's TopMetal1 straps are the feed points, and the
block's static IR drop of at most 3% per rail (2.0% inside a lane and 1.0%
at the top) is measured from them. The drop in the chip's grid up to the
feed points is outside that figure.

Port budgets
------------

All budgets hold at the slow corner with on-chip variation and at the fast
corner for hold. Setup uncertainty is 3% of the period and hold uncertainty
50 ps.

============================ ====== ======== ======== ==================================================
port                         dir    max      min      reference
============================ ====== ======== ======== ==================================================
``sdN_data``                 in     5.4 ns   1.0 ns   ``rclkN`` at the pin (a forwarded clock)
``sdN_rate``                 out    4.8 ns   0.0 ns   ``rclkN`` at the pin
``mapN_*``, ``map_fp``       out    3.4 ns   0.0 ns   mean ``cclk`` arrival at the block's registers
``cfg_in_*``                 in     4.3 ns   0.0 ns   mean ``cclk`` arrival at the block's registers
``cfg_out_*``                out    4.3 ns   0.0 ns   mean ``cclk`` arrival at the block's registers
``scan_in``, ``scan_out``    both   16 ns    0.0 ns   mean arrival of the chain's scan clock, shift mode
============================ ====== ======== ======== ==================================================

``sdN_rate`` is registered and changes only when the lane steps its rate, at
most once per dwell. The SerDes may treat it as a level. Its budget is the
block's own and not a locked limit.

The block meets these clock targets at its own registers.

=========== ==================== ===================================
clock       insertion            skew
=========== ==================== ===================================
``cclk``    at most 4.6 ns       0.7 ns over the whole strip
``rclkN``   at most 2.7 ns       0.5 ns within lane N
=========== ==================== ===================================

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

=============================== =========== ==================================================
view                            level       content
=============================== =========== ==================================================
abstract (LEF)                  lane        outline, pins, obstructions, TopMetal1 supply pins
timing views (Liberty)          lane        slow (1.08 V, 125 C), typical and fast corners
GDS                             lane        routed partition
netlist and parasitics (SPEF)   lane        for flat timing across the hierarchy
GDS                             top         whole block, the four lanes merged
netlist and parasitics (SPEF)   top         for flat timing across the hierarchy
constraints (SDC)               both        functional and shift modes
Gray-bus report                 block       skew and delay of every Gray bus from flat timing
=============================== =========== ==================================================

The Gray-bus report covers the write and read pointers of every lane and the
four ``rate_gray`` buses into the top. Each must show at most 1.0 ns of skew
between its bits and under 5.0 ns of delay.
