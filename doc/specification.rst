Celosia-CID specification
=========================

Celosia-CID is the client side of a four-port muxponder. It takes one 32-bit
word per recovered-clock cycle from each of four SerDes lanes, identifies the
client on each (STM-1, STM-4, STM-16 or OTU1), and delivers frame-aligned
client words to the ODU2 mapper on one 116.64 MHz core clock. Four identical
hardened lane partitions (``cid_lane``, instances ``u_lane0`` to ``u_lane3``)
find, confirm and buffer the clients. The top (``cid_top``) aligns the four
read sides to one core frame pulse, meters each lane's rate, keeps the
performance counters and decodes configuration packets.

What is seen at the ports and registers is given in the interface
specification, and the block is built on IHP SG13G2.

Units and data flow
-------------------

Data flows from the SerDes on the south edge, through each lane's write side
(recovered clock) and elastic buffer, to its read side (core clock) and out
to the mapper on the north edge. The top only decides, for every lane in
every core cycle, whether the lane delivers its head word.

========================= ======== ===============================================================
unit                      clock    function
========================= ======== ===============================================================
input register, window    rclk     ``sd_data`` registered with no logic ahead, kept with the previous word
framers                   rclk     pattern compares at all 32 bit offsets of the 64-bit window
hunt, verify and lock     rclk     offset select, frame word counter, rate stepping
aligner (barrel shifter)  rclk     frame-aligned line words
descramblers and BIP-8    rclk     SDH or OTN descrambling, B1 or OTU SM BIP-8, type confirmation
pointer interpreters      rclk     ``PI_COUNT`` AU-4 interpreters, or OPU1 justification at OTU1
buffer write side         rclk     service, write pointer, frame-start hand-off, ``rate_gray``
elastic buffer            both     1,024 x 32 bits in two 512 x 32 two-port SRAMs
buffer read side          cclk     read pointer, frame-start store, next-cycle ``aln_`` flags, map outputs
register bank             cclk     lane registers, copied into rclk
event accumulators        both     per-event counts offered to the top
aligner                   cclk     advance or hold for every lane, group membership, ``map_fp``
rate meters               cclk     rclk cycles per gate, rate check
counter engine            cclk     256 64-bit counters in a 256 x 64 single-port SRAM
configuration decoder     cclk     packets on the ``cfg_`` link, register bus to the lanes
========================= ======== ===============================================================

Throughput follows from the clocks. A lane writes at most one word per
``rclk`` cycle (83.31 MHz at OTU1) and reads at most one per core cycle
(116.64 MHz), so every read side can always drain its write side. Four OTU1
clients give 4 x 83.31 MHz x 32 bits = 10.66 Gb/s. The testbench's
workload run, four OTU1 lanes in one group, measured 10.665 Gb/s over four
frames between ``map_fp`` pulses. The number of pointer interpreters changes
area only.

The word rates of the clients are exact fractions of the core clock, which
the rate meter and the testbench rely on.

====== =============== ======================== =====================
client word rate       words per core cycle     words per 168 cycles
====== =============== ======================== =====================
STM-1  4.86 MHz        1/24                     7
STM-4  19.44 MHz       1/6                      28
STM-16 77.76 MHz       2/3                      112
OTU1   83.314 MHz      5/7 (255/238 of STM-16)  120
====== =============== ======================== =====================

Lane partition
--------------

Framers and hunt
~~~~~~~~~~~~~~~~

The window is the previous word followed by the current one, bit 63 first on
the line. A compare at offset o matches when the 32 bits starting o bits into
the older word equal the framing pattern ``F6F62828`` (the last two A1 and
first two A2 bytes, or OA1 and OA2 at OTU1). All 32 compares run in every
cycle.

In hunt, the lowest-numbered matching offset is taken and the controller
moves to verify. Verify and lock check exactly one position per frame, the
one that the frame length predicts. At STM-4, STM-16 and OTU1 that is the
same offset one frame later (2,430, 9,720 and 4,080 words). An STM-1 frame is
607.5 words, so its pattern returns 16 bits further on. The lane treats
STM-1 as a double frame of 1,215 words. The next pattern starts 19,440 bits
later, so after a match at offset o in the window whose older word is word w
the next check is at offset o+16 (modulo 32) in the window of word w+607 when
o < 16, or of word w+608 otherwise. The check after that is at offset o in
the window of word w+1,215. Every STM-1 frame, even or odd, counts as one frame for the frame
counts below.

==================== ============================================================
event                result
==================== ============================================================
verified check       count towards ``lock_frames`` (0 acts as 1), then lock
missed check, verify return to hunt
missed checks, lock  the rate's miss limit of consecutive misses (0 acts as 1) returns to hunt, LOF counted
reject               the ``reject_frames``-th check after lock with the type not confirmed returns to hunt, REJECT counted (0 disables)
dwell expiry         ``sd_rate`` steps STM-1, STM-4, STM-16, OTU1, STM-1 with ``auto_step`` 1, RATE_STEP counted
``enable`` low       hunt, ``sd_rate`` follows ``start_rate``, confirmation clears on the same edge
copy not ready       as ``enable`` low, until the register copy has arrived after an ``rclk`` reset
==================== ============================================================

A check that reaches the miss limit and is also the ``reject_frames``-th
check without confirmation ends lock as a loss of frame, and counts LOF
alone.

After any drop at a check (verify miss, loss of frame, reject) the same
window is searched again at the offsets after the dropped one, so the hunt
resumes at the bit following the rejected pattern. A false pattern that
precedes the true one in every frame is therefore locked once, rejected, and
passed over.

The dwell counter runs while the type is not confirmed. It restarts after a
rate step and is held while the type is confirmed or the lane is held in
hunt. It keeps running through verify and an unconfirmed lock, so a lane
that never confirms leaves its rate after exactly ``dwell`` cycles whatever
it locks on. This is the exit from a lock on a false framing pattern at the
wrong rate. At the right rate the reject is the exit, and the dwell must be
long enough to hold a false lock, its reject, a new lock on the true pattern
and the confirmation. That is about 1 + ``lock_frames`` +
``reject_frames`` + ``lock_frames`` + 10 frames, 47 with the reset values.
STM-16 gives the fewest frames per dwell. The reset dwell of 1,048,575
cycles lasts 107.9 STM-16 frames, so a false lock and the true lock both fit
with room for errored frames. It lasts 216 ms at STM-1, 54 ms at STM-4,
13.5 ms at STM-16 and 12.6 ms at OTU1, and a full round of the four rates
takes 296 ms. A lock lost after confirmation starts a full dwell again at
the same rate.

LOF is counted only for the loss of lock after the miss limit's missed
checks. A reject counts REJECT alone, and a lock left because of a rate
step, ``enable`` low or a missing register copy counts nothing.

Miss limit by rate
~~~~~~~~~~~~~~~~~~

OTN equipment declares out-of-frame after five consecutive OTU frames with
an errored FAS (ITU-T G.798, OTUk frame alignment process), while SDH
equipment commonly uses four. The hunt steps the rate by itself, so one field
cannot serve both. The miss limit is ``otu_miss_frames`` (HUNT[11:8], reset
5) while ``sd_rate`` is OTU1, and ``miss_frames`` (HUNT[7:4], reset 4) at
STM-1, STM-4 and STM-16. In both, 0 acts as 1.

The limit is a register, loaded in every ``rclk`` cycle from ``sd_rate`` and
the two fields in use. It stands ahead of the search loop, so the loop's
compare reads a register as before, and the choice adds nothing to the loop.
It lags its inputs by one cycle. The cases where settings and misses meet are
these:

==================================== ===================================================================
case                                 result
==================================== ===================================================================
HUNT written in lock                 the misses already counted are kept; from the second ``rclk``
                                     cycle after the copy commits HUNT, each missed check is compared
                                     with the new limit, so lock ends at the first missed check that
                                     brings the count to the new limit, and a check in the cycle between
                                     uses the old one; a hit still clears the count
HUNT written in lock, other field    nothing changes for this lock (``miss_frames`` at OTU1,
                                     ``otu_miss_frames`` at STM-N)
limit lowered below the count        lock ends at the next missed check, not at the write
rate step with misses pending        hunt at the new rate, no LOF; the pending misses are dropped,
                                     because the count restarts at 0 at the next lock, and the limit has
                                     followed the new rate long before that lock (a lock needs at least
                                     one frame of verify)
``enable`` low with misses pending   as a rate step
``rclk`` reset with misses pending   count, lock and limit are cleared, no LOF; the limit is 4 until the
                                     register copy has arrived, during which the lane is held in hunt
``cclk`` reset in lock               the lock and its count go on; the whole bank, HUNT = 0x542, is
                                     copied again, and the limits then return to 4 and 5
==================================== ===================================================================

The hunt, verify and lock update, from the compares through the priority
select to the offset select register and the frame word counter, closes in
one ``rclk`` cycle, because a lock must act on the next word.

Frame start
~~~~~~~~~~~

The framing pattern lies 3N-2 bytes after the frame start, so the offset
select and the frame word counter are corrected by rate. The offset select s
is the bit position of the frame's first bit in its word, and the aligner
delivers ``window[63-s -: 32]``, so every STM-4, STM-16 and OTU1 frame, and
the even STM-1 frame, starts on bit 31 of an aligned word.

====== ================================ ==================== ====================
client pattern after the frame start    in bits              s from the match o
====== ================================ ==================== ====================
STM-1  1 byte                           8                    o - 8 (mod 32)
STM-4  10 bytes                         80 (2 words + 16)    o + 16 (mod 32)
STM-16 46 bytes                         368 (11 words + 16)  o + 16 (mod 32)
OTU1   1 byte                           8                    o - 8 (mod 32)
====== ================================ ==================== ====================

At STM-1 only the even frame of each double frame starts on a word boundary.
The even frame is the one whose framing pattern the hunt matched. That
start marks the frame for the buffer, ``map_sof`` and alignment, so
``map_sof`` comes every 1,215 words. The odd frame starts at bit 16 of word
607. The descrambler and B1 follow it there.

Descrambling and type confirmation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

STM-N clients are descrambled with the frame-synchronous scrambler
x^7+x^6+1 and checked with B1. OTU1 is descrambled with x^16+x^12+x^3+x+1
and checked with the OTU SM BIP-8. The OTN scrambler restarts at the MFAS
byte, and its sequence from the all-ones state begins FF FF 4E 91 05 D2 13
1F. The buffer stores the line words as received, and only the pointer
interpreters see the descrambled words.

A check counts only when the frame it covers was received whole in lock. The
first B1 check falls in the second frame that starts after lock, the first
SM BIP-8 check in the third. A check with at most ``err_threshold`` bit
errors is good and any other restarts the count. ``confirm_frames``
consecutive good checks (0 acts as 1) confirm the type. Errored frames after
confirmation are counted but do not clear it. The bit errors of every check
in lock are counted, before confirmation too. Confirmation clears when the
lane leaves lock. With the reset values the type is confirmed about 9 frames
after lock at STM-N and 10 at OTU1.

Pointer interpreters
~~~~~~~~~~~~~~~~~~~~

Interpreter k follows AU-4 number k+1 of the client, the AU-4 whose bytes
come k-th in each group of N columns in transmission order. ``PI_COUNT`` in
the package is 7 (2 to 8 allowed, no override). That count brings the placed
lane nearest 15,000 instances. The lane was placed with four, six, seven and
eight interpreters (runs lane_place_1, lane_place_pi6, lane_place_pi7 and
lane_place_pi8) and gave 11,658, 13,975, 15,177 and 16,401 instances, about
1,190 per interpreter. Interpreter k
exists at STM-1 for k = 0, at STM-4 for k < 4 and at STM-16 for every k.
Interpreters with no AU-4 at the current rate report state 7 (off), and
their pointer and monitor are clock gated. At OTU1 interpreter 0 runs the
OPU1 justification control and the ODU1 PM BIP-8 instead, and the others are
off.

Interpretation starts at the first frame start after lock. It returns to the
start state whenever the lane leaves lock or the rate changes.

Each interpreter decides once per frame from H1 and H2. The pointer is AIS
(H1 and H2 all ones), a concatenation indication (NDF enabled, value all
ones), a normal pointer (NDF disabled, value 0 to 782), a new data flag (NDF
enabled, value 0 to 782) or invalid. The NDF bits count as enabled or
disabled with at most one bit in error. In NORM, a normal pointer with 3 or
more I bits and at most 2 D bits inverted against the current one is an
increment, and the reverse a decrement. They are recognized from the NDF
and the I and D bits alone, also where the inverted value exceeds 782
(current value 341 or 682). "3 new" means three consecutive normal pointers
with one value that differs from the current one. Outside NORM every normal
pointer counts as new. No minimum spacing between justifications is
enforced.

============ ========================================================================
state        transitions (anything else keeps the state)
============ ========================================================================
start        3 new: NORM, 3 AIS: AIS, 3 concatenation: CONC, 8 frames: LOP
LOP          3 new: NORM, 3 AIS: AIS, 3 concatenation: CONC
NORM         8 NDF in a row: LOP, increment or decrement, NDF: new pointer accepted,
             3 new: accepted, 3 AIS: AIS, 3 concatenation: CONC, 8 invalid: LOP
AIS          NDF or 3 new: NORM, 3 concatenation: CONC, 8 invalid: LOP
CONC         3 new: NORM, 3 AIS: AISC, 8 invalid: LOPC
AISC         3 new: NORM, 3 concatenation: CONC, 8 invalid: LOPC
LOPC         3 new: NORM, 3 concatenation: CONC, 3 AIS: AISC
============ ========================================================================

A frame counts as invalid in NORM when it is new, invalid or a
concatenation indication, in AIS and AISC when it is anything but AIS, and in
CONC when it is new, a new data flag or invalid. Every count restarts on a
change of state. Where several rows apply in one frame, the earlier one wins.
A new data flag never takes an interpreter out of CONC, AISC or LOPC, because
one bit error in a concatenation indication can make a valid value.

Every entry into LOP, AIS, LOPC or AISC is counted as PATH_ALARM. Pointer
events are counted and never flush the buffer, because the buffer holds whole
line frames whose rate does not depend on any pointer.

Each interpreter's pointer state machine stays clocked in every state while
its AU-4 exists, CONC, AISC and LOPC included. A gated state machine could
never see the pointer that takes it out of CONC. Only its path overhead
monitor (B3, C2 and J1) is gated. The monitor runs only while its
interpreter is in NORM, and for interpreters 1 and up only while the client
is not concatenated. It is cleared on each start, so ``c2_mismatch``,
``j1_unstable`` and B3 counts are 0 outside NORM.

B3 is counted as bit errors against the previous VC-4. The B3 carried by
the first VC-4 after the monitor starts, and by the first VC-4 after a new
pointer, is not checked. The frames of an AU-AIS before AIS is declared
are still in NORM, so the running monitor checks them and counts their B3
errors. C2 is compared with ``c2_expect`` once accepted (five equal values in a row).

The J1 filter takes the J1 byte of every VC-4 that starts while the monitor
runs, beginning with the first VC-4 after the pointer that enters NORM.
``j1_unstable`` is set from the start of the monitor until 48 J1 bytes have
been taken and each of the last 32 equals the byte taken 16 before it, that
is until one 16-byte trace has arrived three times in a row. It is set again
by any byte that differs from the byte 16 before it, and clears once 32
bytes in a row have each equalled the byte 16 before them. A single changed
byte in a repeated trace therefore sets it from that byte until the 48th
byte after it, because the byte 16 later differs from the changed one too.

A concatenated client is recognized from the interpreters' states.
Interpreter 0 then monitors the whole VC-4-Xc that starts at AU-4 #1
(9 x 261X bytes for B3, with C2 and J1 of that AU-4). At STM-4 that is every
column. At STM-16 the four AUG-4s are interleaved byte by byte, so AU-4s #1
to #4 belong to four different AUG-4s. A VC-4-16c occupies every column,
while VC-4-4c number a (0 to 3) occupies the AU-4s at positions a, a+4, a+8
and a+12. With four VC-4-4c, interpreters 1 to 3 therefore follow the heads
of the other three, and their monitors stay off.

======== ================================================================ ===========
client   condition                                                        ``concat``
======== ================================================================ ===========
STM-4    interpreter 1 in CONC, AISC or LOPC                              1 (-4c)
STM-16   interpreter 1 in CONC, AISC or LOPC                              2 (-16c)
STM-16   interpreter 1 in no concatenation state, AU-4 #5 decided concat  1 (-4c)
any      otherwise                                                        0
======== ================================================================ ===========

At STM-16 four VC-4-4c show four heads in NORM on interpreters 0 to 3,
exactly as sixteen VC-4s do, so the pointer of AU-4 #5, the first
concatenated member of VC-4-4c number 0, decides between them. With
``PI_COUNT`` 7, interpreter 4 follows AU-4 #5 itself. Its NORM state
decides "normal" and CONC, AISC or LOPC decide "concatenated", while start,
AIS and LOP keep the last decision. The decision is cleared whenever
interpretation restarts or the rate is not STM-16. (For ``PI_COUNT`` below
5 the package builds a small decoder of AU-4 #5 instead, which decides on
three consecutive indications of either kind.) With four VC-4-4c,
interpreters 4 to 6 are members in CONC, and with sixteen VC-4s they are
heads in NORM with their own monitors.

Interpreter 0 monitors VC-4-4c number 0 on byte 0 of every word at STM-16.
A change of X restarts its monitor. Interpreter 1 reaches NORM a word before
AU-4 #5 is decided on a clean signal, so the monitors of interpreters 1 to 3
run for a few cycles and are cleared before any B3 comparison. If AU-4 #5
is errored or in LOP from the start, those monitors run on the heads of
VC-4-4c 1 to 3 until the decision arrives and can count B3 errors.

Interpreter 0 is settled as soon as it leaves its start state, 3 frames
after interpretation starts for a clean signal and at most 8. At OTU1 it
reports start until its first justification decision and NORM after it.
That decision is a majority per bit over the three JC bytes of a frame. JC
11 is a positive and 01 a negative justification. The PM BIP-8 of the first
two frames is not checked.

Buffer write and service
~~~~~~~~~~~~~~~~~~~~~~~~

A lane is in service while it is locked, its type is confirmed, interpreter 0
has settled in any state, the register copy is complete and the buffer is
not restarting. Once in service, the write side starts at a frame start and
then writes every aligned word, one per ``rclk`` cycle, with no stall. It
leaves service on loss of frame, a reject, a rate step, ``enable`` low or a
reset, and on an overflow of a lane that is not a group member. Each exit
restarts the buffer.

The SRAM write port is registered. Enable, address and data are loaded on
the ``rclk`` edge at which the write pointer counts the word and reach the
macro one edge later, the same edge at which the Gray write pointer counts
it, so a word is stored at least three core edges before the read side can
read it. The enable is also gated by a flop on the falling edge of ``rclk``
that samples the synchronized write-side reset (see Reset of one domain).

The write side passes each frame start's write address to the read side by
a four-phase handshake. The request rises with the frame start's write and
stays high until the read side's acknowledgement is seen, and the address is
held stable meanwhile. The read side pushes an entry only on a rising
request while it runs and sees the write side live, so a reset, which can
only lower the request, never pushes one. Because the Gray pointer trails
the binary pointer by one cycle, the address always arrives before its word
counts as stored. One hand-off takes about 7 ``rclk`` and 6 core cycles,
far less than the 607 words between frame starts. The read side keeps two
entries, each cleared when the head passes it, so an entry never fires
again a buffer length later.

Read side and centering
~~~~~~~~~~~~~~~~~~~~~~~

The read side sees the fill as the write pointer it has synchronized minus
its own read pointer. After a restart it starts only once the fill has
reached CENTER (512 words, register ``center``), which centers the buffer.
From then on ``aln_valid`` is high whenever at least one word is stored. A
free lane advances only while above CENTER, so its latency stays at CENTER
words. CENTER below 16 is stored as 16.

Every ``aln_`` flag is registered and describes the head word in the current
cycle. Each flag is computed twice for the next cycle, once for a hold and
once for an advance, and ``aln_advance`` chooses between the two in the last
gate before the register. The read address takes ``aln_advance`` in the same
cycle through one multiplexer. The delivered word reaches ``map_data`` two
cycles after the advance, with ``map_sof`` from the same head flag.

The buffer is centered again only when the lane re-enters service, or when a
lane outside the group would overflow or run empty. A free lane has run
empty when, after the start, its fill is 0 or its head word is not stored
(``aln_valid`` low). The second case matters at STM-16 and OTU1, where a
word often arrives in the cycle after the last one was delivered. Words stored and not
delivered when the buffer restarts are discarded and counted (DISCARD).

Register bank and its copy
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane registers are held in the core domain, so a register write takes
effect at once and never waits for ``rclk``. Each register written is marked
and sent into the ``rclk`` domain by a handshake, one register per
transfer, lowest address first. A register in transfer is held stable, and a
write during its transfer marks it again, so the copy always ends with the
last value written.

The ``rclk`` side collects the transfers and applies all six registers at
once, one ``rclk`` cycle after a transfer that carries the done flag (the
commit). The register values in use therefore change exactly once per
complete copy, and never in part. The hunt loads its miss limit from
``sd_rate`` and HUNT one ``rclk`` cycle after the commit (section Miss limit
by rate), so the limit is the last value to follow a new bank. The
acknowledgement of every transfer waits one ``rclk`` cycle in
``cfg_ack_wait_q`` and leaves one cycle after the commit edge, at the edge
at which the hunt takes the new limit. ``STATUS.copy_done`` therefore rises
no earlier than the edge at which every value of the new bank is in use,
the miss limit included, and a check made after ``copy_done`` reads 1 uses
the new limit.

The wait is safe for the handshake. The ``rclk`` side captures a transfer
from the held register two cycles after the request arrives, as before, and
only the acknowledgement leaves later, so the core side holds the register
one ``rclk`` cycle longer than the capture needs. The next transfer starts
only once the acknowledgement has crossed, so every transfer takes one
``rclk`` cycle more, the commit included, and a copy of the six registers
about six. ``cfg_ack_q`` stays the register that launches the crossing, so
the crossing's constraints and checks are those of release 2.0. Release 2.0
acknowledged at the commit edge itself, which let ``copy_done`` read 1 up to
one ``rclk`` cycle before the miss limit followed (design review R29).

A CTRL write with ``enable`` 0 sets a flag that travels with the next CTRL
transfer, even when a later write has set ``enable`` again before the copy.
A commit that carries the flag, or the first commit after an ``rclk`` reset,
holds the hunt for one ``rclk`` cycle, so the hunt always restarts at
``start_rate``.

After an ``rclk`` reset the copy is lost, the whole bank is sent again, and
the lane stays in hunt until it has been applied. After a ``cclk`` reset the
bank returns to its reset values and is sent again, while the ``rclk`` side
keeps its old settings until the whole default bank has arrived. A lane
locked before a core reset stays locked through it. In the lane testbench
at OTU1 clocks (the ``copy_miss`` run of release 2.1's bench, which reads
STATUS in every core cycle), ``copy_done`` rises 79 core cycles after the
release of ``cclk_rst_n``, 84 to 85 after the release of ``rclk_rst_n``
and 87 after power-on. The same run on release 2.0's RTL gave 68 to 69, 75
to 77 and 78, so the later acknowledgement adds 8 to 11 core cycles, about
the six ``rclk`` cycles of a copy of six registers. An earlier bench had
given 66 to 68, 76 to 78 and 70 for release 2.0. At STM-1 clocks a single
HUNT write reached ``copy_done`` after about 2,478 ns in release 2.1
against 2,066 ns in release 2.0, two ``rclk`` cycles more where one was
expected. That difference has not been traced.

Status bits that come from ``rclk`` are sampled into the core domain by a
handshake, about every 6 ``rclk`` cycles, and are sent only while the write
side is live. After ``rclk_rst_n`` asserts, STATUS shows the last whole
snapshot until the core side sees the reset, and 0 from then on.
``map_type`` loads only from a whole snapshot with ``confirmed`` set.

Events and the rate count
~~~~~~~~~~~~~~~~~~~~~~~~~

Events are accumulated per event id and offered to the top as a count on the
``evt_`` port. A scan visits the 51 ids of a lane with seven interpreters
in turn, 44 of them with an accumulator, and moves one whole count at a time
through a held transfer register. A transfer takes at most 4 ``rclk``
cycles plus 20 core cycles, which is 19 ``rclk`` cycles at OTU1 and 5 at
STM-1, so a sweep lasts at most 51 + 44 x 19 = 887 ``rclk`` cycles at OTU1
and 271 at STM-1. Either is shorter than a frame at its rate, so a sweep
sees at most one BIP or pointer event per id, and the accumulators (4 bits
for bit error counts, 10 bits for RATE_STEP, 2 bits for the rest) never
wrap while the top keeps taking counts.

Counts waiting in the ``rclk`` accumulators are lost if ``rclk_rst_n``
asserts. A count already in the transfer register is delivered whole if the
core side takes it before it sees the reset, and dropped otherwise. It is
never delivered twice or with a mixed id and count. While the core side is
in reset, and for 2 to 3 ``rclk`` cycles after its release, the
accumulators are held empty, so the counters after a core reset hold only
later events. A reset is not a loss of frame.

``rate_gray`` is a 16-bit Gray count of ``rclk`` cycles. It restarts from
zero at each buffer restart.

Top
---

Aligner
~~~~~~~

The aligner decides, in every core cycle, whether each lane delivers its head
word. It works from the lanes' registered flags and its own registered state
only. Each lane is free, joining or an aligned group member. ``GROUP.members``
selects the lanes that should form the alignment group. The group is meant
for lanes of one type whose clients are frequency-locked to each other.

Free lanes advance whenever ``aln_valid`` and ``aln_above_center`` are high.
Their latency stays at CENTER words.

Group members are read in lock-step. All of them advance in a cycle when
every member has ``aln_valid`` and ``aln_above_low`` high, and none advances
otherwise. The lowest member therefore sits just above LOW_MARK and sets the
group's pace, while the others hold more words by their skew against it. The
top counts, for each lane, the words delivered since its last frame start
(``PHASEn``). All members have the same phase.

``map_fp`` is high in the cycle in which the members' frame-start words are
on ``map_data`` with ``map_sof``, that is two cycles after the group's
advance with ``aln_sof`` on the members. It stays low while the group is
empty.

Joining
~~~~~~~

A lane joins when it is selected in ``GROUP``, with ``aln_valid`` high, of
the group's type, and free of a group alarm. Lanes join one at a time, the
lowest number first. When the group is empty, the first such lane forms it at once
and sets the group's type.

The join takes these steps:

1. Drain. The joining lane is advanced while above LOW_MARK until it falls to
   LOW_MARK. Its words are delivered as usual.

2. Measure. The top reads ``FILL`` and ``BUFFER`` of every lane over the
   register bus, in cycles that the configuration decoder leaves free. From
   them it knows each lane's free room, 1,024 - END_MARGIN - fill.

3. Decide. The distance d is the number of words by which the joining
   lane's head trails the group's head in frame phase, modulo the frame
   length L. The group can hold while the joiner advances d words, or the
   joiner can hold while the group advances L - d words. The holding side
   gains exactly the distance in fill, because the advancing side sits at
   LOW_MARK and moves only as words arrive. A direction fits when every
   holding lane's room is at least the distance plus a guard of 27 words. The
   shorter direction is taken if it fits, else the longer one if it fits.
   When neither fits, the join is refused (JOIN_REFUSED, ``ALARM.refused``)
   and the lane stays free.

4. Catch up. The side ahead in phase holds while the other advances, until
   the phases agree. The lane is then a member.

A distance of zero makes the lane a member at once. Neither side advances
in that cycle, nor in the last cycle of a hold, so the distance from which
membership is granted cannot change as it is granted. A joining lane whose
``aln_valid`` falls or that leaves ``GROUP`` returns to free. One that
reaches near-full while joining returns to free with the alarm of a member leaving near full.

The skew span that the group absorbs follows from these rules. The flags
lag the fill by one cycle, so a holding side's fill reads LOW_MARK to
LOW_MARK + 2 when its room is measured, and the largest distance that a join
accepts is at least 1,024 - END_MARGIN - (LOW_MARK + 2) - GUARD words. With
the reset values (END_MARGIN 32, LOW_MARK 64) and a guard of 27 words that is
1,024 - 32 - 66 - 27 = 899 words, or 901 when the holding side reads exactly
LOW_MARK, above the 800 words required. In time that is 10.8 us at OTU1
and 185 us at STM-1. The guard is 27 words rather than a few, so that a
slow member is found before a member held above it fills (see Leaving). The drain matters too. A joiner left at CENTER would
gain the distance on top of 512 words and reach near-full at a distance of
480 words.

Leaving
~~~~~~~

================================ ===================================================================
cause                            result
================================ ===================================================================
lane out of service or restarted leaves at once, no alarm, rejoins by the normal join when back
lane removed from ``GROUP``      leaves at once, no alarm
member near full, rate differs   the member whose rate differs is removed (RATE_REMOVED, ``ALARM.removed``)
member near full, group held     the near-full member leaves (GROUP_LEAVE, ``ALARM.leave``)
================================ ===================================================================

A near-full member matters only while the group is held back, by another
member at LOW_MARK or by a join. While the group advances in every cycle no
fill can grow. A member that leaves does not disturb the others, whose next
advance decision simply no longer includes it. A lane whose ``ALARM.leave``,
``.refused`` or ``.removed`` bit is set does not join again until software
clears the bit. A member's own overflow restart is disabled
(``aln_member``), because the top removes it before it fills.

The empty end is never a reason to leave, and the aligner does not use
``aln_near_empty``. A member is read only while every member is above
LOW_MARK, so no member can run empty by reading. The lowest member sits at
LOW_MARK or one word above it, which is why LOW_MARK must exceed
END_MARGIN. It resets to 64 against an END_MARGIN of 32.

The member whose rate differs is found from running counts. Each rate meter
adds the synchronized steps of its lane's ``rate_gray`` into a 32-bit count,
which is cleared one cycle after every change of the aligned set and
compared modulo 2^32. A lane writes one word per ``rclk`` cycle and members
are read in lock-step, so two members' counts differ by the change in their
fill difference, within 2 counts of synchronization. The aligner compares
one pair of members every 3 cycles, all six pairs every 18 cycles. Two
members agree when their counts differ by at most 16, a fixed limit that
does not depend on ``RATE_TOL``. With three or more members, a member that
agrees with no other member while every pair of the others agrees is the
one whose rate differs. With two members it is the member whose own rate
meter flagged a mismatch in its last gate while the other's did not. One
member alone never differs.

The removal is made in the cycle in which a member is near full while
another member sits at LOW_MARK. If a member differs at that moment, it is
removed instead of the near-full one, and no other member leaves in that
cycle. Otherwise the near-full member leaves. A join that holds the group
makes a near-full member leave without this test.

The rule matters for a slow member, which holds the group back while every
healthy member fills. At 20 ppm an STM-16 member drifts by 77.76 Mwords/s x
20e-6 = 1,555 words per second (1,666 at OTU1). Its count is found apart
once the difference exceeds 16, after at most 19 words including
synchronization, that is 12.2 ms at STM-16 and 11.4 ms at OTU1. A healthy
member held s words above the slow one reads up to 66 + s words and reaches
near-full (992) after at least 926 - s words. Since a join accepts at most
901 words of skew, at least 25 words remain, more than the 19 that
detection needs, so the slow member is always removed first.

Rate meters
~~~~~~~~~~~

Each meter synchronizes its lane's ``rate_gray`` into the core domain bit by
bit, converts it to binary and adds the step of every core cycle into a sum.
The 16-bit count wraps after 65,536 ``rclk`` cycles. Because ``rclk`` is
slower than ``cclk``, a count sampled at least every 32,768 core cycles
advances by less than 32,768 x 5/7 = 23,406 between samples and the
difference is never ambiguous. Sampling every cycle meets that with a wide
margin.

The gate is ``RATE_GATE`` units of 168 core cycles. 168 is the smallest whole
number of core cycles that holds a whole number of word periods at every
rate (1/24, 1/6, 2/3 and 5/7 words per cycle), so the expected count per unit
is exactly 7, 28, 112 or 120 and a nominal clock gives ``RATE_COUNTn``
exactly, within one count of synchronization. The reset gate of 100 units is
144 us, and the longest (65,535 units) is 94.4 ms with at most 7,864,200
counts, which fits in 24 bits.

At the end of each gate the count is compared with the expected count of
the lane's confirmed type. A difference above ``RATE_TOL`` sets
``ALARM.rate`` and counts RATE_MISMATCH. The flag is masked in a gate in
which the lane was out of service at any time, which covers hunting and
every restart, and in the gate after it, and in the first two gates after
a core reset. A write to ``RATE_GATE`` restarts the gate, and the
interrupted gate is dropped.

Note that ``RATE_TOL`` is an absolute count. A client within +-20 ppm gives
at most +-157 counts at the longest gate, so the tolerance must grow with
the gate where long gates are used. The aligner's test for a member whose
rate differs uses the running counts of Leaving, not ``RATE_TOL``, except
in a group of two.

Performance counters
~~~~~~~~~~~~~~~~~~~~

The counters are 256 words of 64 bits in one single-port SRAM, indexed by
lane and event id. An update reads the counter, adds the event count and
writes it back. The engine starts at most one operation per free memory
slot. Configuration requests (read, read and clear, write) are taken first,
then the top's own events, then the lanes' event offers in rotating order,
starting after the lane last served. A lane's offer stays on its port until
taken. A counter still in the pipeline is forwarded to the next operation on
it, so operations on one counter take effect in the order in which the
engine accepted them.

After a core reset a sweep of 256 cycles clears the memory. Every request
and event waits for it. The engine's clock is gated off while it has no work.

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

The decoder accepts packets on ``cfg_in_*``, answers each in order on
``cfg_out_*``, and drives the register bus to the lanes. The register bus
shares one address, write flag and write data among the four lanes, with one
``csr_valid`` per lane. The bus is registered in the top before it reaches
the lanes, so a read returns two cycles after the decoder issues it.
The aligner's fill reads use the bus only in cycles that the decoder leaves
free.

Clocks, resets and crossings
----------------------------

Crossings
~~~~~~~~~

Only three kinds of signal cross between ``rclk`` and ``cclk``: Gray
pointers and counts into a two-flop synchronizer per bit, single control
bits into a two-flop synchronizer, and data held stable and qualified by a
synchronized handshake. Every crossing path is bounded to 5.0 ns of delay
with the clock latency ignored and has its hold check removed. None is cut.

The Gray buses are the write pointer (11 bits, into the read side), the
read pointer (11 bits, into the write side) and ``rate_gray`` (16 bits, into
the top). A received pointer passes one stage more than the restart flags
that travel with it, so a flag that an asynchronous reset has set always
arrives no later than the pointer that the same reset has moved. While the
flag says restart, the last pointer value seen before it is held.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Each domain has its own reset, asserted asynchronously and released through
a two-flop reset synchronizer. A reset acts asynchronously only in its own
domain. The other domain learns of it through a two-flop synchronizer and
clears its side on a clock edge. No core flop of any lane is ever cleared
asynchronously by a lane's ``rclk`` reset or flush, because such a flop feeds
the aligner's one-cycle path and could upset the other lanes.

A reset must also never change data that the other domain may be
capturing. The hold registers of every handshake crossing therefore take no
asynchronous reset, which is the one exception to the rule that every flop
carries its domain's reset. They are the event transfer's id and count, the
register copy's address, data and done flag, the status snapshot and the
frame-start address. Each changes only while its handshake is idle, and the
receiver ignores it until a new request arrives. The receivers take a
request through three stages and drop every request while they see the
sender's domain in reset, so no transfer is accepted twice. These registers
are unknown until their first load, which no receiver reads.

In the same way no asynchronous reset reaches the buffer SRAM's write enable
or address. The port registers (enable, address and data) have no reset,
and the enable is gated by a flop on the falling edge of ``rclk`` that
samples the synchronized write-side reset. A_MEN and A_ADDR therefore change
only on ``rclk`` edges. A write already scheduled lands at its own, free
address if the reset comes in the second half of the ``rclk`` cycle and is
dropped if it comes earlier. From the falling edge after the reset nothing
is written.

=============== ================================================================================
reset           what happens
=============== ================================================================================
``rclkN_rst_n`` Lane N's write side, framers and interpreters return to reset at once. Its read
                side sees the write side stop, leaves service on a core clock edge, restarts its
                buffer and counts the discarded words. The lane leaves the group without an alarm.
                Its register copy is lost and sent again. Other lanes, the register bank, the
                counters and the aligner keep running.
``cclk_rst_n``  Every read side, the aligner, the rate meters, the counters, the decoder and every
                register return to reset at once. Each write side learns of it through its
                synchronizer, stops writing and drops its waiting events. Framers stay locked,
                and the ``rclk`` side keeps its settings until the whole default bank arrives.
                Once the read side is back, the lane re-enters service through the restart.
=============== ================================================================================

No port accepts a transfer while the logic behind it is in reset.
``cfg_in_ready``, ``cfg_out_valid``, every ``mapN_valid`` and ``map_fp`` are
low from the assertion of ``cclk_rst_n`` until its synchronizer releases. A
request partly received when ``cclk_rst_n`` asserts is dropped without a
response, and a response not yet taken is dropped. The first request after
the release is accepted in the first cycle in which ``cfg_in_ready`` is
high, which is the fourth rising edge of ``cclk`` after ``cclk_rst_n`` rises
(Interface, section Clocks and resets).

Buffer restart
~~~~~~~~~~~~~~

Every flush and a reset of either domain restart the buffer by one
handshake. Neither side ever moves a pointer that the other side is still
using.

1. A cause appears on either side. The write side stops writing and raises
   its flush flag on leaving service or on overflow, and its own reset puts
   it in that state with its live flag low. The read side starts on its own
   reset, ``CTRL.restart``, running empty while free, the flush flag, or the
   live flag seen low.
2. The read side raises its restart request. From the next cycle its flags
   are masked (``aln_valid``, ``aln_sof``, both "above" flags and
   ``aln_near_full`` low, ``aln_near_empty`` high) and it stops reading. An
   advance in the cycle after the trigger still delivers its word, because
   the flags of the trigger cycle were real.
3. The write side sees the request, stops writing and one cycle later
   acknowledges, so its final pointer is already in its Gray register.
4. When the read side has seen the acknowledgement for three cycles, it
   counts its remaining fill as discarded words, sets its read pointer to
   zero, clears its frame-start store and withdraws its request.
5. The write side sees the request withdrawn. It sets its write pointer and
   ``rate_gray`` to zero, drops the acknowledgement and sets its live flag.
   Three cycles later it is released, and it starts writing at the next
   frame start once in service.
6. The read side runs again when it has seen the acknowledgement low and the
   write side live, with no flush, for three cycles. Until then the write
   pointer it sees is held and ``aln_valid`` stays low.

A restart takes about 7 to 10 ``rclk`` cycles and 10 to 12 core cycles, about
20 core cycles at OTU1.

A flush seen while the read side waits in step 6 starts again from step 1.
The restart that follows a core reset counts no discarded words, because
the counters restart with it. After an ``rclk`` reset the discarded count is
the fill last seen before the read side saw the reset, and words written in
the last 2 to 4 ``rclk`` cycles before the reset can be missing from it.
The frame-start hand-off restarts with the pointers, and the rate meter
masks its flag for the gates around the restart.

Collisions
----------

Where two requests can meet on one address or resource, the outcome is as
below.

========================================================= ============================================================
case                                                      outcome
========================================================= ============================================================
counter read or clear and an update of the same counter   ordered by acceptance. Every event accepted before the read
                                                          is in the response, every later one is in the counter after
                                                          the clear. None is lost or counted twice.
counter write and an update of the same counter           the write takes effect after the update, so the counter holds
                                                          the written value and counts only later events
two lanes offer events in one cycle                       both counts stay offered, taken one per slot in rotating order.
                                                          The counters differ, so the order does not change any value.
an event offered during the post-reset sweep              waits, taken after the sweep
a packet arriving during a core reset                     not accepted, ``cfg_in_ready`` low until the release
a lane register write and its ``rclk`` copy               the write takes effect in the bank at once. A register in
                                                          transfer is held and marked again, so the copy ends with the
                                                          last value written.
a lane register write while the lane's ``rclk`` is reset  completes at once, and the value reaches the copy after the
                                                          reset ends
a core reset in the ``rclk`` cycle that captures a copy   nothing is torn. The hold register keeps its value, and the
                                                          settings in use stay until the whole default bank is applied.
CTRL ``enable`` written 0 and then 1 before the copy      the hunt is held for one ``rclk`` cycle at the commit and
                                                          restarts at ``start_rate``
an event count in transfer when ``rclk_rst_n`` asserts    delivered whole if taken before the core side sees the reset,
                                                          else dropped. Never delivered twice or mixed.
configuration access and the aligner's fill read          the configuration access goes first, the fill read waits
an ``ALARM`` clearing write and a new alarm in one cycle  the new alarm wins
========================================================= ============================================================

Timing
------

The slow corner (1.08 V, 125 C) with 5% on-chip variation sets every setup
figure below, and hold is met at the fast corner as well. Setup uncertainty is
3% of the period and hold uncertainty 50 ps. Delays marked as estimates rest
on typical buffered-wire figures for the kit (about 0.65 ns per mm on Metal3
to Metal5 at the slow corner) and are replaced by the flows' reports.

One-cycle paths
~~~~~~~~~~~~~~~

Two paths are fixed at one cycle by the architecture.

The aligner loop runs from a lane's flag register, through the north band to
the aligner and back, to the next read address (``B_ADDR``) and the flag
select of every lane. Because members advance together, the worst case runs
from lane 3's flags to lane 0's ``B_ADDR``, about 1.5 mm from lane 3's near
corner to the aligner, 1.5 mm from the aligner to lane 0's near corner and up
to 1.3 mm inside lane 0 to the SRAM pin channel. It carries the full strip
skew.

========================================================= ===========
item                                                      ns
========================================================= ===========
period                                                    8.573
setup uncertainty (3%)                                    -0.258
available, from the mean ``cclk`` arrival                 8.315
lane 3, flag register to its ``aln_`` pin                 1.000
top, lane 3's pin to lane 0's ``aln_advance`` pin         4.315
lane 0, ``aln_advance`` pin to ``B_ADDR`` and flag setup  3.000
========================================================= ===========

Each level meets its share in its own timing, with on-chip variation. The
shares were set from estimated needs. The flag register sits next to its pin
and needs about 0.75 ns. The top needs the 0.7 ns strip skew, about 2.0 ns
for 3 mm of buffered wire and about 1.0 ns for the decision, 3.65 ns in all.
Lane 0 needs about 0.8 ns of wire from its pin to the SRAM channel, a fanout
tree, one multiplexer and the setup, about 1.8 ns once placed, and keeps the
larger part of the remaining 2.1 ns because its read side was the least
certain part before placement. Note that ``B_ADDR`` has a hold requirement
of up to 1.4 ns in the memory's slow model, so the read address path needs
hold margin at the fast corner.

At placement with ideal clocks the shares hold. In the lane (run
lane_place_1) the flags took 0.65 ns of their 1.0 ns and ``aln_advance``
2.6 ns of its 3.0 ns into the flag registers, with 1.3 ns to spare at
``B_ADDR``. In run top_place_1 the top's part from lane 3's flag pin to lane
0's ``aln_advance`` pin took 3.63 ns of 4.315 ns, and flat timing with the
placement estimates of both levels put the whole loop, lane 3's flag
register to lane 0's ``B_ADDR``, at +2.21 ns. In flat timing of the routed views with sign-off's
parasitics (run release_1) the loop from lane 3's flag registers through lane
0's ``aln_advance`` to its ``B_ADDR`` has +1.71 ns at the slow corner, and no
core-clock path of the flat run has less than +0.936 ns. In run release_2,
with the lane's views on sign-off's extraction and the Gray buses built
alike, the loop has +1.70 ns and no core-clock path less than +0.891 ns;
before the lane's ``aln_`` flags got fixed ``sg13g2_buf_4`` port cells, the
loop kept only +0.129 ns (run record gray_2).

``aln_member`` has a budget of its own. The write side samples it through a
synchronizer, and that crossing is bounded to 5.0 ns from the top's
register. The top must therefore deliver it within 2.5 ns of its register,
and the lane keeps the other 2.5 ns. In run top_place_1 it reached the lane
pins 0.98 ns after its register. In the flat timing of run release_1 its
path from the top's register into lane 3's synchronizer keeps +0.692 ns
against the bound, the least of any ``rclk`` path, and +0.854 ns in run
release_2.

The hunt, verify and lock loop has 12.003 - 0.361 - 0.5 (``rclk`` skew) =
11.14 ns. A synthesis run of ``cid_rx`` alone at the slow corner, with ideal
clocks and before placement, gave 5.75 ns of slack on it.

Memories
~~~~~~~~

The buffer SRAM's read access at the slow corner is 6.56 ns, so ``B_DOUT``
goes straight into a register beside each macro and the half is chosen after
it. That leaves 8.573 - 0.258 - 6.56 = 1.76 ns for the wire and setup. The
counter SRAM's access is 5.15 ns, leaving 3.17 ns, and its output is
registered beside the macro in the same way.

Ports
~~~~~

======================== ============== ======== ==========================================
port                     max            min      reference
======================== ============== ======== ==========================================
``sdN_data`` in          5.4 ns (45%)   1.0 ns   ``rclkN`` at the pin, a forwarded clock
``mapN_*``, ``map_fp``   3.4 ns (40%)   0.0 ns   mean ``cclk`` arrival at the registers
``cfg_in_*`` in          4.3 ns (50%)   0.0 ns   mean ``cclk`` arrival at the registers
``cfg_out_*`` out        4.3 ns (50%)   0.0 ns   mean ``cclk`` arrival at the registers
======================== ============== ======== ==========================================

The SerDes input has a hold problem rather than a setup problem. Data may
change 1.0 ns after ``rclkN`` at the pin, but the input register sees
``rclk`` up to 2.7 ns later. The path from the pin to the register must
therefore be at least the register's clock insertion + hold time + 0.05 ns -
1.0 ns, about 1.8 ns at the full insertion of 2.7 ns. The padding stands in
front of the input register inside the lane and is sized at each corner from
the lane's own insertion. Setup keeps 12.003 - 0.361 - 5.4 = 6.24 ns plus
the insertion, so the padding costs nothing there.

A mapper output must reach the die pin within 8.573 - 0.258 - 3.4 =
4.915 ns of the mean ``cclk`` arrival. The lane takes 4.0 ns of it to its own
pin, and the top 0.9 ns through the north band and the port buffer. The
configuration decoder sits at the north-edge centre, next to its pins, and
has 8.315 - 4.3 = 4.0 ns each way.

The lane's own constraints carry these shares as port delays, all from the
mean clock arrival at its registers.

============================================ =========== =============================
lane ports                                   lane share  source
============================================ =========== =============================
``aln_`` flags out                           1.0 ns      aligner loop
``aln_advance`` in                           3.0 ns      aligner loop
``aln_member`` in                            5.8 ns      top's 2.5 ns, crossing bound
``map_`` out                                 4.0 ns      mapper budget
``csr_`` and ``evt_ready`` in                3.0 ns      register bus, one cycle
``csr_rvalid``, ``csr_rdata``, ``evt_`` out  2.5 ns      register bus, one cycle
``sd_rate`` out                              4.0 ns      of ``rclk``, quasi-static
``rate_gray`` out                            2.0 ns      Gray bus delay under 5.0 ns
``sd_data`` in                               5.4 ns max, 1.0 ns min from ``rclk`` at the pin
============================================ =========== =============================

Gray buses
~~~~~~~~~~

Every Gray bus must arrive with at most 1.0 ns of skew between its bits and
under 5.0 ns of delay. The pointers stay inside a lane and run a few
micrometres. ``rate_gray`` runs from each lane's near corner along the north
band into the top region, at most about 1.6 mm.

Skew on a bus comes from its bits seeing different cells or different wires.
Timing repair decides cell by cell and net by net, so a bus that it is left
to gives its bits whatever buffers the order of its visits leaves: in
release 1.0 one bit of lane 3's ``rate_gray`` left the lane through a
``buf_2`` and met one ``buf_4`` at the top, another a ``buf_1`` and two
``buf_2`` (run record extract_1). Every Gray bus is therefore built so that
its bits are alike by construction, and kept out of repair:

- In the lane, each pointer bus stands as three rows of registers, the
  source register, the first and the second synchronizer stage, one column
  a bit, where the placer had centred the bus. Each bit's wires are one row
  long.
- ``rate_gray``'s pins stand on the north edge in bit order at a pitch of
  8.64 um from the near corner's west end. Each register stands in the rows
  under its pin, two bits to a register column, and each bit leaves through
  one fixed ``sg13g2_buf_4`` port cell in the top row under its pin.
- At the top, each lane's first stages are a copy of the lane's pin row,
  moved sideways into a tier of three rows across the top region under the
  aligner: one antenna diode a bit in the upper row, the even bits' first
  stages in the next and the odd bits' in the lowest. Lanes 1, 0, 3 and 2
  stand from west to east. Every bit of a lane then runs the same length
  from its pin to its register, with no repeater.
- The lane's six ``aln_`` flags leave it through one fixed ``sg13g2_buf_4``
  each. They are not Gray buses, but they start the top's one-cycle aligner
  loop across the strip, and the ``buf_1`` that repair had left on them took
  1.87 ns into the 0.149 pF of lane 0's ``aln_above_low``, which left the
  loop 0.13 ns of setup (run record gray_2).
- The registers of the lane, the port cells, the diodes and every net
  between a bus's source and its first stage, and between its first and
  second stages, are kept out of the placer's and repair's buffering and
  sizing.
- Each bus is held to one pair of layers by the router's per-net layer
  range: the pointer buses' source nets and ``rate_gray``'s register nets in
  the lane to Metal2 and Metal3, and each lane's ``rate_gray`` nets at the
  top to Metal4 and Metal5, with the bits of a lane matched in length
  within 20 um. Held layers and lengths alone left the far lanes' bits
  between 0.23 and 0.45 pF, because at the least spacing each bit's
  coupling depends on its neighbours over some 1.9 mm, so the top's
  ``rate_gray`` nets are also routed at twice each layer's spacing (run
  record spares_1).
- A pointer bus source whose next flop in its scan chain stands more than
  20 um away drives that scan input through a ``sg13g2_buf_1`` beside it.
  Stitched by location, the chain had taken read pointer bit 0 to a memory
  register 600 um away, which made that bit 0.5 ns later than the others
  (run record spares_1).

The flat timing script reports the delay and skew of every bit of every
bus, and the cells that each bit passes from its source register's clock
pin to its first stage. It fails on a bit not timed against the crossing
bound, a delay of 5.0 ns or more, a skew above the layout limit below, or
a bus whose bits pass different cell sequences. Its cases that must fail
are the placed top without clock trees or ``rate_gray`` bounds (``make
top-flat-bad``) and the routed top with three delay cells on one bit of
lane 0's ``rate_gray`` (``make top-flat-gray-bad``).

Skew margin
^^^^^^^^^^^

The report reads sign-off's extraction of both levels, with the 5% on-chip
variation derate of the sign-off constraints. The layout keeps every bus's
skew within 0.75 ns there, a margin of 0.25 ns under the 1.0 ns target, for
what that figure leaves out:

- Extraction. The kit's calibrated rules hold the nominal case only, and
  the corners are its capacitance scaled by 1.12 and 0.88. Two extractions
  of one layout, the flow's own rules with a tenth of the kit's via
  resistance and sign-off's, moved the worst bus's skew by 0.104 ns (run
  record extract_1). The margin allows 0.10 ns for the extraction.
- Variation between bits. The derate slows every bit of a bus by the same
  5%, so it cannot show one bit slower than the next. The longest bit runs
  1.8 ns, of which 5% is 0.09 ns.
- Timing views. The top's sign-off times ``rate_gray`` through the lane's
  Liberty view, flat timing through the lane's netlist. Every bit has the
  same cells, so the view gives each bit the same arc and adds no skew.

Together these take 0.19 ns, which the margin covers with 0.06 ns to spare.
The pointers, at 0.2 ns or less, and ``rate_gray`` of the near lanes lie far
inside it. The far lanes' ``rate_gray`` sets the worst skew. Their bits'
wires agree in length within 4% (1.77 to 1.85 mm), but the router takes
each through its own mix of Metal3 and Metal5 beside its own neighbours,
and their capacitance ranges from 0.20 to 0.41 pF. Nothing in the flow
gives a net its layers, and three times the least spacing on these nets
left the skew where it was (0.34 ns, run record gray_2). The figures below
are at the slow corner, in flat timing of the routed views with sign-off's
parasitics (run record gray_2, and the same in run release_2).

============================= ====== =============== =========
bus                           bits   delay (ns)      skew (ns)
============================= ====== =============== =========
write pointer, every lane     11     0.70 to 0.80    0.10
read pointer, every lane      11     0.69 to 0.83    0.14
``rate_gray``, lane 0         16     1.32 to 1.73    0.42
``rate_gray``, lane 1         16     1.01 to 1.05    0.05
``rate_gray``, lane 2         16     1.00 to 1.08    0.07
``rate_gray``, lane 3         16     1.40 to 1.73    0.34
============================= ====== =============== =========

On release 1.0's layout, before this construction, the worst bus had
0.88 ns of skew, and 1.028 ns once the lane's views were written from
sign-off's parasitics (run record extract_1).

Floorplan
---------

Outline
~~~~~~~

The block is a strip five times as wide as it is tall, between the SerDes
quad on the south edge and the mapper on the north edge. From west to east
it holds lane 0, lane 1, the top region, lane 2 and lane 3, separated by
plain channels without rows, with a band of top-level rows along the north
and south edges and a narrow strip at the west and east ends. Lanes 0 and 1
are placed R0 and lanes 2 and 3 MY, so the near side of every lane faces the
top region.

The regions were sized from the synthesized netlists of the RTL freeze, at
52% (lane) and 54% (top region) utilization, and the outline has been held
since. Utilization is standard cells plus macros over the region's core,
counted with the scan flops that replace the plain ones (a swap adds
14.5 um2 per flop, ``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``).

The common height was chosen from the first estimate. With 15,000 instances
per lane and 10,000 at the top, an average cell of about 17 um2 and one flop
in five, the regions came to S = 4 x 1.159 + 0.520 = 5.157 mm2. With
bands, channels and end margins of 40 um, a strip of height h + 80 um and
width S/h + 240 um at five to one gives
5h^2 + 160h - S = 0, so h = 1,000 um, and every region is 1,000 um tall.

The widths followed from the areas measured at the freeze.

================= ========================================= =========================================
item              lane (run release_1)                      top region (run release_1)
================= ========================================= =========================================
core height       982.80 um (260 rows)                      1,000 um, the lane's height
area at freeze    595,612 um2 (cells 248,415, scan swap     301,416 um2 (cells 173,633, allowance 5,209,
                  45,897, macros 301,300)                   scan swap 29,393, memory 93,181)
rule              width = area / (0.52 x core height)       width = area / (0.54 x 1,000 um)
macros            2 x 685.49 x 219.77 = 301,300 um2         784.48 x 118.78 = 93,180 um2
outline           1,181.28 x 1,000 um                       558.24 x 1,000 um
measured          52.79% after global placement, 55.02%     54.8% after placement, 56.2% routed
                  routed
cells             15,400 placed, 16,950 routed, 2 SRAMs     13,015 placed, 15,165 routed, 1 SRAM
================= ========================================= =========================================

In run release_2 the lane measured 52.82% after global placement and
54.91% routed (16,837 cells), and the top region 54.7% after placement and
56.8% routed (12,689 and 15,071 top cells).

The lane's core of 1,165.92 x 982.80 um holds 604,864 um2 of cells and
memories after global placement. The outline is 1.8% wider than the
estimate of 1,160 um. The top region was sized from the synthesized area
with an allowance of 3% for the buffers that timing-driven placement adds on
the lane wires, and a partial blockage keeps the units' logic out of the
bands, where only port buffers and repeaters stand.

The die follows from these sizes. The bands are whole rows of 3.78 um, 37.80
um in the south and 39.50 um in the north, so the die is 1,077.30 um tall.
Five times that is 5,386.5 um, and the four lanes and the top region take
4 x 1,181.28 + 558.24 = 5,283.36 um, which leaves 103.1 um. That is too
little for 40 um channels, so the end strips shrink to the core margin of
3.84 um and the channels to (103.1 - 2 x 3.84) / 4 = 23.9 um, 23.52 um on
the site grid. The die comes out at 5,385.12 x 1,077.30 um, or 5.801 mm2
(run release_1).

The outline is held in the floorplan settings of each level: the lane's
die of 1,181.28 x 1,000.00 um, and the top's die of 5,385.12 x 1,077.30 um
with its 23.52 um channels and 3.84 um end strips. The top
region is what these leave between lanes 1 and 2, 558.24 um, so a new
synthesis result moves neither level's outline. The floorplan prints the
utilization that the synthesized area gives inside the fixed outline
(52.0% in the lane and 54.0% in the top region, allowance included) and
stops when it falls outside 49% to 55% in the lane or 51% to 57% in the top
region, three points either side of the starting figure. The floorplan
check fails a die that differs from the settings, and the pin check one
that differs from release 1.2's footprint (section Pins).

The floorplan check judges utilization after global placement against the
starting figure within one point. On the frozen outline the lane has grown
past that: release 2.1's copy flop put a fresh layout at 53.01%, and
release 3.0's clock gates and enables at 53.76% (run release_6), and
release 3.1's layout of the same lane at 53.68% (run release_7). The lane's
settings waive the rule up to 54% with that reason, so the check reports
the figure as a waived note and fails above 54% (``make
check_floorplan-util-bad``). A later growth past 54% needs a new outline.

Lane
~~~~

The two buffer SRAMs stack against the far edge (west in R0), the lower one
MX and the upper one R0, so that both pin rows face an 80 um pin channel
between them. The stack is 2 x 219.77 + 80 = 519.5 um tall and is centred in
the lane's height. The channel holds the write and read registers of both
macros. The data pins spread along the whole 685 um edge, so about 2 x 88
signal nets leave the channel eastward, which needs about 46% of the 380
Metal3 and Metal5 tracks that 80 um provides. A keep-out of 10 um surrounds
each macro.

The logic column, about 480 um wide, runs the lane's full height beside the
stack, and the rows above and below the stack hold logic too. The write
side lies towards the south, next to the SerDes pins, and the read side
towards the north, next to the mapper pins and the near corner. Because the
stack blocks Metal1 to Metal4, every south-to-north feed runs in the column
beside it.

Top region and bands
~~~~~~~~~~~~~~~~~~~~

The counter SRAM (784.48 x 118.78 um) is wider than the region, so it is
placed R90 in the region's south-west corner, with its pins facing east.
That leaves about 205 um across the region's full width at the north end.
The aligner's registers and the gates that feed only them are placed as a
group in the top 189 um of the region, where the ``aln_`` wires arrive, and
the configuration decoder as a group in a 200 um wide box at the north-edge
centre. The rate meters sit beside the north band and the counter engine
along the SRAM's pins. The SRAM blocks only Metal1 to Metal4, so wires from
the west cross it on Metal5.

Each lane has 26 signals on its north edge towards the top (``cclk``,
``cclk_rst_n``, 8 ``aln_`` flags and the 16 bits of ``rate_gray``). Its 97
register bus and event signals (73 ``csr_``, 24 ``evt_``) leave at the south
end of its near edge. Lanes 1 and 2 therefore reach the top region straight
across their channels, and only the wires of lanes 0 and 3 run down their
channel and through the south band under lanes 1 and 2. A band holds 90
tracks each on Metal3 and Metal5. Its two pairs of 2.0 um Metal5 supply
straps take about 9 um, which leaves about 158 signal tracks in the south
band and about 166 in the north band. A channel of 23.52 um holds 49 tracks
each on Metal2 and Metal4.

=============================================== ======= ========== ===== ==============
section                                         nets    tracks     use   routed signals
=============================================== ======= ========== ===== ==============
north band, over lane 1 (lane 0's wires)        26      166        16%   24
north band, at lane 1's near corner             52      166        31%   46
channel between lanes 0 and 1, lane 0's wires   97      98         99%   not counted
south band, under lane 1 (lane 0's wires)       97      158        61%   100
=============================================== ======= ========== ===== ==============

The nets and uses are estimates from the pin plan. The routed signals are
counted across each section by the band report at global route of run
release_1, which found no overflow anywhere. Its largest counts are 121
signals in the south band past lane 1's near corner and 61 in the north
band past lane 2's near corner. The report does not count the channels. The
channel between lanes 0 and 1 is the tightest place, with 97 nets on 98
tracks, so the router must have the channels' full capacity. The north band
also carries the ``cclk`` trunk and holds the mapper port buffers, and the
south band holds the SerDes and scan port buffers.

Pins
~~~~

===================================== ================================== ==========================================
interface                             lane edge                          die edge
===================================== ================================== ==========================================
SerDes (``rclk``, ``sd_``), scan      south, from the logic column to    south, within the lane's span
                                      10 um from the near corner
mapper (``map_``)                     north, above the logic column      north, within the lane's span
``cclk``, ``cclk_rst_n``, ``aln_``,   north, last 150 um at the near     ``cclk`` and ``cclk_rst_n`` north centre
``rate_gray``                         corner
``csr_``, ``evt_``                    near edge, 10 to 210 um from the   (inside the block)
                                      south corner
configuration link, ``map_fp``        (top only)                         north centre
scan enables, chains 32 to 35         (top only)                         south, within the top region's span
===================================== ================================== ==========================================

The routed layouts of run release_1 place the pins as in
the table. The block's pins and the lane's pins on the north and south edges
are on Metal4, and the lane's pins on the near edge are on Metal3. The die
pins' positions are given in Integration, section Pins.

Both levels keep the footprint of release 1.2, so that neither the chip nor
the top has to move for a new layout. A footprint reference of each level
(``constraints/cid_lane.pins`` and ``constraints/cid_top.pins``) was written
by ``flow/pins.py`` from release 1.2's final DEFs (run release_3). It holds
the die area, the shapes, layer, place and direction of every pin, supply
pins included, and the order of the signal pins along each edge. The
floorplan of each level places every signal pin from its reference and
stops on a port that the reference does not place. The lane's floorplan
also stops when a ``rate_gray`` pin of the reference is off the Gray-bus
pitch, because the bus's register rows are built under those pins.

The pin check compares a final DEF with the reference (``make pins`` for
the lane, ``make top-pins`` for the top) and fails on any difference: a pin
missing or added, a shape, layer, place or direction changed, or another
order along an edge. Its case that must fail (``make pins-bad``) moves the
lane's ``csr_valid`` 0.42 um along the near edge.

ECO margins
~~~~~~~~~~~

After detailed routing each level runs an ECO stage on its routed database.
It times both modes at the slow and fast corners with sign-off's
constraints, on parasitics extracted as sign-off extracts them, and repairs
only what misses the margins below. The new cells are legalized around the
placed ones, and their nets are routed again and extracted before the stage
accepts the result. The margins therefore carry no allowance for estimated
wires, which the flow's own repairs need before routing.

==================== ======================== ======================================================
check                margin                   covers
==================== ======================== ======================================================
hold, fast corner    0.1 ns                   the lanes as the top sees them, and the flow's target
setup, slow corner   0.05 ns                  the same, for repairs of hold and limits
slew, capacitance    10% under the limit      new cells' wires, which the repair estimates unrouted
fanout               none                     a count of pins, which routing does not change
antenna ratio        30% under the limit      the same margin as the flow's antenna repair
==================== ======================== ======================================================

On the routed layouts of runs lane_route_4 and top_route_3 the stage read
the worst hold at the fast corner within 2 ps of sign-off at both levels.
Sign-off of the top times each lane through its fast timing view, while
flat timing of both routed netlists put the worst hold at the lanes' pins
23 ps away from it (+0.067 against +0.044 ns). That difference is not seen
by either level's sign-off. The hold margin keeps the flow's target of
0.1 ns, so the hand-off keeps the margin that the flow's hold repair set
before routing, about four times the measured difference. Setup has more
than 0.29 ns at sign-off at both levels, so its margin only bounds what the
hold and limit repairs may take, at twice the same 23 ps.

In run release_1 the stage added 6 hold buffers to the lane and 15 to the
top, where it also moved one cell, and routed 12 and 33 nets again without a
violation. The worst hold at the fast corner rose from +0.079 to +0.101 ns in
the lane (shift) and from +0.046 to +0.101 ns at the top. Sign-off of the
same layouts read +0.101 ns at both levels. In run release_2 the stage
changed nothing in the lane, whose worst hold on sign-off's parasitics was
+0.087 ns before it and +0.104 ns in sign-off, and added 16 cells to the
top, resized one and moved five, routing 42 nets again without a
violation.

Spare cells
-----------

Both levels carry islands of spare cells so that a later functional change
can be made in the metal layers alone. The islands are placed and fixed at
the floorplan, ahead of global placement, so that placement, the clock tree
and every repair work around them. No stage moves, sizes, buffers or
removes a spare: the gates, the tie cells and the tie nets are kept out of
repair, and the flops, which the tree builder refuses to find kept, are
fixed and reached by nothing that a repair would follow.

Mix
~~~

Every island holds the same cells, chosen from the kinds that the two
levels' logic uses and from what release 1.2's functional change needed in
the lane (16 flops, 40 gates, 6 inverters, 4 buffers and 2 clock leaf
buffers, run record function_eco_1).

============ ==================== ====== ===========================================================
kind         cell                 count  reason
============ ==================== ====== ===========================================================
``dff``      ``sg13g2_sdfrbpq_1`` 2      every register of both levels is this scan flop with an
                                         asynchronous reset; no register has an asynchronous set
``nand2``    ``sg13g2_nand2_1``   1      the most used gates after buffers and inverters
``nor2``     ``sg13g2_nor2_1``    1
``and2``     ``sg13g2_and2_1``    1      a gate of either polarity without an inverter
``or2``      ``sg13g2_or2_1``     1
``a21oi``    ``sg13g2_a21oi_1``   1      the compound gates that synthesis uses most
``o21ai``    ``sg13g2_o21ai_1``   1
``mux2``     ``sg13g2_mux2_1``    1      a select or a hold term in one cell
``xor2``     ``sg13g2_xor2_1``    1      parity, compares and counters
``xnor2``    ``sg13g2_xnor2_1``   1
``inv``      ``sg13g2_inv_1``     2      polarity of any term
``buf``      ``sg13g2_buf_4``     1      a mid-strength driver for a long detour or a new clock leaf
``diode``    ``sg13g2_antennanp`` 2      a metal-only change cannot add a diode, and a new wire
                                         into a spare's gate reaches the kit's antenna ratio of 200
                                         after about 230 um of Metal2
``tielo``    ``sg13g2_tielo``     5      one for every eight spare inputs (36 an island)
``tiehi``    ``sg13g2_tiehi``     1      the island's constant one, unloaded
============ ==================== ====== ===========================================================

The 22 cells stand in two rows of about 41 um.

Amount
~~~~~~

Release 1.2's change took 68 cells, 0.4% of the lane. An island's 14 logic
spares and 2 flops cover a change of that size in one area when two or
three islands lie within reach, and the islands of a level hold about five
such changes in all. The count is about 2% of each level's placed standard
cells without fill, taps and diodes: 24 islands (336 logic spares) in the
lane and 20 islands (280) at the top. More would cost utilization that the
lane does not have, since its core was sized at 52% and the islands already
add 0.6 of a point (24 islands of 305 um2). The floorplan and placement checks judge utilization
on the function's cells and report the islands' area beside it.

Spread
~~~~~~

The islands stand on a regular grid of the rows that each level's logic
uses. In the lane these are the south strip under the memory stack and the
north strip over it, east of their first 350 um, which hold no logic (five
islands each), the pin channel between the two macros (two) and the logic
column beside the stack (twelve, in three columns of four). At the top they
are the top region (nine beside the counter memory and three in the
aligner's rows) and the bands over the lanes (four each).

No island touches a macro's halo or the 40 um strip beside a memory's pin
side, where the south-to-north feeds run. The lane's island centres keep
clear of the rows under the ``rate_gray`` pins, and the pointer buses' rows
step north past any island. The top's ``rate_gray`` tier and the rows of
the second stages below it stop the flow if they meet an island. The bands'
stretch under the top region carries the region's ports and its reset
trees, and islands there cost the recovery paths into the rate meters
about 2 ns at global route, so that stretch has none. The region's islands
are within reach of its band cells.

The distance from every placed logic cell (every standard cell except
spares, ties, fill and diodes) to the nearest spare of each kind is bounded
by a detour that a change may add to a path. A spare used in place of a
cell at distance D adds up to 2D of wire, driven in the worst case by a
spare of the smallest size. At the slow corner a size-1 gate's delay rises
4.33 ps for each fF of load, and the flow's signal wire has 0.173 fF and
2.07 ohm for each um, so the detour costs

  t = 0.750 ps/um x 2D + 0.179 fs/um2 x (2D)^2.

The bound keeps t under half the 10th-percentile endpoint slack of the
level's tightest clock at the slow corner on sign-off's extraction
(``runs/slack_profile.txt``, run release_4): 1.164 ns for ``cclk`` in the
lane gives D = 334 um, and 2.519 ns for ``cclk`` at the top gives
D = 642 um. The bounds are these rounded down to 10 um, 330 um and 640 um,
measured Manhattan from cell centre to spare centre. A change on a path of less
slack drives the detour through the island's ``buf_4`` (0.189 ps/um) or
takes a nearer island.

Tie-off and clocking
~~~~~~~~~~~~~~~~~~~~

Every spare input goes to one of its island's low ties, eight inputs a tie
at most (the kit's fanout limit), so that a change only cuts a connection at
the pin's via. Outputs stay unconnected. A spare flop therefore has its
clock, data, scan input, scan enable and reset all tied low:

* Its clock is tied off rather than hung on a leaf. A tied clock adds no
  sink to any tree, so clock power and skew are as without spares, and the
  tree builder never balances a spare. Hung on leaves, the 48 lane flops
  would have filled leaves that the fanout limit of 8 already fills, and
  each would have been a clocked endpoint with nothing to time.
* Held in reset with a stopped clock, its output is 0 from any start state,
  in the kit's model and in gate simulation from random values.
* Spare flops are not in the scan chains. A flop with a stopped clock
  cannot shift, so a chain through it would fail. The chains and their
  lengths are as without spares, and the floorplan check accepts exactly
  the flops whose every input is on their own island's ties outside them.

Names and maps
~~~~~~~~~~~~~~

A spare is named ``spare_<island>_<kind>_<n>`` (islands ``i00`` onwards),
a tie ``spare_<island>_tielo_<n>`` or ``spare_<island>_tiehi_0``, and a tie
net ``spare_<island>_lo_<n>``. The map of each level (cell, kind, island,
cell type, place, orientation and status) is written from its final DEF by
``flow/spares.py map`` as ``runs/spares_cid_lane.csv`` and
``runs/spares_cid_top.csv``, and goes with the hand-off views.

The project's spare check (``make spares``, ``make top-spares``) compares
each final layout with these rules: the count by kind and island, FIXED
status, every input on a tie of its own island within the fanout, every
output unloaded, the clearance from halos, feed strips and Gray-bus cells,
and the distance bound over the whole layout. Its cases that must fail
(``make spares-bad``) remove the islands of the lane's south-west quadrant
and leave one spare input floating.

Metal-only use
~~~~~~~~~~~~~~

A later change keeps every base layer and every cell where it stands, fill
included, and may change the metal and via layers from Metal1 up to the
level's top routing layer (Metal5 in the lane, TopMetal1 at the top). It
takes each used spare input off its tie and routes the pin to its new net.
The tie net keeps its other pins and is routed again with them, so it
counts among the nets that the change routes. Tie nets are kept from
repair, so the change lifts that setting for the cut alone and sets it
again. A new net of more than about 200 um into a spare's gate takes one of
the island's diodes. A net that gains a spare input must stay within the
fanout limit, or be driven through the island's ``buf_4``.

A spare flop joins its domain by three connections, each in metal:

* Its clock goes to a leaf net of the domain that has fewer than eight
  sinks and no clock gate above it, or a gate whose enable the new function
  shares. Where no such leaf lies within about 100 um, the island's
  ``buf_4`` becomes a new leaf on a branch net of the domain and drives the
  flop. Each 100 um of added clock wire makes the leaf's other sinks about
  35 ps later at the slow corner, so the change is timed at both corners on
  sign-off's extraction before it is accepted.
* Its reset goes to a net of the domain's reset tree after the
  ``scan_mode`` bypass, with fewer than eight sinks.
* It joins a scan chain of its domain by taking its scan input from a
  neighbouring chain flop's output and passing its own output to the next
  scan input, with its scan enable on a ``scan_en`` net of true polarity.
  Where the flop goes in behind a register whose output already feeds the
  next flop's scan input, the flop takes both the data and the scan input
  from that net, and no net's fanout changes. The chain list is written
  again, so that the scan shift check covers it. A flop left out of the
  chains is listed with its loss of coverage.

The change is a scripted stage on the routed database
(``flow/lane/metal_eco.tcl``, with the change's plan in
``flow/lane/metal_eco_plan.tcl``). It checks that each net named for a
clock, reset or scan enable is what the rules above ask, by tracing it back
to its port or bypass, and stops otherwise. It then makes the connections,
takes the wires off exactly the nets whose pins changed, and routes them
again by incremental global and detailed routing. The timing repair of the
base flow does not run. The stage stops when a cell was added, removed,
resized or moved, when a touched net exceeds the fanout limit, or when the
router or the antenna check leaves a violation.

The change's sign-off configuration keeps ports, placement, base layers,
pins, pin order, the outline and the clock tree under ``[frozen]``, with
the used spares listed as the exceptions, so that sign-off proves the
change metal-only. The logic is not kept, since the change gives a register
a new input by design. Sign-off's ``equiv`` and ``rtl`` checks prove the
changed netlist against the patched RTL instead. The list of changed GDS
layers at both levels (``make masks``) must name only metal and via layers.

Release 2.1 change
~~~~~~~~~~~~~~~~~~

This section is the history of release 2.1 at commit 3dd1cb9 (run record
release_5). Release 2.1's function has since been folded into the sources
and benches, and the change's stage, plan, configurations and make targets
named here and in section Metal-only use stand at that commit alone. The
rules of section Metal-only use still hold for a later metal-only change.

Release 2.1 delays the copy's acknowledgement by one ``rclk`` cycle
(section Register bank and its copy) with the spare flop
``spare_i04_dff_0`` of island i04, on release 2.0's routed lane. The flop
goes in between ``u_regs_copy.cfg_seen_q`` and ``u_regs_copy.cfg_ack_q``,
which stand 66 to 78 um from it, and takes ``cfg_ack_q``'s place behind
``cfg_seen_q`` in scan chain 5 as well. The island was picked from the
count of clock leaves, reset nets and scan-enable nets within reach of each
island (``runs/spare_leaves_cid_lane.txt``, written by ``make
spare-leaves``). Island i04 is the nearest to the copy's handshake flops and
has seven ungated ``rclk`` leaves with room within 100 um, among them the
leaf of ``cfg_seen_q`` itself.

=========== ============================== =====================================================
pin         net                            what the net is
=========== ============================== =====================================================
``D``       ``u_regs_copy.cfg_seen_q``     the register before it, which ``cfg_ack_q`` took
``SCD``     ``u_regs_copy.cfg_seen_q``     the same register, its predecessor in chain 5
``CLK``     ``clknet_leaf_18_rclk``        the ungated ``rclk`` leaf of ``cfg_seen_q``, 4 sinks
``RESET_B`` ``net1595``                    the ``rclk`` reset after the ``scan_mode`` bypass
                                           that resets ``cfg_seen_q`` and ``cfg_ack_q``, 5 loads
``SCE``     ``net690``                     a ``scan_en`` net of true polarity, 5 loads
``Q``       ``u_regs_copy.cfg_ack_wait_q`` a new net to ``cfg_ack_q``'s ``D`` and ``SCD``
=========== ============================== =====================================================

No cell is added, removed, resized or moved, and no diode is needed, since
every new wire is shorter than 100 um. The change's sign-off configurations
hold ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0. The bound on ``nets_rerouted`` follows from the
connections: the change routes again each net that a used spare pin joins,
each net that it creates and each tie net that it leaves. Here these are
the four nets that the flop's inputs join (``D`` and ``SCD`` share one),
the flop's new output net and the one tie net that held all five inputs, 6
in all. ``cfg_ack_q``'s two inputs leave ``cfg_seen_q``, which is already
counted. The bound is 6 for the lane and 0 for the top, whose own wiring is
release 2.0's.

The new paths have wide margins. In the change's stage report on
sign-off's extraction (``runs/eco_spare_paths.txt``) the paths into and out
of the flop have 10.8 ns of setup at the slow corner and 0.186 to 0.212 ns
of hold at the fast corner. The added tap made the other sinks of
``clknet_leaf_18_rclk`` 15 ps later at the slow corner (``cfg_seen_q``
1.264 to 1.279 ns), and the flop's clock arrives within 8 ps of the two
flops beside it. The lane's worst setup and hold at sign-off stay +0.060 and
+0.111 ns, on the same paths as in release 2.0, and each lane's ``rclk``
still spreads by 0.23 to 0.24 ns over its 2,700 sinks in flat timing
(``runs/eco_top_clocks.txt``).

The top's own layout is release 2.0's, with the changed lane in its four
places. The sign-off command refuses a start layout equal to the final one,
so the top's ``[frozen]`` starts from release 2.0's final netlist and keeps
ports, netlist, clock tree and logic, while ``make eco-top-same`` compares
the two DEFs byte for byte for placement, pins, pin order, outline and every
layer. The list of changed GDS layers is the evidence that only the lane's
metal and via masks differ at the top.

Clock trees
-----------

``cclk`` enters at the north-edge centre and runs along the north band to
each lane's ``cclk`` pin and into the top region. Its insertion must stay at
or below 4.6 ns and its skew within 0.7 ns over the whole strip, measured
flat at the slow corner. The trunk reaches lanes 0 and 3 over about 1.5 mm
and lanes 1 and 2 over about 0.3 mm, so the branches to lanes 1 and 2 are
delayed to match. The top's own tree is balanced against each lane's
insertion as the lane's timing view gives it.

The budgets below share the strip's targets between the levels. The
measured figures come from flat timing of the routed netlists of both
levels with sign-off's parasitics, in func at the slow corner, for release
2.1 (``runs/eco_top_clocks.txt``, run release_5). Insertion runs from the
earliest to the latest arrival at the register and memory clock pins, with
derates, and skew is the spread of the late arrivals.

================================ ============== ========= ======= ================ ===============
part                             budget         budget    sinks   measured         measured skew
                                 insertion      skew              insertion
================================ ============== ========= ======= ================ ===============
trunk, die pin to lane pins      at most 1.8 ns 0.2 ns            not measured
inside a lane                    at most 2.6 ns 0.3 ns            not measured
die pin to each lane's registers                          482     1.35 to 1.71 ns  0.19 ns
top region's registers           matched        0.2 ns    2,026   1.45 to 1.95 ns  0.35 ns
whole strip                      at most 4.4 ns 0.7 ns    3,954   1.35 to 1.95 ns  0.46 ns
================================ ============== ========= ======= ================ ===============

Flat timing measures every arrival from the die pin, so the trunk and the
part inside a lane are not measured apart. The top region's registers
spread by 0.35 ns against their share of 0.2 ns, and the strip stays at
0.46 ns against 0.7 ns. Release 2.1 changed no ``cclk`` tree, so these are
also release 2.0's figures (run release_4). Earlier layouts reached the
lanes' registers 1.28 to 1.71 ns after the die pin with 0.21 ns of skew,
the top region's 1.30 to 1.80 ns with 0.36 ns and the strip with 0.39 ns
(run release_1), and 1.17 to 1.69 ns with 0.20 ns, 1.41 to 1.83 ns with
0.27 ns and 0.54 ns over the strip (run release_2).

``rclkN`` enters at the south edge opposite lane N and feeds only that lane.
Its insertion must stay at or below 2.7 ns and its skew within 0.5 ns within
the lane. The top's part is the short feed through the south band, at most
0.2 ns, which leaves 2.5 ns inside the lane. The same insertion sets the
SerDes hold padding. In run release_1 each ``rclkN`` reaches the 2,687
register and memory clock pins of its lane 1.21 to 1.55 ns after the die
pin, with 0.21 ns of skew, in func at the slow corner, and 1.11 to 1.46 ns
with 0.23 ns of skew in run release_2. Release 1.2's change hung five flops
of each gated HUNT register on a new leaf buffer, which raised the skew to
0.38 ns (run release_3). Release 2.0's fresh tree reaches the 2,699 pins of
each lane 1.12 to 1.47 ns after the die pin with 0.23 to 0.24 ns of skew
(run release_4). Release 2.1 adds the spare flop to one leaf of each lane,
which leaves 2,700 pins with the same insertion and skew (run release_5).
The lane's tree builder is bound to 0.2 ns of skew, since 0.25 ns let
``rclk`` spread to 0.29 ns round the spare islands (run record spares_1).

Power
-----

The supplies are ``VDD`` and ``VSS``. Each lane has Metal1 rails, TopMetal1
straps (2.2 um wide at a pitch of 75.6 um) over its full height, which are
its supply pins, and Metal5 straps (2.0 um at 20 um) over its SRAMs, joined
to their Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and to TopMetal1.
The rails join TopMetal1 through via stacks. Metal5 carries no straps over
the standard cells, because it runs east to west like the rails and would
never cross them. The top continues every lane strap through both bands and
joins them there with two pairs of 2.0 um Metal5 straps in each band. In its
own region and in both bands it draws Metal1 rails, and in the region
TopMetal1 straps at the lanes' width and pitch. The rotated counter SRAM's
Metal4 supply pins run east to west after the rotation, so the region's
straps cross them. ``VDD`` straps lie 19.4 um + k x 75.6 um from the
region's west edge and ``VSS`` straps 37.8 um further, which puts stacked
vias on the SRAM's ``VDDARRAY!``, ``VDD!`` and ``VSS!`` pins.

The chip's TopMetal2 straps run east to west every 150 um. Their crossings
with the TopMetal1 straps are the feed points of both levels. The positions that sign-off
assumes are given in Integration, section Power. The static IR
drop limit of 3% per rail is shared, 2.0% inside the lane and 1.0% at the
top, because a lane cell sees the sum of the drop in its own grid and in the
top's. The lane takes the larger share because it carries most of the
current and the SRAMs, while the top's share covers its own region and the
short joins in the bands.

The full sign-off runs measured the static IR drop and the power of the
routed layouts. Power is taken at the typical corner (1.20 V, 25 C) in func,
with the activity of the testbench's workload run (four OTU1 lanes in one
group) annotated on every pin. The top's power contains its four lanes.

====== ========= ================= ================= ========== ============
level  IR limit  ``VDD`` drop      ``VSS`` drop      power      run
====== ========= ================= ================= ========== ============
lane   2.0%      0.061% (0.73 mV)  0.051% (0.62 mV)  11.44 mW   release_1
top    1.0%      0.57% (6.82 mV)   0.55% (6.61 mV)   59.44 mW   release_1
lane   2.0%      0.063% (0.76 mV)  0.059% (0.71 mV)  15.25 mW   release_2
top    1.0%      0.47% (5.65 mV)   0.33% (3.93 mV)   74.58 mW   release_2
lane   2.0%      0.054%                              10.80 mW   release_6
top    1.0%      0.44%                               56.44 mW   release_6
lane   2.0%      0.051% (0.62 mV)  0.063% (0.76 mV)  10.72 mW   release_7
top    1.0%      0.47% (5.60 mV)   0.31% (3.68 mV)   56.16 mW   release_7
====== ========= ================= ================= ========== ============

The lane's own sign-off now takes its activity from the workload run of
the lane's testbench instead, an STM-16 client with all seven interpreters
in NORM, between the figures ``busy_start_ns`` and ``busy_end_ns`` that the
run prints (run record lane_bench_1). The lane's figure of release_1 was
measured before that change, and those of release_2 after it; the top's
figure of release_2 counts the top's own 13.59 mW and four lanes at
15.25 mW.

Added together, the two drops come to 0.63% against 3% per rail. The top's
worst drop lies at a clock buffer in the north band, at the east side of
the top region. The top's sign-off feeds each net where the chip's straps
cross the top's own TopMetal1 wires, which are the lane straps continued
through the bands and the region's straps. That gives 176 feed points for
``VDD`` and 184 for ``VSS`` in run release_1, so a lane's straps are fed
only at their ends in the bands.

Consumption and release 3.0's measures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 draws 15.27 mW in a lane and 74.38 mW in the block on the
workload at the typical corner (sign-off, run release_5). The breakdown of
that release by group, unit, clock domain, clock gate and SRAM access is
``runs/power_breakdown_2.1.txt`` (run power_1). The clock network carries
56% of the lane's power and 94% of the top's own. Only 2,147 of the lane's
3,178 flops and 357 of the top's 2,025 are behind a clock gate, and the
seven path-monitor gates of the lane never close on the workload.

Release 3.0 must draw at most 13.0 mW in a lane and 63.2 mW in the block,
15% below release 2.1, with no change of function at any port and no
timing margin given away. Each measure below is taken from the breakdown.
Savings are estimates from the breakdown's per-flop clock power (about
3.2 uW for a scan flop clocked at ``rclk`` and 4.4 uW at ``cclk``) and its
SRAM access rates, before layout.

==== ========================================= ===================================== ========= ==========================================
no.  measure                                   cause in the breakdown                saving    hazard
==== ========================================= ===================================== ========= ==========================================
P1   The read side reads the buffer only when  The addressed half is read in every   0.6 mW    The head word must be read after it was
     the head moves, on a restart, or while    core cycle while the side runs, but   a lane    written. A word written while the head
     the head word is not yet valid            the head moves in 0.714 of them                 waits on it is read again, because reads
                                                                                               go on while ``valid_q`` is low. The
                                                                                               enable comes from ``aln_advance``, so it
                                                                                               sits on the lane's tightest path.
P2   Each path monitor's clock runs only in    The monitors' gates are open in       1.3 mW    A byte, pointer event or clear must never
     cycles that bring it a byte, a pointer    every ``rclk`` cycle in NORM, while   a lane    fall in a closed cycle. The clear after a
     event, a clear or a pending pipeline      a single-byte monitor owns one word             run ends still takes one clock.
     step, and ``h1_held_q`` only on H1        in four at STM-16
P3   Event accumulators are clocked only       The accumulators (150 flops) are      0.35 mW   A step in the same cycle as a load for
     with a step, a load or a clear            clocked at ``rclk`` and almost never  a lane    transfer, and a core reset held as a
                                               change                                          level, must keep their counts exact.
P4   The buffer's read-data registers and the  Their 96 flops are clocked in every   0.15 mW   ``map_data`` must be unchanged in every
     mapper's data register capture only when  core cycle, though one half is read   a lane    cycle in which ``map_valid`` is high.
     their data can be used                    at a time
P5   Static registers of the lane's register   54 flops at ``cclk`` and 22 of the    0.2 mW    A write or a status change must never be
     bank and event port go behind gates       event port outside any gate           a lane    missed. Each reset alone.
P6   The lane's flags take ``aln_advance``     Synthesis pushed ``aln_advance`` to   none      The read address stays one cycle from the
     last, through one mux of two candidates   the front of the compare chain into             aligner. Setup at sign-off must reach
     held apart in synthesis                   ``near_full_q`` (setup +0.060 ns)               +0.20 ns.
P7   The rate meters' count, expected-count    Of each meter's 234 flops about 75    1.3 mW    The error is judged on the cycle after
     and error registers, and the rate gate's  load rarely but are clocked at        the top   ``gate_end``, and ``expected_q`` must
     expected counts and tolerance, go behind  ``cclk``. The rate gate holds 117               follow a type change or a write in the
     gates                                     static flops                                    next cycle. The Gray synchronizers stay
                                                                                               ungated.
P8   The configuration decoder and the top     158 and 36 enable flops without a     0.9 mW    A register write or read must never fall
     registers go behind gates                 gate, clocked at ``cclk``             the top   in a closed cycle.
P9   The aligner's static registers go behind  ``room_q``, ``margin_q``, the frame   0.3 mW    The aligner loop must keep its flat
     a gate                                    lengths and ``diff_high_q`` load      the top   margin of +0.923 ns, so no gate enable
                                               rarely                                          may join that loop.
==== ========================================= ===================================== ========= ==========================================

Together the lane's measures come to about 2.6 mW, so a lane should draw
about 12.6 mW, and the top's to about 2.5 mW, which puts the block near
61 mW. The SRAMs' access energy in their Liberty views comes to 7.7 mW a
lane against the 4.1 mW that the timer gives, because the timer weighs the
access states by each pin's duty alone. Sign-off's figure is the one that
counts, and P1's saving is given on the timer's basis.

Three measures were considered and left out. The framers at 32 offsets
draw 0.06 mW a lane in their compare logic, so gating them while locked
would save little and would put a stale window in front of the hunt on the
first word after a loss of lock. The clock trees (3.2 mW a lane, 4.9 mW of
``cclk`` across the top's strip) keep the lane's 0.2 ns tree bound, the
spare islands and the Gray-bus rules. Downsizing of repair cells is left to
the flow's own repair, since the lane's tightest paths are the aligner's.

Every new clock gate is an instance of ``cid_clock_gate`` whose test enable
is ``scan_en``, so scan shift clocks every flop, and every enable comes from
reset flops, so no gate opens on an unknown value after reset. Scan stays
full.

Release 3.0's measures as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane carries P1 to P6. The top's measures P7 to P9 were written and
passed the top's testbench, but the top's clock tree then put the top's
``cclk`` sinks at 1.72 to 2.69 ns and the strip's skew at 1.01 ns against
0.7 ns, so release 3.0's top RTL is release 2.1's (design review R50).

==== =====================================================================
no.  as built
==== =====================================================================
P1   The addressed half is read when ``aln_advance`` is high, while
     ``valid_q`` is low, and while the head may be overwritten by a group
     member's write side (``head_exposed``: a fill of 1,008 or more, or 0
     after a wrap). The macro holds ``B_DOUT`` while it is not enabled.
P2   Each path monitor has three gates: its position and BIP registers
     open for a byte of its own (``payload`` or ``h3``), its event stage
     near a row start, a J1 match or a pending event, and its checks while
     an event, a B3 count or a change of either flag is pending. Each gate
     is open in the cycle after a run ends, which clears the monitor.
     ``h1_held_q`` is gated by ``h1_strobe`` and the frame unit's
     ``next_offset_q`` by its load.
P3   Each interpreter's accumulators and the lane's own accumulators open
     on a step or a clear. The clear is held through a core reset.
P4   ``dout_low_q`` and ``dout_high_q`` load in the cycle after their
     macro was read, from registered read flags that reset to 1, and
     ``map_data_q`` when the read data can have changed.
P5   ``rdata_q`` loads when the addressed register or its value changes,
     the event port's local count on an event, and the status snapshot
     when the status differs from the held copy. Synchronizers, handshake
     and pulse flops stay on the free clock.
P6   Each flag's hold and advance candidates are kept apart in synthesis,
     so ``aln_advance`` reaches each flag through one AND-OR, and the
     macros' read enables are built the same way.
==== =====================================================================

Apart from the repair of a free lane read empty (Design review, row R56),
every port of the lane behaves cycle for cycle as in release 2.1. RTL
comparisons of releases 3.0 and 2.1 side by side under release 2.1's
testbenches showed no difference at any port (8.4 million compares over
the lane's twelve runs and 4.9 million over the top's eleven).

Test
----

The block has full scan, with 8 chains per lane and 4 in the top, 36 in
all. Each chain stays in one clock tree. In each lane chains 0 to 5 carry
``rclk`` flops and chains 6 and 7 carry ``cclk`` flops, and the top's own
chains 32 to 35 are all in ``cclk``. Flops are swapped for scan flops after
the floorplan and stitched by location after global placement, with the
chains of one clock balanced by flop count.

============ ======== ============================== ========================================= ============
level        flops    chains                         flops per chain                           run
============ ======== ============================== ========================================= ============
lane         3,162    6 in ``rclk``, 2 in ``cclk``   445 to 451 in ``rclk``, 231 and 245 in    release_1
                                                     ``cclk``
top's own    2,025    4 in ``cclk``                  506 or 507                                release_1
block        14,673   36                             at most 507                               release_1
============ ======== ============================== ========================================= ============

The scan shift simulation loaded and unloaded every chain of the routed
netlists without a mismatch, the lane's 8 chains and the block's 36 in run
release_1. The longest chain (507 flops) takes about 20 us to load at 40 ns.

A synchronizer's two stages stay next to each other in a chain, and no
chain ends on a synchronizer's first stage. That keeps the first stage's
output loaded by its second stage alone.

The SRAM write port's enable flop is clocked on the falling edge of
``rclk``. It is placed at the head of chain 0, the first ``rclk`` chain,
where it takes ``scan_in[0]`` half a cycle after the rising edge and hands
its value to the next flop on the following rising edge. No lockup latch is
needed. The lane's constraints give ``scan_in[0]`` an input delay of 3.0 ns
instead of 6.0 ns for that reason. In shift, a reset port reaches this flop
in half a scan period too. In the lane's sign-off run (release_1) the
worst setup path in shift is the one from ``scan_in[0]`` into this flop,
with +1.94 ns at the slow corner. In flat timing of the routed views no
shift path has less than +0.692 ns of setup at the slow corner, the reset
ports' paths with their 8 ns budget included (run release_1).

In shift mode the chip's test clock controller drives the 25 MHz scan clock
into ``cclk`` and every ``rclk`` port, so the block has no clock
multiplexer. The constraints still create one 40 ns clock per port and tree
(``scan_cclk`` and ``scan_rclkN``, ``scan_rclk`` in the lane). The top's
shift constraints keep the functional crossing bounds between them, because
the scan flops' data arcs carry no scan-enable condition and a single clock
would turn every crossing into a same-clock hold path. ``scan_mode`` is
static, 1 in test, and bypasses the reset synchronizers so that the reset
ports control the flops directly. Each reset port is then timed as an input
of its own scan tree, from the tree's mean arrival. The top gives every
reset port 8 ns. The lane gives ``rclk_rst_n`` 8 ns, because it reaches the
falling-edge flop, and ``cclk_rst_n`` 16 ns. ``scan_en`` is 1 in shift.
Case analysis sets both to 0 in functional mode.

Clock gates use ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on
``scan_en`` so that every gated clock runs in shift. They cover the pointer
interpreters, the register banks and their copy, and the counter engine. The
framer compares hold no registers of their own, so nothing is gated there.

Earlier releases
----------------

Release 1.2 added ``otu_miss_frames`` and the miss limit by rate (section
Miss limit by rate). Release 1.1 had one limit, ``miss_frames``, at every
rate, and read HUNT[11:8] as 0. Release 1.2 was made as an ECO on the
signed-off layouts of release 1.1, with the changed RTL, benches, model and
cases kept as patches to copies of release 1.1's sources and a sign-off
configuration of its own for each level. Its functional ECO plan and stage,
which changed release 1.1's routed lane cell by cell and left the top's
database as it was, are kept at commit f290d64, and its results are in run
record release_3.

In release 2.0 the function stands in the sources, and both levels are
laid out afresh with spare-cell islands, within release 1.2's footprint
(section Pins). The timing ECO stage on each level's routed database
(section ECO margins) belongs to the base flow and stays. Only the
functional ECO of release 1.2 has left the flow. Releases 1.0 to 1.2 are
rebuilt from their own commits.
