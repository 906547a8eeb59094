Supply feed points of both levels
=================================

Integration, section Power, assumed chip straps for ``VDD`` at y = 75 + 150k
um and for ``VSS`` at y = 150 + 150k um, while the top's sign-off
configuration was fed at 10 + 150k um and 25 + 150k um. The recorded drop
figures (runs lane_route_4 and top_route_3) were made with the second pair.
The first pair does not fit the block: every ``VDD`` strap from 75 to 975 um
lies over the lanes (37.80 to 1,037.80 um) and none crosses a band, and only
the one at 1,050 um of ``VSS`` does. The top's own wire over the lanes is the
continued lane straps in the bands, so its lanes, bands and Metal5 band
straps would be fed from the top region alone.

That section now states the assumption once, in a table (``VDD`` at 10 um,
``VSS`` at 25 um, both at a pitch of 150 um), and the top's feed points are
generated from it. ``make top-sources`` wrote the same 176 ``VDD`` and 184
``VSS`` points as before, byte for byte, so no source point changed and the
IR drop check was not run again.

Where the lanes are fed
-----------------------

The lane's sign-off configuration names no sources, so sign-off feeds the
lane over its block pins, the 15 ``VDD`` and 16 ``VSS`` TopMetal1 straps,
each over the full 1,000 um height. Its figure therefore covers the rails,
the via stacks and the Metal5 straps over the SRAMs, but not the drop along
TopMetal1 between two chip straps. With 9.5 mA per rail over 15 straps and
chip straps every 150 um, that part is about 0.02 mV (0.002%), small enough
to leave out.

At the top the lanes' straps belong to the lanes, so the chip straps feed
the top only where they cross its own wire: in the two bands at 10 and
1,060 um (``VDD``) and 25 and 1,075 um (``VSS``) over each lane, and every
150 um on the top region's straps. This is pessimistic for the lanes, since
the chip will also land on their straps every 150 um, but the lanes are not
where the top's drop arises. The worst cells are the top's own, in the north
band at the east end of the top region, between the region's last strap and
lane 2's first one::

  top  drop/VDD  0.56858 % (at most 1), 6.82 mV at clkbuf_leaf_211_cclk (2963.96, 1042.83)
  top  drop/VSS  0.55108 % (at most 1), 6.61 mV at antenna_595 (2958.96, 1047.06)
  lane drop/VDD  0.061083 % (at most 2), 0.733 mV at _18817_ (707.278, 404.793)
  lane drop/VSS  0.051333 % (at most 2), 0.616 mV at _13850_ (606.83, 514.327)

The top's voltage report puts each lane's supply node at 0.069 mV (``VDD``)
and 0.048 mV (``VSS``) of drop, so a lane cell sees about 0.061% + 0.006%,
and a cell of the top 0.57%. Both levels stay inside their shares of the
specification's 3% limit.

======================= ============ ============ ==================
figure                  lane         top          share
======================= ============ ============ ==================
``VDD`` drop            0.061%       0.57%        2.0% lane, 1.0% top
``VSS`` drop            0.051%       0.55%        2.0% lane, 1.0% top
feed points             block pins   176 / 184    (unchanged)
======================= ============ ============ ==================

The figures of runs lane_route_4 and top_route_3 stand. Not checked: the
drop with the chip's straps also landing on the lanes, because the top's
sources must lie on the top's own wires, and the estimate above for the lane
straps between chip straps, which no run measured.
