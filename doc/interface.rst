Interface
=========

This page gives what is seen at the ports and registers of ``cid_top`` and
``cid_lane``. The units behind them are described in the specification.

Conventions
-----------

A word is 32 bits. Bit 31 is the first bit received on the line and bit 0 the
last. Bytes within a word are numbered 0 (bits 31:24) to 3 (bits 7:0). All
control ports are active high unless the name ends in ``_n``. A cycle of
``cclk`` is called a core cycle.

Client type codes are used on ``sdN_rate``, ``mapN_type`` and in the status
registers.

==== ======== ============================ =====================
code client   frame, in words              client word rate
==== ======== ============================ =====================
0    STM-1    607.5 (double frame 1,215)   4.86 MHz
1    STM-4    2,430                        19.44 MHz
2    STM-16   9,720                        77.76 MHz
3    OTU1     4,080                        83.31 MHz
==== ======== ============================ =====================

Ports of ``cid_top``
--------------------

N is 0 to 3.

=================== ===== ====== ======== ===================================================
port                dir   width  clock    function
=================== ===== ====== ======== ===================================================
``rclkN``           in    1      --       recovered clock of lane N
``rclkN_rst_n``     in    1      async    reset of lane N's write side
``sdN_data``        in    32     rclkN    received word, one every cycle
``sdN_rate``        out   2      rclkN    client type that the SerDes must recover
``cclk``            in    1      --       core clock, 116.64 MHz
``cclk_rst_n``      in    1      async    reset of the core domain
``mapN_data``       out   32     cclk     frame-aligned client word
``mapN_valid``      out   1      cclk     ``mapN_data`` holds a word
``mapN_sof``        out   1      cclk     the word is the first of a frame
``mapN_type``       out   2      cclk     confirmed client type of lane N
``map_fp``          out   1      cclk     core frame pulse
``cfg_in_data``     in    32     cclk     configuration request word
``cfg_in_valid``    in    1      cclk     request word valid
``cfg_in_ready``    out   1      cclk     request word accepted when valid is also high
``cfg_out_data``    out   32     cclk     response word, held until taken
``cfg_out_valid``   out   1      cclk     response word valid, held until taken
``cfg_out_ready``   in    1      cclk     response word accepted when valid is also high
``scan_mode``       in    1      static   1 in the shift and capture test modes
``scan_en``         in    1      scan     scan shift enable
``scan_in``         in    36     scan     chain inputs, chains 8N to 8N+7 in lane N, 32 to 35 in the top
``scan_out``        out   36     scan     chain outputs
=================== ===== ====== ======== ===================================================

Ports of ``cid_lane``
---------------------

===================== ===== ====== ======== ===================================================
port                  dir   width  clock    function
===================== ===== ====== ======== ===================================================
``rclk``              in    1      --       recovered clock
``rclk_rst_n``        in    1      async    reset of the write side
``sd_data``           in    32     rclk     received word
``sd_rate``           out   2      rclk     client type that the SerDes must recover
``cclk``              in    1      --       core clock
``cclk_rst_n``        in    1      async    reset of the read side and the register bank
``map_data``          out   32     cclk     frame-aligned client word
``map_valid``         out   1      cclk     ``map_data`` holds a word
``map_sof``           out   1      cclk     the word is the first of a frame
``map_type``          out   2      cclk     confirmed client type
``aln_valid``         out   1      cclk     in service, and the head word is stored
``aln_sof``           out   1      cclk     the head word is a frame start
``aln_above_center``  out   1      cclk     fill is above CENTER
``aln_above_low``     out   1      cclk     fill is above LOW_MARK
``aln_near_empty``    out   1      cclk     fill is at most END_MARGIN (status only)
``aln_near_full``     out   1      cclk     fill is at least 1,024 - END_MARGIN
``aln_advance``       in    1      cclk     deliver the head word in this cycle
``aln_member``        in    1      cclk     the lane is an aligned group member
``rate_gray``         out   16     rclk     Gray count of ``rclk`` cycles
``csr_valid``         in    1      cclk     register access
``csr_write``         in    1      cclk     1 for a write, 0 for a read
``csr_addr``          in    6      cclk     register address
``csr_wdata``         in    32     cclk     write data
``csr_rvalid``        out   1      cclk     read data valid
``csr_rdata``         out   32     cclk     read data
``evt_valid``         out   1      cclk     an event count is offered
``evt_id``            out   6      cclk     event id
``evt_count``         out   16     cclk     number of events of that id, at least 1
``evt_ready``         in    1      cclk     the count is taken when valid is also high
``scan_mode``         in    1      static   test mode
``scan_en``           in    1      scan     scan shift enable
``scan_in``           in    8      scan     chain inputs
``scan_out``          out   8      scan     chain outputs
===================== ===== ====== ======== ===================================================

``cclk``, ``cclk_rst_n``, the ``aln_`` ports and ``rate_gray`` lie on the
north edge at the corner nearest the top region, and the ``csr_`` and
``evt_`` ports on the near edge at its south end, so that lanes 1 and 2
reach the top region straight across their channels and only lanes 0 and 3
run through the south band.
``rate_gray``'s sixteen pins stand in bit order, bit 0 at the west end in
the lane's own frame, at a pitch of 8.64 um from the west end of the north
corner (Specification, section Gray buses).

Lane flags and the advance
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``aln_`` flags are registered and describe the head word in the current
cycle. When ``aln_advance`` is high in cycle t while ``aln_valid`` is high,
the head word is delivered: ``map_valid`` is high in cycle t+2 with that word
on ``map_data``, and ``map_sof`` is high in t+2 exactly when ``aln_sof`` was
high in t. An advance while ``aln_valid`` is low is ignored. Fill counts the
words stored and not yet delivered, as the read side sees them, and moves by
at most one for each side in a cycle.

``aln_member`` disables the lane's own overflow restart, because the top then
removes the lane from the group before it fills.

Register bus and event transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register access is a single cycle with ``csr_valid`` high. A write takes
effect at the end of that cycle. A read returns ``csr_rvalid`` high with
``csr_rdata`` in the next cycle. Accesses may come in every cycle. Neither
ever waits for ``rclk``.

``evt_valid``, ``evt_id`` and ``evt_count`` are held until ``evt_ready`` is
high. A transfer adds ``evt_count`` to counter {lane, ``evt_id``}.

Clocks and resets
-----------------

========================= =========== =========================================================
reset                     domain      effect
========================= =========== =========================================================
``rclkN_rst_n``           lane N      write side, framer and interpreters return to reset; lane
                                      N leaves service and the group, its buffer restarts; other
                                      lanes, the register bank and the counters keep running
``cclk_rst_n``            core        every read side, the aligner, the rate meters, the
                                      counters, the decoder and every register return to reset
                                      values; write sides stop writing until their read side is
                                      back, then re-enter service through the restart
========================= =========== =========================================================

Both resets are asserted asynchronously and released through a synchronizer.
A reset acts asynchronously only inside its own domain. The other domain
learns of it through a two-flop synchronizer and clears its side on a clock
edge. While ``cclk_rst_n`` is low, and until its synchronizer releases,
``cfg_in_ready`` and ``cfg_out_valid`` are low and every ``mapN_valid`` and
``map_fp`` are low.

Release cycles are counted in rising edges of the domain's own clock after
the reset port rises, the first of them being edge 1, wherever in the cycle
the port rises. Each reset synchronizer has two flops, so its domain is still
held at edge 2 and acts first at edge 3. In test mode (``scan_mode`` 1) the
reset ports drive the flops directly, and every domain acts first at edge 1.
The lane's ``cclk_rst_n`` has a synchronizer of its own in each lane, which
releases at the same edge as the top's.

======================== ============================================= ============ ===============
reset port               event                                         functional   ``scan_mode`` 1
======================== ============================================= ============ ===============
``cclk_rst_n``           ``cfg_in_ready`` first high                   after edge 3 after edge 1
                         first ``cfg_in`` transfer accepted            edge 4       edge 2
                         ``mapN_valid`` and ``map_fp`` still low       after edge 3 after edge 1
``cclk_rst_n`` of a lane first ``csr_`` access taken, earlier ones     edge 3       edge 1
                         ignored
``rclkN_rst_n``          first ``sdN_data`` word taken into the window edge 3       edge 1
                         ``rate_gray`` of the lane first 1             after edge 4 after edge 2
======================== ============================================= ============ ===============

The window is cleared with the rest of the lane's ``rclk`` domain. In the
cycle after the first word is taken it holds 32 zero bits followed by bits
31:1 of that word, so no compare can match across a reset. This also holds
in test mode for a reset pulse that ends between two ``rclk`` edges, which
clears both words without a clock edge. ``sdN_rate`` reads STM-1 from the
assertion of ``rclkN_rst_n`` until the lane's register copy has arrived, and
the hunt is held until then, so no frame is ever found in the first windows
after an ``rclk`` reset. After edge n, ``rate_gray`` holds the Gray code of
n - 3 (n - 1 in test mode) until the buffer restart sets it to zero.

Configuration packets
---------------------

Requests arrive on ``cfg_in_*`` and responses leave on ``cfg_out_*``, one
word per transfer. A request is a header word, followed by one data word for
a write. Every request is answered by a response header, followed by the data
words of its operation. Requests are answered in order.

Header word, request and response alike:

======= ========== ==============================================================
bits    field      meaning
======= ========== ==============================================================
31:28   op         1 write, 2 read, 3 counter read, 4 counter read and clear, 5 counter write
27:24   target     0 to 3 lane register bank, 4 top registers, 5 counters
23:16   status     0 in a request; in a response 0 done, 1 unknown op, 2 unknown target
15:8    reserved   0
7:0     address    register address, or counter index {lane[1:0], event id[5:0]}
======= ========== ==============================================================

================= ============== =================================================================
op                request words  response words
================= ============== =================================================================
write             header, data   header
read              header         header, data
counter read      header         header, count bits 31:0, count bits 63:32
counter clear     header         header, count bits 31:0, count bits 63:32; the counter is then 0
counter write     header, low,   header; the counter takes the 64-bit value, for test and restore
                  high
================= ============== =================================================================

A response whose status is not 0 carries no data words. A lane register
address above 63 is answered like address ``addr & 63``, and the response
header carries the request's own address. A request for target 5 with op
write or read, or for targets 0 to 4 with a counter op, answers status 1.
An unknown op answers status 1, whatever the target. A request with status 1 or 2 carries no data words beyond those
its op defines, and they are consumed and dropped.

Both halves of a counter come from one read of the counter memory, so a
response is never split by an update. A counter clear and an event update
of the same counter that meet are ordered: every event counted before the
read is in the response, and every later one is in the counter after the
clear, so none is lost or counted twice. A counter write that meets an update of
the same counter takes effect after that update, so the counter holds the
written value and counts only later events.

Counters
--------

256 counters of 64 bits, index {lane, event id}. They wrap at 2^64 and are 0
after ``cclk_rst_n``.

====== ================== ================================================================
id     name               counted
====== ================== ================================================================
0      LOF                each loss of lock after the missed checks of the rate's limit
1      RATE_STEP          each dwell step of ``sd_rate`` (a return to ``start_rate`` is not counted)
2      B1                 B1 bit errors (STM-N)
3      SM_BIP             OTU SM BIP-8 bit errors
4      PM_BIP             ODU PM BIP-8 bit errors
5      JUST_POS           OPU1 positive justifications
6      JUST_NEG           OPU1 negative justifications
7      DISCARD            words stored and not delivered when the buffer restarts
8      OVERFLOW           restarts of a free lane because its buffer was full
9      UNDERFLOW          restarts of a free lane because its buffer ran empty in service
10     REJECT             locks dropped because the type was not confirmed
16+5k  B3                 B3 bit errors of interpreter k
17+5k  INC                pointer increments of interpreter k
18+5k  DEC                pointer decrements of interpreter k
19+5k  NDF                new data flags of interpreter k
20+5k  PATH_ALARM         entries of interpreter k into LOP, AIS, LOPC or AISC
56     GROUP_LEAVE        the lane left the group because its fill neared an end
57     JOIN_REFUSED       a join refused because no direction fits the buffer
58     RATE_MISMATCH      gates in which the measured rate did not match the type
59     RATE_REMOVED       removals from the group as the member whose rate differs
====== ================== ================================================================

Ids 11 to 15, 60 to 63, and those of interpreters k >= ``PI_COUNT`` are never
counted. Events 56 to 59 come from the top, the rest from the lane.

Lane registers
--------------

Addressed by target N (lane N) in a packet, and by ``csr_addr`` at the lane.
Fields not listed read 0 and ignore writes. Every lane register is held in
the core domain and copied into the recovered-clock domain, so that a write
never waits. The whole bank is copied again after either domain's reset
ends, and STATUS.copy_done shows when the copy is complete. From release
2.1, copy_done rises no earlier than the ``rclk`` edge at which every
value of the new bank is in use, the miss limit included, so a framing
check made after software reads copy_done as 1 uses the new HUNT values.
An ``rclk`` reset that asserts while the last register is in transfer can
let copy_done read 1 for up to three core cycles before the copy starts
again. The lane stays in hunt until the new copy is applied, so no framing
check sees the old bank then (Design review, row R40).

================ ===== ======== =============== ========== ===============================================
register         addr  bits     field           reset      meaning
================ ===== ======== =============== ========== ===============================================
CTRL             0x00  0        enable          1          hunt for a client; 0 holds the lane in hunt
                       1        auto_step       1          step the rate when the dwell expires
                       3:2      start_rate      0          rate after reset and after enable rises
                       4        restart         0          write 1 to restart the buffer; reads 0
HUNT             0x01  3:0      lock_frames     2          verified frames needed to lock (1 to 15)
                       7:4      miss_frames     4          consecutive missed checks that end lock at STM-1, STM-4 and STM-16
                       11:8     otu_miss_frames 5          consecutive missed checks that end lock at OTU1
DWELL            0x02  23:0     dwell           1,048,575  ``rclk`` cycles at one rate without confirmation
CONFIRM          0x03  7:0      confirm_frames  8          consecutive good frames that confirm the type
                       15:8     err_threshold   2          most BIP bit errors in a good frame
                       23:16    reject_frames   32         locked frames without confirmation before rejecting
BUFFER           0x04  9:0      center          512        fill at which the read side starts (min 16)
                       19:10    low_mark        64         group members advance only above it; must exceed end_margin
                       29:20    end_margin      32         fill distance from either end that raises an alarm
PATH             0x05  7:0      c2_expect       0x02       expected C2; 0 disables the mismatch check
STATUS           0x08  1:0      hunt_state      ro         0 hunt, 1 verify, 2 lock
                       3:2      rate            ro         current ``sd_rate``
                       4        confirmed       ro         type confirmed
                       5        in_service      ro         buffer is written
                       6        copy_done       ro         the bank's copy in ``rclk`` is complete and in use
                       7        member          ro         ``aln_member``
                       9:8      concat          ro         interpreter 0 monitors VC-4: 0 plain, 1 -4c, 2 -16c
PI_STATE         0x09  3k+2:3k  state_k         ro         state of interpreter k (table below)
PI_PATH          0x0A  k        c2_mismatch_k   ro         accepted C2 differs from c2_expect
                       8+k      j1_unstable_k   ro         J1 trace not stable over the last three multiframes
FILL             0x0B  10:0     fill            ro         current fill
FRAMER           0x0C  4:0      offset          ro         offset select
================ ===== ======== =============== ========== ===============================================

Interpreter states: 0 start, 1 NORM, 2 AIS, 3 LOP, 4 CONC, 5 AISC, 6 LOPC,
7 off (no AU-4 at this rate, or not interpreter 0 at OTU1).

Release 1.1 read HUNT[11:8] as 0 and ignored writes to it, so software
written for it writes HUNT with those bits 0. That sets ``otu_miss_frames``
to 0, which acts as 1, and a single missed FAS check then ends an OTU1
lock. HUNT must therefore be written with bits 11:8, by a read,
modify and write or with the value wanted (5 after reset).

Top registers
-------------

Addresses and fields not listed read 0 and ignore writes.

================ ====== ====== ============== ========== ===============================================
register         addr   bits   field          reset      meaning
================ ====== ====== ============== ========== ===============================================
ID               0x00   31:0   id             0xC1D00001 identification
GROUP            0x01   3:0    members        0          lanes that form the alignment group
RATE_GATE        0x02   15:0   gate           100        gate length in units of 168 core cycles
RATE_TOL         0x03   15:0   tolerance      16         largest difference from the expected count
ALARM            0x04   3:0    leave          0          lane left the group near an end; write 1 clears
                        7:4    refused        0          join refused; write 1 clears
                        11:8   rate           0          rate mismatch in the last gate; write 1 clears
                        15:12  removed        0          removed as the member whose rate differs; write 1 clears
ALIGN            0x05   3:0    aligned        ro         lanes aligned in the group
                        7:4    joining        ro         lanes being brought to the group's frame phase
RATE_COUNTn      0x08+n 23:0   count          ro         ``rclk`` cycles of lane n in the last complete gate
PHASEn           0x0C+n 13:0   phase          ro         words delivered since lane n's last frame start
================ ====== ====== ============== ========== ===============================================

A gate of G units lasts 168 G core cycles, in which a lane is expected to
count 7 G (STM-1), 28 G (STM-4), 112 G (STM-16) or 120 G (OTU1) cycles.
