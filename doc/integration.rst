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

The outline is 5,385.12 x 1,077.30 um (5.801 mm2), five times as wide as it
is tall, as routed in run release_1. The regions lie as follows, in
micrometres from the block's south-west corner. Channels of 23.52 um
separate them, and a south band of 37.80 um and a north band of 39.50 um run
along the edges.

=========== ===================== =================== ===========
region      x                     y                   orientation
=========== ===================== =================== ===========
lane 0      3.84 to 1,185.12      37.80 to 1,037.80   R0
lane 1      1,208.64 to 2,389.92  37.80 to 1,037.80   R0
top region  2,413.44 to 2,971.68  37.80 to 1,037.80
lane 2      2,995.20 to 4,176.48  37.80 to 1,037.80   MY
lane 3      4,200.00 to 5,381.28  37.80 to 1,037.80   MY
=========== ===================== =================== ===========

The block routes signals up to TopMetal1 and carries no signal or supply on
TopMetal2, which belongs to the chip. Chip signals must not cross the block
below TopMetal2.

Pins
~~~~

Every signal pin is on Metal4, on the south edge (y = 0) or the north edge
(y = 1,077.30 um). The SerDes, scan and mapper pins of lane N lie within
lane N's span, and the core clock, configuration, frame pulse and test
control pins near the centre. The positions below are the x of each pin's
centre in micrometres from the block's west edge. They are those of release
1.2's final layout (run release_3), which the block's footprint reference
holds for every later layout (Specification, section Pins).

======================== ====== ================ ================ ================ ================
ports                    edge   lane 0           lane 1           lane 2           lane 3
======================== ====== ================ ================ ================ ================
``sdN_data``             south  707.5 to 737.3   1912.3 to 1942.1 3442.6 to 3472.3 4647.4 to 4677.1
``sdN_rate``             south  866.9 to 889.0   2071.7 to 2093.8 3290.9 to 3313.0 4495.7 to 4517.8
``rclkN``                south  867.8            2072.6           3312.0           4516.8
``rclkN_rst_n``          south  1144.3           2349.1           3035.5           4240.3
``scan_in`` 8N to 8N+7   south  1160.6 to 1168.3 2365.4 to 2373.1 3011.5 to 3019.2 4216.3 to 4224.0
``scan_out`` 8N to 8N+7  south  738.2 to 745.0   1943.0 to 1949.8 3434.9 to 3441.6 4639.7 to 4646.4
``mapN_data``            north  707.5 to 737.3   1912.3 to 1942.1 3442.6 to 3472.3 4647.4 to 4677.1
``mapN_valid``           north  761.3            1966.1           3418.6           4623.4
``mapN_sof``             north  755.5            1960.3           3424.3           4629.1
``mapN_type``            north  992.6 to 993.6   2197.4 to 2198.4 3186.2 to 3187.2 4391.0 to 4392.0
======================== ====== ================ ================ ================ ================

=========================================== ====== ================
ports                                       edge   x (um)
=========================================== ====== ================
``cfg_in_data``                             north  2621.8 to 2664.0
``cfg_out_data``                            north  2675.5 to 2751.4
``cfg_in_valid``, ``cfg_in_ready``          north  2698.6, 2696.6
``cfg_out_valid``, ``cfg_out_ready``        north  2727.4, 2729.3
``map_fp``                                  north  2739.8
``cclk_rst_n``                              north  2721.6
``cclk``                                    north  2787.8
``scan_in`` 32 to 35                        south  2433.6 to 2436.5
``scan_out`` 32 to 35                       south  2579.5 to 2583.4
``scan_mode``                               south  2665.0
``scan_en``                                 south  2692.8
=========================================== ====== ================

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
running east to west across the block. Their crossings with the block's
TopMetal1 straps are the feed points, and the block's static IR drop of at
most 3% per rail (2.0% inside a lane and 1.0% at the top) is measured from
them. The drop in the chip's grid up to the feed points is outside that
figure.

Sign-off assumes the chip straps in the table below, at y = first + k x
pitch from the block's south edge for k = 0, 1, 2 and so on. Both nets then
cross the south band (0 to 37.80 um) and the north band (1,037.80 to
1,077.30 um), where the top continues every lane strap, and the top's
sign-off is fed at those crossings. The feed points of the top's sign-off
configuration are generated from this table (make top-sources). Sign-off
must be told if the chip's grid differs, and a grid that leaves either net
without a strap in each band does not fit the block.

======= ================== ============
net     first (um)         pitch (um)
======= ================== ============
VDD     10                 150
VSS     25                 150
======= ================== ============

Port budgets
------------

All budgets hold at the slow corner with on-chip variation and at the fast
corner for hold. Setup uncertainty is 3% of the period and hold uncertainty
50 ps.

============================ ====== ======== ======== ==================================================
port                         dir    max      min      reference
============================ ====== ======== ======== ==================================================
``sdN_data``                 in     5.4 ns   1.0 ns   ``rclkN`` at the pin (a forwarded clock)
``sdN_rate``                 out    4.8 ns   0.0 ns   mean ``rclkN`` arrival at the block's registers
``mapN_*``, ``map_fp``       out    3.4 ns   0.0 ns   mean ``cclk`` arrival at the block's registers
``cfg_in_*``                 in     4.3 ns   0.0 ns   mean ``cclk`` arrival at the block's registers
``cfg_out_*``                out    4.3 ns   0.0 ns   mean ``cclk`` arrival at the block's registers
``scan_in``, ``scan_out``    both   16 ns    0.0 ns   mean arrival of the chain's scan clock, shift mode
resets, shift mode           in     8 ns     0.0 ns   mean arrival of the reset's own scan clock
============================ ====== ======== ======== ==================================================

In functional mode the resets are asynchronous and bounded to 5.0 ns to
their synchronizers. In shift the synchronizers are bypassed, so each reset
drives the flops of its own tree directly and must be set on that tree's
scan clock. The scan chains keep functional-mode budgets too (4.8 ns for
chains 8N to 8N+5 from ``rclkN``, 3.4 ns for the others from ``cclk``),
because the scan flops' data arcs carry no enable condition. ``scan_in``
8N has 2.8 ns, because the first flop of its chain is clocked on the
falling edge.

The full sign-off runs of release_2 met every port budget in both modes at
the slow, typical and fast corners, at the lane's pins and at the block's.
Their worst hold is +0.104 ns at the fast corner in the lane and +0.101 ns
in the block, in both modes. Flat timing of both levels together, which
neither level's sign-off sees, reads a hold slack of +0.101 ns at the fast
corner in both modes (run release_2).

``sdN_rate`` is registered and changes only when the lane steps its rate, at
most once per dwell. The SerDes may treat it as a level. Its budget is the
block's own and not a locked limit.

The block meets these clock targets at its own registers. The measured
figures come from flat timing of the routed netlists of both levels with
sign-off's parasitics, in func at the slow corner (run release_2).

=========== =============== ========================= ================ ========
clock       insertion       skew                      measured         measured
                                                      insertion        skew
=========== =============== ========================= ================ ========
``cclk``    at most 4.6 ns  0.7 ns over the whole     1.17 to 1.83 ns  0.54 ns
                            strip
``rclkN``   at most 2.7 ns  0.5 ns within lane N      1.11 to 1.46 ns  0.23 ns
=========== =============== ========================= ================ ========

Hand-off views
--------------

``make handoff`` writes the views of the tree's layouts for chip integration
into ``build/handoff``, with one folder for each level. They are made from
the final routed databases of both levels, so they follow any change of the
layout. Each file is a make target of its own, and ``make handoff`` builds
them all. Earlier releases' views are built from their own commits: release
2.1's, with the lists of changed masks and the used spare marked in the
lane's map, at commit 3dd1cb9 (run record release_5), and release 2.0's at
commit 1f5aa4f (run record release_4). Software that waits for
``STATUS.copy_done`` gets it about six ``rclk`` cycles later after each
copy than in release 2.0 (Interface, section Lane registers).

The footprint of both levels equals release 1.2's. The outline, every pin's
shape, layer and place, and the pin order along each edge are placed from
the footprint reference and held by the pin check (Specification, section
Pins), so the chip keeps its placement of the block and its routes to the
pins. Software written for release 1.1 must write HUNT's bits 11:8
(Interface, section Lane registers).

========================= ===== ================ ================================================
view                      level corner or mode   make target
========================= ===== ================ ================================================
abstract (LEF)            lane  all              ``build/handoff/cid_lane/cid_lane.lef``
timing view (Liberty)     lane  slow             ``build/handoff/cid_lane/cid_lane_slow.lib``
timing view (Liberty)     lane  typical          ``build/handoff/cid_lane/cid_lane_typ.lib``
timing view (Liberty)     lane  fast             ``build/handoff/cid_lane/cid_lane_fast.lib``
layout (GDS)              lane  all              ``build/handoff/cid_lane/cid_lane.gds``
netlist                   lane  all              ``build/handoff/cid_lane/cid_lane.v``
parasitics (SPEF)         lane  slow             ``build/handoff/cid_lane/cid_lane_slow.spef``
parasitics (SPEF)         lane  typical          ``build/handoff/cid_lane/cid_lane_typ.spef``
parasitics (SPEF)         lane  fast             ``build/handoff/cid_lane/cid_lane_fast.spef``
constraints (SDC)         lane  functional       ``build/handoff/cid_lane/cid_lane_func.sdc``
constraints (SDC)         lane  shift            ``build/handoff/cid_lane/cid_lane_shift.sdc``
spare map (CSV)           lane  all              ``build/handoff/cid_lane/cid_lane_spares.csv``
layout (GDS)              top   all              ``build/handoff/cid_top/cid_top.gds``
abstract (LEF)            top   all              ``build/handoff/cid_top/cid_top.lef``
timing view (Liberty)     top   slow             ``build/handoff/cid_top/cid_top_slow.lib``
timing view (Liberty)     top   typical          ``build/handoff/cid_top/cid_top_typ.lib``
timing view (Liberty)     top   fast             ``build/handoff/cid_top/cid_top_fast.lib``
netlist                   top   all              ``build/handoff/cid_top/cid_top.v``
parasitics (SPEF)         top   slow             ``build/handoff/cid_top/cid_top_slow.spef``
parasitics (SPEF)         top   typical          ``build/handoff/cid_top/cid_top_typ.spef``
parasitics (SPEF)         top   fast             ``build/handoff/cid_top/cid_top_fast.spef``
constraints (SDC)         top   functional       ``build/handoff/cid_top/cid_top_func.sdc``
constraints (SDC)         top   shift            ``build/handoff/cid_top/cid_top_shift.sdc``
spare map (CSV)           top   all              ``build/handoff/cid_top/cid_top_spares.csv``
Gray-bus report           block functional       ``build/handoff/cid_top/cid_top_gray_buses.txt``
clock report              block both             ``build/handoff/cid_top/cid_top_clocks.txt``
========================= ===== ================ ================================================

The corners are those of the cell libraries: slow at 1.08 V and 125 C,
typical at 1.20 V and 25 C, and fast at 1.32 V and -40 C. The top's netlist
instantiates the four lanes as ``cid_lane``, whose own netlist is the
lane's. The top's GDS contains the four lanes and the counter memory
merged in, and the lane's GDS contains its cells and buffer memories.
Both are copies of the files that the full sign-off runs check.

The spare maps list every spare and tie cell of a level with its kind,
island, cell type, place, orientation and use (free, used or tie), for a
later metal-only change (Specification, section Spare cells). In release
2.1 the lane's map marks ``spare_i04_dff_0`` as used.

The databases that the views are read from are named by the make variables
``LANE_FINAL_DB`` and ``TOP_FINAL_DB``. These are the databases of the base
flow's timing ECO stage, from which the final netlist, DEF and parasitics of
each level are written. ``HANDOFF_LANE`` names the lane's build folder
(``build/cid_lane`` unless make is given another).

Timing views and abstracts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's LEF and Liberty are those of the abstract stage (``make
abstract``), which the top is built with. Each of the lane's Liberty views
is written from sign-off's extraction of the lane's final layout at its own
corner, the same parasitics files that the hand-off gives (section
Parasitics); the lane's views of release 1.0 came from the flow's own
extraction, whose via resistance is a tenth of the kit's. The top's are
written the same way from its routed database, with the lanes read through
their own Liberty. Each Liberty view is written in a session with its corner alone,
because a session with several corners gives the fast view the slow
clock-to-output. Each is also written from the functional constraints
without their driving cells, so that the chip's timing counts its own
drivers. Note that the views leave out timing exceptions given with
``-through`` or ``-to``, so they can be tighter than the layout. The
top's Liberty covers the top's own paths and takes the lanes' inner paths
from their views.

Parasitics
~~~~~~~~~~

The parasitics are extracted from the routed metal with the kit's
calibrated OpenRCX rules (``IHP_rcx_patterns.rules`` in the kit's
``libs.tech/librelane/openrcx``) and each cut layer's resistance from the
kit's technology LEF. These rules hold the nominal case only, so the
typical files are nominal and the slow and fast files carry 1.12 and 0.88
times its capacitance in their capacitance unit, as sign-off's parasitics
do. The kit's minimum, nominal and maximum rules from open tools are not
used, because they gave 2.4 times the calibrated capacitance on the lane
(run handoff_1). The hand-off files are copies of those that the final stage
of each level writes, which flat timing reads too.

Constraints
~~~~~~~~~~~

The project's constraints count the port budgets from the mean clock
arrival at the registers, through SDC procedures of the sign-off command. The
hand-off files are resolved from the routed design, so that they stand
alone. ``flow/handoff/sdc.tcl`` reads the routed database with the slow
and fast parasitics, reads the project's constraints with the clock trees
propagated, and writes what the timer then holds as plain SDC commands.
Every port budget is a ``set_input_delay`` or ``set_output_delay`` with its
value and a ``-reference_pin``, the clock pin of the register whose arrival
lies nearest the mean arrival of its tree at both corners. A single number
would be right at one corner only, since the mean arrival of ``cclk`` at the
lane is 0.878 ns at the slow corner and 0.377 ns at the fast one (run
release_2). The head of each file gives the reference pin of every clock
with the mean arrival and the pin's own. A clock that reaches no register of its level
(``rclkN`` at the top, whose registers are all inside the lanes) has no
reference pin, and its budgets count from the clock edge at the port. The
files also set the clocks propagated. Their driving cells name no library,
so that they read with any corner's Liberty.

Each file is checked in a fresh session with the routed database and the
same parasitics. It must source no file and call none of those procedures,
and its worst setup and hold slack at the slow and fast corners must agree
with the project's constraints within 5 ps, or ``make handoff`` fails. In run
release_2 all 16 figures agreed to 0.1 ps. A copy of the lane's functional
file with the ``aln_advance`` setup budget 1.5 ns longer must fail the same
check (``make handoff-sdc-bad``, part of ``make handoff``).

Reports
~~~~~~~

The Gray-bus and clock reports are those of the flat timing run (``make
top-flat``) on the final netlists of both levels, which reads sign-off's
extraction of each level's final layout: the slow files in the slow
sessions, which judge setup, the clock targets and the Gray buses, and the
fast files in the fast sessions, which judge hold. These are the hand-off's
parasitics files. The Gray-bus report covers the write and read pointers of
every lane and the four ``rate_gray`` buses into the top. Each bus must show
under 5.0 ns of delay and at most 0.75 ns of skew between its bits, the
1.0 ns target less the margin that the specification derives (section Gray
buses), and its bits must pass one sequence of cells, which the report
lists for each bus.
