Run spares_1: first layouts of release 2.0 with spare islands
=============================================================

Both levels were laid out from release 2.0's sources with the spare islands
of the specification's first plan, then again after each fix below. The
builds ran in the main checkout and in scratch checkouts of the same
commits, with the lane's views of the matching build at the top. The
figures are the flow's own reports (global route, the ECO stage's check on
sign-off's extraction, flat timing) unless a line names sign-off.

Top reset tree
--------------

The first top, with 22 islands (five in each band, one of them under the
top region), stopped at global route with setup at -5.232 ns and two gcells
over by one track at lane 2's near corner in the south band::

  slow: setup wns -5.232 ns, hold wns 0.261 ns
  Startpoint: u_reset_sync.stage2$_DFF_PN0_
  Endpoint: g_rate[1].u_rate_meter.span_low_q[0]$_DFF_PP0_
            (recovery check against rising-edge clock cclk)

The core reset's tree had 7 slew buffers on that path after the clock tree
and about 50 after repair on global-route parasitics, strung between the
rate meters and the north band. The islands moved band cells, the router
detoured the tree's nets through the bands, and repair buffered the
detours one after another. Without the two band islands under the region
setup came back to +0.214 ns, and with the reset ports' nets and the core
reset's tree routed first, each held under 1.2 times its pins' box, to
+0.869 ns. The same ask with all 22 islands still gave -1.031 ns, on the
path from ``cclk_rst_n`` through 123 buffers to the reset synchronizer, so
the islands under the region were left out.

Each trial left one or two gcells over by one track at a channel mouth in
the south band beside the region (x 2361 to 2369 um or 3009 to 3017 um),
where hold and repair buffers of the lanes' register buses stood. Keeping
40 um of the band's corners there free of cells cleared it:

=================================================== ============= ========
top trial                                           setup, GR     overflow
=================================================== ============= ========
22 islands                                          -5.232 ns     2
no band islands under the region                    +0.214 ns     1
the same, band corners free                         -1.229 ns     1
no band islands under the region, reset first       +0.869 ns     2
22 islands, reset and its ports first               -1.329 ns     0
no band islands under the region, reset and its
ports first, band corners free                      +1.050 ns     0
=================================================== ============= ========

Gray buses
----------

Holding each lane's ``rate_gray`` nets at the top to Metal4 and Metal5 with
lengths matched within 20 um gave lane 0's bits 1,930 um each (release 1.1
mixed Metal3 and Metal5 over 1,780 to 1,840 um), but their capacitance in
sign-off's extraction still ranged from 0.234 to 0.451 pF, and the bus's
skew rose from 0.415 to 0.502 ns. At the least spacing over 1.9 mm each
bit's coupling depends on its neighbours. At twice each layer's spacing
the far lanes' skew fell to 0.285 and 0.209 ns.

The lane's read pointer bus had 0.470 ns of skew in flat timing, where
release 1.1 had 0.138 ns. Bit 0's source register also drove the scan
input of ``u_buffer.dout_low_q[5]`` 600 um away in the pin channel, because
the chains are stitched by location. A buffer beside each pointer source
whose scan successor stands further than 20 um took the bus to 0.013 ns.

Lane clock tree
---------------

With the tree bound to 0.25 ns of skew, ``rclk`` spread over 0.254 ns in
the tree builder's report and 0.28 to 0.29 ns a lane in flat timing (0.23
in release 1.1). A bound of 0.20 ns gave 0.225 ns in the builder's report
and 0.24 ns in flat timing, for less setup at the lane's ECO stage
(+0.061 against +0.128 ns), whose worst path is ``aln_advance`` into
``u_read.near_full_q``. The bound of 0.20 ns was kept.

Islands in used rows
--------------------

The first lane plan spread 25 islands over the whole core. Its placed
picture showed no logic in the west 350 um of the strips above and below the
memory stack, so the lane got 24 islands in the rows that its logic uses.
A reading of that first lane counted, for each island, the ungated clock
leaves with fewer than eight sinks within 300 um: five of the 25 islands
had none of ``cclk`` (four at the south strip's west end and one at the
north strip's), and three none of ``rclk``. Of the lane's leaves, 279 of
464 on ``rclk`` and 35 of 87 on ``cclk`` sit below a clock gate (design
review R33).

Other stops
-----------

- The lane's stage check at global placement failed on the 50 spare flops'
  tied clock pins
  (``check_setup``), which the check now leaves out by name alone.
- A trial whose lane views changed synthesized a top aligner of 2,503 cells,
  whose box reached down to a ``rate_gray`` tier inside the counter
  memory's halo. The box now ends above the tier and takes its cells denser
  where it would reach lower, up to the region's highest utilization.
- The placement and scan checks failed on the islands' area and the idle
  spare flops outside the chains (design review R31).

Trial figures
-------------

======================================== ================= =================
figure                                   first build       last trial
======================================== ================= =================
lane setup / hold, ECO stage             +0.242 / +0.102   +0.061 / +0.099
top setup / hold, ECO stage              +0.749 / +0.101   +0.923 / +0.103
rclk skew a lane, flat                   0.28 to 0.29 ns   0.24 ns
worst far-lane ``rate_gray`` skew        0.502 ns          0.240 ns
worst pointer bus skew                   0.470 ns          0.017 ns
======================================== ================= =================

Sign-off of the first build's lane (``make signoff``) passed 29 of its 30
checks, with setup +0.287 ns and hold +0.110 ns, and failed only ``record``,
whose figures differ from release 1.1's row. The trials' other figures were
not signed off. The release run (release_4) holds the figures of release
2.0.
