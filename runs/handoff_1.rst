Hand-off views from lane_route_4 and top_route_3
================================================

``make THREADS=3 handoff`` built the hand-off views of both levels into
``build/handoff`` from the routed databases of runs lane_route_4 and
top_route_3. Four builds from an empty ``build/handoff`` took 2 min 8 s to
2 min 32 s each, the first with both GDS merges made again, and gave the
same files byte for byte. Flat timing for the two reports takes about a
minute of that.

Views
-----

================================== ========== ======================
file                                    bytes made by
================================== ========== ======================
``cid_lane/cid_lane.lef``              86,142 abstract stage, copied
``cid_lane/cid_lane.gds``          22,103,902 final stage, copied
``cid_lane/cid_lane.v``             2,534,002 final stage, copied
``cid_lane/cid_lane_slow.lib``        666,752 abstract stage, copied
``cid_lane/cid_lane_slow.spef``    23,510,137 extraction, 1.12 C
``cid_lane/cid_lane_typ.lib``         670,204 abstract stage, copied
``cid_lane/cid_lane_typ.spef``     23,510,134 extraction
``cid_lane/cid_lane_fast.lib``        673,473 abstract stage, copied
``cid_lane/cid_lane_fast.spef``    23,510,137 extraction, 0.88 C
``cid_lane/cid_lane_func.sdc``         84,758 resolved and checked
``cid_lane/cid_lane_shift.sdc``        91,559 resolved and checked
``cid_top/cid_top.lef``               178,131 top abstract
``cid_top/cid_top.gds``            44,167,354 GDS merge, copied
``cid_top/cid_top.v``               1,850,247 route stage, copied
``cid_top/cid_top_slow.lib``        1,412,470 top abstract
``cid_top/cid_top_slow.spef``      29,600,063 extraction, 1.12 C
``cid_top/cid_top_typ.lib``         1,409,447 top abstract
``cid_top/cid_top_typ.spef``       29,600,060 extraction
``cid_top/cid_top_fast.lib``        1,392,777 top abstract
``cid_top/cid_top_fast.spef``      29,600,063 extraction, 0.88 C
``cid_top/cid_top_func.sdc``          163,932 resolved and checked
``cid_top/cid_top_shift.sdc``         168,690 resolved and checked
``cid_top/cid_top_gray_buses.txt``      2,694 flat timing, copied
``cid_top/cid_top_clocks.txt``          4,362 flat timing, copied
================================== ========== ======================

The two GDS files differ from those that the full sign-off runs checked
only in their date records. The lane's LEF and Liberty are the same files
that the top's sign-off run read.

Parasitics
----------

The first extraction used the kit's minimum, nominal and maximum rules from
open tools. They gave the lane 322.5 pF at the slow corner, and its worst
functional setup slack fell to -2.604 ns. The kit's own configuration uses
its calibrated rules at nominal only, and sign-off extracts with those and
scales the capacitance by 1.12 and 0.88 for its slow and fast corners. The
hand-off now does the same. The routed databases also hold a via
resistance of 2 ohms a cut, a tenth of the kit's, so the extraction sets
each cut layer from the kit's technology LEF, again as sign-off does.

===================== ============= ============= ===============
level, corner          sign-off C    hand-off C    R, sign-off /
                       (pF)          (pF)          hand-off (Mohm)
===================== ============= ============= ===============
lane, slow             127.45        132.27        2.915 / 2.904
lane, fast             100.14        103.93        2.915 / 2.904
top, slow              326.68        332.42        3.233 / 3.218
top, typical           291.68        296.80        3.233 / 3.218
===================== ============= ============= ===============

The flow's own parasitics (``cid_lane.spef`` and ``final.spef``), which the
flat timing run reads, carry 0.615 and 0.968 Mohm in all against the 2.904
and 3.218 Mohm above, because of those via resistances. Flat timing of the
functional mode on the hand-off parasitics instead, run by hand into
``build/handoff/work/flat_kit``, still met every target::

  setup wns 0.677 ns, tns 0.000 ns; hold wns 0.262 ns, tns 0.000 ns   (slow)
  setup wns 2.448 ns, tns 0.000 ns; hold wns 0.036 ns, tns 0.000 ns   (fast)
  g_rate[2].u_rate_meter.g_sync    16   1.098   1.968   0.870  met   (slow)

against +0.958 ns setup, +0.067 ns hold and 0.77 ns of Gray-bus skew on the
flow's parasitics (top_route_3).

Constraints
-----------

Each hand-off SDC was written from the project's constraints evaluated on
the routed database with the slow and fast parasitics, and read again into a
fresh session. All figures agreed to the 0.1 ps that the comparison
resolves (worst slack in ns, project against hand-off):

======= ====== ================= ================= ================= =================
level   mode   setup, slow       hold, slow        setup, fast       hold, fast
======= ====== ================= ================= ================= =================
lane    func   0.2785 / 0.2785   0.3194 / 0.3194   0.6918 / 0.6918   0.1015 / 0.1015
lane    shift  1.9362 / 1.9362   0.2596 / 0.2596   2.4594 / 2.4594   0.0807 / 0.0807
top     func   0.9195 / 0.9195   0.2625 / 0.2625   2.9420 / 2.9420   0.0644 / 0.0644
top     shift  1.2126 / 1.2126   0.2625 / 0.2625   3.0158 / 3.0158   0.0644 / 0.0644
======= ====== ================= ================= ================= =================

The reference pins lie within 3 ps of their tree's mean arrival at both
corners (``cclk`` at the lane 0.897 ns slow and 0.390 ns fast, at the top
1.569 and 0.711 ns). These slacks are the flow's own, on one session with
both corners, and differ from sign-off's (lane +0.346 setup, top +1.079),
which times each corner in a session of its own with its own timer. The case that must fail,
the lane's functional file with the ``aln_advance`` setup budget raised
from 5.315 to 6.815 ns, failed::

  slow   setup        0.2785      -1.0012    -1279.7  DIFFERS
  fast   setup        0.6918       0.4914     -200.4  DIFFERS

The view check failed as it must on an empty LEF (``make
handoff-views-bad``).

Not checked
-----------

* No sign-off run read the hand-off SPEF, SDC or the top's abstract. The
  top's LEF and Liberty were not compared with its layout or with flat
  timing, and they leave out exceptions given with ``-through`` or ``-to``.
* The hand-off SDC files were not read by any timer but the flow's, and
  their reference pins name cells of the routed netlist, so they hold for
  that netlist only.
* The Gray-bus and clock reports in the hand-off come from the flow's
  parasitics. The run on the hand-off parasitics above was made by hand and
  covers the functional mode only.
