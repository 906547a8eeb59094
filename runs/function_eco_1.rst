Functional ECO of the lane, release 1.2
=======================================

The ECO applies the miss limit at OTU1 to the final routed lane of release
1.1 (specification at commit f290d64, section Release 1.2 ECO). Four plans were tried on the
same databases, each judged by the ECO stage's own checks and by sign-off's
``equiv``, ``rtl``, ``frozen``, ``electrical`` and ``slack`` checks
(``signoff run signoff/cid_lane_eco.toml --only logic,timing,layout``).

============================================= ======== ======== ============ ========== ====================
plan                                          added    removed  equivalence  setup (ns) failed on
============================================= ======== ======== ============ ========== ====================
1 cones of the new registers copied, any old  409      99       8 registers  not run    equiv
  net of equal values reused
2 values reused only where both netlists vary 471      225      proved       not run    fanout (timing ECO)
3 as 2, on buffer-tree leaves with room       495      225      proved       +0.139     LEF, then none
4 a new register in an old register's place   68       28       proved       +0.327     none
============================================= ======== ======== ============ ========== ====================

Cells are the functional stage's own, before the timing ECO, which added 6
hold buffers to plan 4. Setup is sign-off's worst at the slow corner; release
1.1 had +0.328 ns.

Plan 1: rare values
-------------------

Every net reached by a new register was copied, and every other new net
was matched to an old net whose values on random register values were equal.
Sign-off's equivalence check then failed::

    fail registers: 8 of 3178 registers' next states differ from the synthesised netlist:
    u_rx.u_hunt.offset[3], u_rx.u_hunt.state[0], u_rx.u_hunt.state[1], u_rx.u_hunt.verify_count[0],
    u_rx.u_hunt.word_index[0] and 3 more

A framing compare matches 32 bits, so random values almost never set it, and
every net behind it looked constant. Nets that differ only when a compare
matches, such as a drop with and without ``found``, shared their values.
The script's own simulation of the result agreed with the new netlist on all
8,192 patterns. From plan 2 on, values match only nets that take each value
at least once in 64 patterns and have no such rare net behind them, and from
plan 4 on every net that the copy reuses is proved equal by an SMT solver.

Plans 2 and 3: fanout and the pins
----------------------------------

Plan 2 hung new gates on the roots of buffered nets, which were full. The
timing ECO's before-report had 124 fanout violators, among them the reset
tree's root (``_12083_``, a ``mux2_2``) and two clock leaf buffers with 12
sinks. Its repair left 16, the clock leaves among them, and the stage then
refused its own result. Plan 3 takes an old net at the nearest member of
its buffer tree with room under the fanout limit, and gives a net or clock
leaf that is still full a buffer of its own. No fanout violator was left,
but the lane's LEF differed from release 1.1's on the antenna figures of
``csr_addr`` and ``csr_wdata``: copies read the input ports' nets directly,
and those nets were routed again. With input ports read only behind their
port buffers, the LEF equalled release 1.1's.

Plans 2 and 3: the copied hunt
------------------------------

Both copied the hunt's next-state logic behind the new miss limit, 90 gates,
and 330 more that synthesis had built in another structure than the routed
netlist holds. Setup fell from +0.328 to +0.139 ns, on a path of the copied
cone. The new netlist differs from the old one only in where the compare
reads the limit, so plan 4 tries each new register in the place of each
old register of its own cone that the changed inputs read, keeps the choice
that makes the simulated inputs equal, and proves each of them with the
solver. The miss limit took the place of the copy's ``miss_frames`` bits::

    substitution: u_rx.u_hunt.miss_limit[0]$_DFF_PP0_ takes the place of u_regs_copy.hunt_q[4]
    substitution: u_rx.u_hunt.miss_limit[1]$_DFF_PP0_ takes the place of u_regs_copy.hunt_q[5]
    substitution: u_rx.u_hunt.miss_limit[2]$_DFF_PP1_ takes the place of _00069_
    substitution: u_rx.u_hunt.miss_limit[3]$_DFF_PP0_ takes the place of u_regs_copy.hunt_q[7]

The solver proved all 26 hunt inputs and every reused net (71 proofs), and
left 8 inputs to copying, the read-back and copy-word bits 11:8 of HUNT.
Sign-off then gave setup +0.327 ns and hold +0.104 ns, and 21 of 21 checks of
the three groups passed. The hunt loop's slack is in
``runs/hunt_loop.txt``: +4.504 ns in release 1.1 and +4.497 ns in release
1.2, the worst path from ``rate`` to ``word_index`` in both.

Clock leaves
------------

Each of the copy's two gated HUNT registers had its 8 flops on one leaf
buffer, so its 4 new flops needed a buffer of their own. A second
``buf_8`` beside the first, on the clock gate's output, doubled the gate's
load and made all 12 flops 0.19 ns later (1.555 against 1.361 ns at the
slow corner in the lane). A ``buf_2`` there gave 1.546 ns. A ``buf_8``
below the full leaf, taking the 4 new flops and the nearest old one, leaves
the gate's load as it was: 5 flops arrive at 1.518 ns and 7 as before. In
flat timing at the top, ``rclk`` skew within each lane became 0.38 ns with
it and 0.42 ns with the sibling (release 1.1 0.23 ns, limit 0.5 ns). The
plan keeps the buffer below.

Not checked
-----------

A plan that needs a new clock gate or memory stops, because the script adds
only flops and gates. The substitution is tried only where a new register's
own cone holds the old register, which fits this change but not every
change.
