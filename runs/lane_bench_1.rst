Lane testbench of its own
=========================

The lane was verified through the top's testbench until now, with
``cid_tb`` standing as ``dut.u_lane0`` and a small lane bench of two reset
runs beside it as an extra bench. A release run counts the design's own
bench alone, and there the top's bench caught 25 of the lane's 30 drawn
mutants against a bar of 26 (run release_1). ``cid_lane_tb`` is now the
lane's only bench, and it drives the lane at its own ports.

The bench
---------

The client line model of the top's bench (``cid_tb_client``) drives
``sd_data`` and ``rclk`` from the clients of ``tests/cases/clients.hex``,
whose first frames the reference model checks by CRC, and checks every
delivered word on ``map_data`` and ``map_sof`` against the words it sent.
Around it the bench models the top as the lane sees it.

* The register bus issues single-cycle accesses in any cycle, and
  ``csr_rvalid`` is checked in every cycle against the reads issued one
  cycle before.
* The aligner advances a free lane while it is above CENTER and a member
  while it is above LOW_MARK, raises ``aln_member`` when the lane is in
  service, holds the group now and then for a modelled second member, and
  removes a member that is near full while the group is held.
* Every advance must deliver its head word two cycles later, with
  ``map_sof`` from ``aln_sof``, and the ``aln_`` flags are checked against
  each other.
* The event port is taken as the counter engine takes it, with ``evt_ready``
  stalled at random in some runs, and an offer must stay unchanged until it
  is taken.
* ``rate_gray`` must step by one Gray code in every ``rclk`` cycle or return
  to zero, and read zero in reset.
* ``map_type`` must show the type last confirmed in every cycle.

BIP counts are checked against the model's plans in ``tests/cases``
(``expect_types``, ``expect_stm16``), and the false lock against
``false_lock.hex``. No case file was added. The SDH runs other than STM-16
carry their client at the OTU1 word period, so that a frame takes fewer
core cycles. The lane does not measure word rates, so only the rate meter
of the top could tell.

=============== ============================================================== ========= ======
run             checks                                                         cycles    time
=============== ============================================================== ========= ======
``workload``    STM-16 with sixteen VC-4s as a group member: B3 on all seven   197,659   2.0 s
                interpreters, C2 mismatch, errored increments, decrements and
                new data flags, 2.488 Gb/s delivered
``stm16_types`` four VC-4-4c (B1, B3, ``concat`` 1), VC-4-16c (``concat`` 2),  246,861   2.4 s
                interpreters leaving start together, event stalls
``stm4_types``  STM-4 (B1), STM-4c (B3, AIS and AISC), STM-4c reprovisioned    135,364   1.5 s
                to four VC-4s
``otu``         step from STM-16 to OTU1, SM and PM BIP-8, single misses,      208,694   2.4 s
                justifications, group forming, leaving near full, joiner
                overflow, enable 0 and 1, loss of frame, the 32 compare
                offsets
``stm1_j1``     STM-1 at offset 16, confirmation after three B1 checks, J1     155,285   1.6 s
                trace filter, sixteen holds of the confirmed lane
``pointer``     STM-4 increments, decrements, NDF, AIS and loss of pointer,    93,286    1.0 s
                then loss of frame with DISCARD
``false_lock``  false pattern locked, rejected once, true lock; NDF beyond     353,574   3.7 s
                782, AIS on all interpreters left by NDF
``resets``      every release edge of both resets, register bank, each reset   127,982   1.6 s
                alone in OTU1 traffic with an access in the first cycle after
``scan_resets`` the same with ``scan_mode`` 1                                  127,810   1.8 s
=============== ============================================================== ========= ======

The times are the sign-off bench check's, 17.9 s for all runs against the
guidance of 40 s. The power run is ``workload``, and its figures
``busy_start_ns`` and ``busy_end_ns`` bound the window of the ``[power]``
table, from the lane's entry into service to the end of its traffic.

Results
-------

Every figure below comes from
``signoff run signoff/cid_lane.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/lb_N``
on the RTL of release 1.0, which the draw keeps unchanged (mutant numbers
and changes equal those of run release_1).

==================== =================== ============ ============ ============
figure               release_1 (top's    lb_1         lb_2         lb_3
                     bench, at release)
==================== =================== ============ ============ ============
lines                96.8%               97.2%        97.2%        97.2%
branches             94.5%               95.6%        95.6%        95.6%
mutants, all         25 of 30            25 of 30     26 of 30     26 of 30
mutants, control     18 of 20            18 of 20     18 of 20     20 of 20
bench runs           62.5 s              14.2 s       14.4 s       17.9 s
==================== =================== ============ ============ ============

The first run left mutant 19, the confirmation hold stuck at 0::

  survivor 19 (all): rtl/cid_rx.sv:122: u_rx.u_confirm.hold stuck at 0

Confirmation then clears one ``rclk`` edge after a hold has moved the hunt
to ``start_rate`` (Design review, R24). Only a status snapshot taken in that
cycle shows it, about one hold in six. ``map_type`` is now checked in every
cycle, and ``stm1_j1`` holds its confirmed lane sixteen times with STM-4 as
the start rate, so the run fails at the first or second hold::

  BENCH FAIL stm1_j1 at 565215.303 ns, core cycle 65930: map_type 1, the type last confirmed is 0

The second run left control mutants 93 (interpreter 1 takes an enabled NDF
with a value beyond 782 as a new data flag) and 103 (interpreter 5 loads
the pointer in AIS on every frame but a new data flag). ``false_lock`` now
sends such an NDF to AU-4 #2 and expects no NDF count, and puts all seven
interpreters in AIS, leaves it by a new data flag, and expects no B3 error
after it::

  BENCH FAIL false_lock at 1905959.633 ns, core cycle 222321: event 24 counted 1 times, expected 0
  BENCH FAIL false_lock at 3031184.029 ns, core cycle 353574: event 41 counted 17 times, expected 7

Four mutants survive, each without an effect at the lane's ports:

* 1 opens the copy gate of CTRL while the bus already holds CTRL's value,
  and every copy transfers the whole bank, so the value at commit is the
  same (run record lane_route_4).
* 9 sets the OTU start flag again where it is already set.
* 22 leaves the older input word unreset. After every ``rclk`` reset the
  hunt is held until the register copy has arrived, so the word is never
  read (run record function_2).
* 30 keeps the second frame-start entry empty, which no frame of this
  design fills (Design review, R26).

The gate simulation of the final bench, on the synthesized and final
netlists of release 1.0, passed all 18 runs (``--only gatesim -j 6 --out
build/signoff/lb_gates_2``, 334 s). The bench of lb_2 had passed the same
check (lb_gates_1).

Not checked
-----------

UNDERFLOW is never counted, since no aligner rule reads a free lane empty.
The bench never holds a member past near-full, as the top never does, so a
member's disabled overflow restart is not exercised. The bench
reads FILL but does not compare it with the flags in every cycle. The rate
meter, the counter engine, the decoder and the aligner's joins stay with
the top's testbench, which is unchanged.

On the layout of release 1.0
----------------------------

A release run on the routed lane of release 1.0 (commit bb766ca's build,
with this bench) failed only on power, the voltage drop that follows from
it and the run table. The workload carried its STM-16 client at its own
word period of 12.86 ns, and the power check takes activity only at the
sign-off period of ``rclk`` (12.003 ns). The workload now carries the
client at the OTU1 word period, as the other runs do, and the lane cannot
tell the difference.

A full sign-off run of the lane on that layout with ``--record``
(``signoff run signoff/cid_lane.toml -j 12 --record --out
build/signoff/lane_rec_2``, 18 min) then gave SIGNOFF PASS with 29 checks,
and wrote the new figures into ``runs/signoff.csv``:

======================= =========================== ======================
figure                  release_1 (top's bench)     lane_rec_2 (own bench)
======================= =========================== ======================
coverage, lines         96.8%                       97.2%
coverage, branches      94.7%                       95.6%
mutants, all            26 of 30 (25 at a release)  26 of 30
mutants, control        18 of 20                    20 of 20
power, workload         11.44 mW                    15.27 mW
IR drop                 0.061%                      0.065%
setup / hold            +0.346 / +0.101 ns          +0.346 / +0.101 ns
bench throughput        10.665 Gb/s (four lanes)    2.666 Gb/s (one lane)
======================= =========================== ======================

The power rose because the workload now keeps all seven interpreters busy
on one STM-16 at the fastest line clock, a heavier load than the top's
workload gave lane 0.
