Gray buses by construction, first attempt
=========================================

Release 1.0 meets the Gray-bus skew target (0.88 ns worst against 1.0 ns,
run release_1) only because the lane's timing views are written from the
flow's own parasitics. Written from sign-off's parasitics of each corner,
the views changed the top's netlist, and timing repair then gave the bits
of lane 3's ``rate_gray`` different repeaters, so the skew rose to 1.028 ns
(run extract_1). The attempt below builds every Gray bus so that its bits
see the same driver, wire and load, independent of repair.

Changes tried
-------------

* Lane: the timing views are written from sign-off's extraction of the
  final layout, one corner a session.
* Lane: each pointer bus is placed after global placement as three rows
  (source register, first and second synchronizer stage), one column a
  bit, and its nets are kept out of repair. The ``rate_gray`` pins stand in
  bit order two to a flop column, each register under its pin, with one
  fixed port cell.
* Lane: the shift-mode constraints bound the clock crossings and drop their
  hold check, as the top's shift constraints do, because the D-pin arcs of
  scan flops carry no ``scan_en`` condition. Without this, hold repair in
  shift mode had put buffers of different sizes on the read-pointer bus.
* Top: each lane's ``rate_gray`` synchronizer is a copy of the lane's pin
  row moved by one offset into the rows above the region's north edge. The
  far lanes' bits cross the north band through four rows of repeaters,
  each a copy of the pin row too. The synchronizers take the core reset
  through a branch of their own, because on one net with the region's
  registers repair wound the reset tree up to them and back (recovery
  -0.70 ns at global route).
* Both levels: a Gray-bus check on the flow's own parasitics against a
  layout limit of 0.75 ns, the 1.0 ns target less a margin of 0.25 ns for
  the difference to sign-off's extraction (the worst bus moved by 0.104 ns
  between the two in run extract_1), with a case that must fail.

Results
-------

The lane was built to the end with make and eight threads. Both pointer
buses came out at 0.11 ns of skew on sign-off's parasitics (0.09 and
0.31 ns in release_1), and the ECO stage passed (func setup +0.276 ns,
hold +0.101 ns; shift +0.815 / +0.101 ns).

The top stops at global route. With the last changes its slack there is
-0.061 ns, against +0.900 ns in release_1, and 100 gcells overflow by one
or two tracks: in the channel between lanes 0 and 1 at its south end, which
already overflowed with the first changes and comes with the new lane
views, and at lane 2's north corner, where lane 3's repeater rows and lane
2's synchronizer meet the corner's own pins. No detailed routing, sign-off
or flat timing was run on these layouts, so no Gray-bus figure of the
rebuilt top exists.

These changes were made on a branch that was not kept. Run record gray_2
built the construction again and carried it to the end.
