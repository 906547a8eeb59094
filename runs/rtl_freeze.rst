RTL freeze
==========

The RTL is frozen at commit 91080a0, the register copy fix of design review
R25, the last RTL change. ``runs/rtl_freeze.sha256``, written by
``make freeze-list``, holds the SHA-256 of every RTL source of that commit,
and ``make freeze-check``, part of the test command, fails when a source
differs from the list or a source is added or removed. Its case with one
changed source fails as it must (``make freeze-check-bad``).

From here an RTL change needs a reason from a report, a review row or a
failing test, named in its commit, and writes the list again in the same
commit.

State at the freeze
-------------------

Both levels are routed to GDS from this RTL (lane_route_4, top_route_3),
and the full sign-off runs of both passed every check but two items:

* the lane's mutant bar: 24 of 30 drawn mutants caught against 26. The
  first draw caught 19, and two extensions of the bench made for its
  survivors brought 20 and then 24 (function_1). The six that remain need
  a J1 trace over 48 frames, or change nothing that any port shows
  (lane_route_4). The item stays open in the sign-off's pending list with
  this figure and cause.
* the top's level check, which counts the lane as not signed off for that
  reason.

Outline
-------

The die of ``cid_top`` at the specification's utilization (52% for the
lane at global placement, 54% for the top region) is 5,385.12 um wide and
1,077.30 um tall, 5,801,390 um2 (5.801 mm2, 4.999 to 1), from the floorplan
of run top_route_3 and its sign-off figure die_area_um2.
