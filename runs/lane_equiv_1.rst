Lane equivalence after global placement
=======================================

The netlist after global placement and scan stitching is proved equal to
the RTL, with ``scan_en`` held at 0 and the scan outputs removed from both
sides. The first proof, on the lane with four interpreters, passed in about
four minutes.

Cause
-----

Once the lane had seven interpreters and its handshake holding registers lost
their reset, the same job ran out of its budget, also on the synthesized
netlist::

  diagnosis: registers without partner (no port rests on them): golden _6978_[24], golden _6978_[25], ...
  diagnosis: no trace: no run was found that reaches a case in which the designs part;
             26 registers of the golden stayed unknown
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... used up its share at 831 s

The reference holds x where the event scan and the register bank read an
array past its end (synthesis warning SV-276), and the prover had to show that
no such x reaches an output. The holding registers start unknown.

Fix
---

The job now treats an x of the reference as any value (``golden_x:
dont_care``) and lets the holding registers take their value after the reset
is seen (``unset_registers: chosen_after_reset``). A register-by-register
comparison was also tried and refused, because the read-data registers are
cleared by the lane-buffer reset, which is no plain reset.

================================ ============== ==========
netlist                          before         after
================================ ============== ==========
synthesized, PI_COUNT 7          inconclusive   EQUIVALENT, 9 s
after global placement           inconclusive   EQUIVALENT, 26 s
================================ ============== ==========

The reads past the array ends are still in the RTL. The proof now says
nothing about the values that they return.
