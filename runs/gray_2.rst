Gray buses by construction, second attempt
==========================================

Run gray_2 rebuilt both levels with make (four and eight threads) on the
flow of commits 44a9c3a, 224f7b2 and the ``aln_`` port cells that follow
them, which release 1.1 carries. The first attempt (run record gray_1)
stopped at the top's global route; its branch was not kept, so this run
built the construction again from that record.

What changed
------------

* Lane views: each corner's Liberty is written from sign-off's extraction
  of that corner (``cid_lane_{slow,typ,fast}.spef``, the hand-off's files),
  one corner a session.
* Lane: the pointer buses stand as three rows of registers (source, first
  and second stage), one column a bit, where global placement had centred
  each bus. ``rate_gray``'s pins stand on the north edge in bit order at
  8.64 um from the near corner's west end, each register under its pin, two
  to a column, and one fixed ``sg13g2_buf_4`` port cell a bit in the top row.
  Registers, port cells and the nets between them are kept out of repair.
* Lane: the shift constraints bound the crossings between the scan clocks
  and drop their hold check, as the top's do; the D-pin arcs of the scan
  flops carry no ``scan_en`` condition, so these paths are timed in shift.
* Lane: the six ``aln_`` outputs leave through one fixed ``sg13g2_buf_4``
  each (below).
* Top: each lane's first stages are a copy of the lane's pin row, moved
  sideways into a tier of three rows across the region under the aligner,
  with one antenna diode a bit; lanes 1, 0, 3 and 2 from west to east. The
  tier, the diodes and the kept nets are set before global placement.
* Flat timing judges each bus's skew against 0.75 ns, the 1.0 ns target less
  the margin that the specification derives, and lists the cells that each
  bit passes; a bus whose bits pass different cells fails. Its new case that
  must fail, ``make top-flat-gray-bad``, puts three delay cells on bit 5 of
  lane 0's ``rate_gray`` in a copy of the routed netlist: it fails with a
  skew of 1.776 ns and two cell sequences.

Attempts at the top
-------------------

1. The tier in the north band above the region, placed after global
   placement, with the first stages kept out of repair: 20,000 gcells
   overflowed at global route and the core reset's recovery missed by
   8.5 ns, since repair could not move kept registers onto its buffer tree
   and wound the tree through the region. With the registers left open to
   repair and only their nets kept: 1,504 gcells, recovery -0.70 ns.
2. The tier under the aligner, placed after global placement: 726 gcells
   overflowed at lane 1's north-east corner. Timing-driven placement had
   already hung each first stage's output on a buffer near its free
   position, near lane 1's corner, and that buffer stayed there when the
   register moved.
3. The tier, diodes and kept nets set before global placement: no
   overflow, setup +0.265 ns at global route. The routed top met every
   target, but the aligner loop from lane 0's ``aln_above_low`` to lane 3
   kept only +0.129 ns in flat timing: the lane's port cell was a ``buf_1``
   driving 0.149 pF (1.87 ns), followed by a ``buf_1`` repeater at the top
   (1.01 ns).
4. With ``sg13g2_buf_4`` as the ``aln_`` port cells: the figures below.

A fifth build gave the 64 ``rate_gray`` nets three times the least spacing
(a non-default rule at global route): the far lanes' skews were 0.343 and
0.339 ns, against 0.415 and 0.335 ns without, so the rule was not kept.

Figures
-------

Lane, ECO check on sign-off's parasitics (ns):

====== ============= ============= ============= =============
mode   setup slow    setup fast    hold slow     hold fast
====== ============= ============= ============= =============
func   +0.264        +0.702        +0.318        +0.087
shift  +0.939        +1.862        +0.318        +0.087
====== ============= ============= ============= =============

Top: global route with no overflow, setup +1.104 ns and hold +0.246 ns
(slow) and +0.058 ns (fast) on global-route estimates; ECO check func setup
+0.891 / +3.056 ns, hold +0.307 / +0.101 ns, shift setup +1.961 / +3.043 ns,
hold +0.307 / +0.101 ns.

Flat timing of both routed levels on sign-off's parasitics: setup +0.854 ns
(func and shift, slow), hold +0.307 ns (slow) and +0.101 ns (fast). Clocks
(func, slow): ``cclk`` 1.17 to 1.83 ns over the strip, skew 0.54 ns;
each ``rclkN`` 1.11 to 1.46 ns in its lane, skew 0.23 ns.

Gray buses (func, slow), every bus with one cell sequence:

================================== ====== =============== =========
bus                                bits   delay (ns)      skew (ns)
================================== ====== =============== =========
write pointer, every lane          11     0.699 to 0.795  0.096
read pointer, every lane           11     0.693 to 0.830  0.138
``rate_gray``, lane 0              16     1.319 to 1.734  0.415
``rate_gray``, lane 1              16     1.005 to 1.054  0.049
``rate_gray``, lane 2              16     1.004 to 1.076  0.071
``rate_gray``, lane 3              16     1.395 to 1.730  0.335
================================== ====== =============== =========

The far lanes' bits run 1.77 to 1.85 mm, but their capacitance on
sign-off's extraction ranges from 0.20 to 0.41 pF, with the router's own
mix of Metal3 and Metal5 on each; that sets their skew.

The lane's boundary arcs, first table entry (smallest slew and load), from
``flow/lib_arcs.py`` (ns). "release 1.0" is the lane view of release 1.0's
layout on the flow's own extraction, "sign-off's" the same layout's views on
sign-off's extraction, "gray_2" this run's views:

============= ====== ============ ============ ============ ============ ============ ============
pins          arc    slow, 1.0    slow, s/o    slow, gray_2 fast, 1.0    fast, s/o    fast, gray_2
============= ====== ============ ============ ============ ============ ============ ============
aln_advance   setup  1.563        1.571        1.710        0.645        0.605        0.634
aln_member    setup  1.473        1.524        1.173        0.558        0.479        0.396
csr_*         setup  1.583        1.546        1.345        0.625        0.576        0.508
map_*         out    1.836        1.980        1.918        0.773        0.779        0.764
aln_*         out    1.346        1.413        1.397        0.596        0.623        0.598
csr_r*        out    1.384        1.467        1.443        0.601        0.619        0.593
rate_gray*    out    1.639        1.709        1.696        0.701        0.722        0.712
============= ====== ============ ============ ============ ============ ============ ============

No sign-off run was made on this build; release 1.1's runs (run record
release_2) rebuild it from a clean checkout.
