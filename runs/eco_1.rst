First ECO of the routed lane and top
=====================================

The ECO stage ran for the first time on the routed databases of runs
lane_route_4 and top_route_3, built again through make with four threads
(``make THREADS=4 final abstract``, then ``make THREADS=4 top-gds
top-sources top-flat``). Both levels met every sign-off limit, but their
worst hold at the fast corner stood under the 0.1 ns that the flow's hold
repair aims at: +0.079 ns in the lane (shift mode) and +0.044 ns at the top
(both modes). The stage's margins are those of the specification, section
Floorplan, ECO margins.

What it found
-------------

The stage read the routed layouts on sign-off's parasitics and agreed with
sign-off to 2 ps on hold at the fast corner, and exactly on every shift
figure. At the lane it read func setup at the slow corner 48 ps lower than
sign-off (+0.298 against +0.346 ns). That path is an ``aln_`` output port,
whose budget counts from the register nearest the mean clock arrival, and
the router's timer picks ``u_regs.cfg_data_q[22]`` where sign-off picks
``u_event_port.arm_q[3]``. The difference is pessimistic and far from the
setup margin. Nothing missed the slew, capacitance or fanout limits, and no
setup path was near its margin, so only hold repair ran.

In the lane, 12 endpoints in shift mode were under 0.1 ns, all data pins of
the register copy that ``u_regs.cfg_data_q`` feeds across the scan clocks
(worst ``u_regs_copy.confirm_next_q[5]``, +0.079 ns). At the top, 14
endpoints in both modes: the lanes' ``scan_in[7]`` pins from the top's scan
inputs (worst ``u_lane0/scan_in[7]``, +0.046 ns), ``scan_in[32]`` into the
counter engine's first scan flop, and data and address pins of the counter
SRAM from its pipeline registers.

What it changed
---------------

Lines from the stage's logs (``9_eco_repair.log``, ``10_eco_repair.log``)::

  lane  [INFO RSZ-0046] Found 12 endpoints with hold violations.
  lane  [INFO RSZ-0032] Inserted 6 hold buffers.
  lane  eco: 12 nets to route again
  top   [INFO RSZ-0046] Found 14 endpoints with hold violations.
  top   [INFO RSZ-0032] Inserted 15 hold buffers.
  top   eco: 33 nets to route again

=========================== ============================ ============================
change                      lane                         top
=========================== ============================ ============================
cells added                 6 ``sg13g2_buf_1``           14 ``sg13g2_buf_1``, 1 ``sg13g2_buf_2``
cells moved                 none                         1 (``_13009_``, one site)
cells resized or removed    none                         none
nets routed again           12                           33
router violations, end      0                            0 (4 after its first pass)
antenna violations          0                            0
wire length, sign-off       826,242 to 826,291 um        1,670,527 to 1,670,857 um
stage time                  47 s                         58 s
=========================== ============================ ============================

Each stage time is the two extractions, the repair with its routing and
the check, taken from the files' dates. Make then rebuilt the lane's final
views and abstract. The lane's fast timing view changed, so make ran the
top's synthesis and clock tree stages again, which gave the same netlist and
database, and its routing stage, changed to leave the final views to the
ECO, which wrote the same layout as top_route_3 (the same DEF, byte for
byte). The top's ECO therefore worked on top_route_3 itself.

Before and after
----------------

Sign-off ran on the ECO's results with ``signoff run signoff/cid_lane.toml
--only slack,electrical,routing,antenna,clocks -j 4 --out
build/signoff/lane_eco``, and likewise for the top (``top_eco``). All five
checks passed at both levels. "Before" is the full sign-off run of each
layout.

======================== ================ ================ ================ ================
figure (ns)              lane, before     lane, after      top, before      top, after
======================== ================ ================ ================ ================
func setup, slow         +0.3456          +0.3456          +1.0792          +1.0792
func setup, fast         +0.7228          +0.7228          +2.9568          +2.9568
func hold, slow          +0.3463          +0.3463          +0.2428          +0.3089
func hold, fast          +0.1010          +0.1010          +0.0444          +0.1006
shift setup, slow        +1.9356          +1.9356          +1.2070          +1.2070
shift setup, fast        +2.4593          +2.4593          +3.0161          +3.0161
shift hold, slow         +0.2603          +0.2784          +0.2428          +0.3089
shift hold, fast         +0.0787          +0.1005          +0.0444          +0.1006
======================== ================ ================ ================ ================

Clock latency, skew, clock slew and port skew are unchanged at both levels
to 0.01 ps. The worst hold is now the counter SRAM's ``A_DIN[16]`` at the
top (+0.1006 ns) and ``u_regs_copy.confirm_next_q[12]`` in the lane
(+0.1005 ns), and ``u_lane0/scan_in[7]`` stands at +0.128 ns. Flat timing
of both routed levels (``make top-flat``) moved from +0.067 to +0.099 ns of
hold in func and from +0.067 to +0.084 ns in shift at the fast corner, with
setup unchanged at +0.958 ns.

The project's checks passed on the results: the scan shift simulation of
the lane (8 chains, 3,162 flops) and of the top with its lanes (36 chains,
14,673 flops), and the floorplan check of the routed lane, the placed top
and the routed top. The stage's own case that must fail, its check given a
repair with a router violation (``make eco-bad``), failed as it must. Run
again on the ECO'd lane, the stage found nothing to change, said so, and
passed the database on byte for byte.

Sign-off's DRC and LVS passed on the ECO'd lane (``signoff run
signoff/cid_lane.toml --only drc,lvs -j 4 --out
build/signoff/lane_eco_layout``, 1,024 s): 862 KLayout rules without a
marker, and 58,588 instances, 17,169 nets and 215 ports compared without a
fault, with the buffer SRAM as a black box as in the full runs.

Not run
-------

Sign-off's DRC and LVS were not run on the ECO'd top, and the function,
power, IR drop and remaining sign-off checks were not run at either level.
Those checks passed in the full runs before the ECO, which changed 21
buffers and 45 nets in all.
