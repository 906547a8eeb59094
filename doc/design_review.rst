Design review
=============

The architecture was checked before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults with a failing case were kept. R1 to R13 come from that
check and R14 to R19 from a second reading of the architecture against the
requirements. R20 to R22 come from a reading of the lane RTL, R23 to R25
from the testbench and R26 from the mutant draw. R27 to R30 come from a
reading of the change of release 1.2, the miss limit at OTU1, against the
one-cycle hunt loop, the register copy across the two domains and the mode
changes. That reading found no fault in the loop, whose compare reads a
register as before, nor in the copy, whose HUNT word fits the 30-bit
transfer and resets to 0x542 in all three places. R31 to R36 come from a
reading of release 2.0's spare islands against ordinary operation, scan
shift, both resets, gate simulation from random starts and the budgets, and
R37 and R38 from the top's first layouts with them. The reading found idle
spares clean from an unknown start (output 0 at once, with the kit's
model), no change to IR drop or clock power, since idle spares draw leakage
only, and the lane's netlist with islands equivalent to the RTL. R39 to R44
come from a reading of release 2.1's metal-only change by a reader who had
no part in it, given the requirements, the specification and the change,
with an RTL simulation of the handshake of its own under random resets of
both domains (56 runs, about 6,770 rises of ``copy_done``). That reading
found no fault in the new flop's reset, which shares ``net1595`` with
``cfg_seen_q`` and ``cfg_ack_q``, in the handshake under either reset, in
the crossing, which ``cfg_ack_q`` still launches on an unchanged net, in
chain 5 and the flop's scan enable, in the clock leaf, in the metal-only
claim (every component, pin and special net equal, exactly six nets
rerouted) or in the new wires' antenna exposure. Each fix is part of the
specification. Release 2.1's function has since been folded into the
sources and benches; the change's make targets named in the statuses
(``eco-bench-2.0-bad``, ``eco-metal-bad``, ``eco-top-same``, ``masks``)
stand at commit 3dd1cb9, where they ran. R45 to R54 come from a reading of
release 3.0's power plan by a reader who had no part in it, given the
requirements, the specification and the plan, with a simulation of its own
of the read side beside release 2.1's (six seeds of about 120,000 core
cycles), and from the RTL comparisons run while the measures were written.
That reading found no fault on the first word after a return to hunt, in
the hunt loop, in scan shift through the new gates, or in the read side
under each reset alone. R55 and R56 are faults of release 3.0's function,
each found with a failing input at the ports and repaired in release 3.1.

Testbench runs are named by their ``+test`` value. A run marked passing
passed under the sign-off command's bench check, which ran all ten runs
(``workload``, ``types``, ``stm1_rate``, ``resets_rclk``, ``reset_cclk``,
``group_otu``, ``group_stm16``, ``false_slow``, ``pointer`` and
``j1_trace``) with every run passing, at both levels, in the full sign-off
runs of release_1. The lane's own testbench names its runs in the same way
(run record lane_bench_1). Since release 2.0 the top's bench also runs
``miss_limit``, and the lane's ``miss_limit`` and ``miss_leave``. Physical
runs are named as in the runs table. A check marked open has not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An STM-1 frame is 607 words and 16 bits. A pattern at offset 5 returns
       at offset 21 one frame later, so verify never passes and the lane is
       stepped to STM-4. Odd frames would start mid-word.
     - high
     - STM-1 is a 1,215-word double frame. Verify expects o+16 after 607 or
       608 words. Even frames carry the frame start, and the descrambler and
       B1 follow the odd frame's 16-bit phase.
     - passing: ``stm1_rate`` (bit offsets 0, 5 and 16, B1 count 0,
       ``map_sof`` every 1,215 words), ``types``
   * - R2
     - A one-domain reset drops a Gray pointer to zero in one asynchronous
       step. The other domain can sample a mix of old and new bits (767
       from 700) and read unwritten words as valid. A flush jumps a pointer
       the same way in normal traffic.
     - high
     - Every flush and reset restarts the buffer by one handshake. Pointers
       go to zero only after the other side has stopped, and a received
       pointer is held while the restart flag, which arrives no later, is
       set.
     - passing: ``resets_rclk``, ``reset_cclk`` (each reset alone in
       mid-traffic at several phases, first access after it). The Gray-step
       assertions are in the RTL, not in the testbench.
   * - R3
     - With only frame-start and available flags, an STM-16 group drains
       empty within 13 us. A free lane can't keep CENTER, a holding member
       overflows before the top sees it, a lane 100 words behind holds 3,980
       words, and flags one cycle stale step past frame starts.
     - high
     - Registered next-cycle flags with fill above CENTER, above the low mark
       and near either end. Free lanes advance above CENTER, members in
       lock-step above the low mark. Joins the short way round. A member's
       own overflow flush is disabled.
     - passing: ``group_otu``, ``group_stm16``, ``types`` (free lanes at
       CENTER)
   * - R4
     - One member of an STM-16 group flushes. The healthy members wait for it,
       fill within 1.4 to 11.7 us and all leave, while the failed lane stays
       in and nothing lets a lane rejoin.
     - high
     - A member out of service or restarting leaves at once without
       disturbing the others and rejoins by the normal join.
     - passing: ``group_otu`` (member 2 out of frame for three frames and
       back)
   * - R5
     - After an ``rclk`` reset the copy returns to defaults while reads show
       the programmed values. A register write that waits for ``rclk`` stalls
       the register bus and every lane's configuration while that lane is
       held in reset.
     - medium
     - Writes never wait for ``rclk``. The whole bank is copied again after a
       reset of either domain, and ``STATUS.copy_done`` shows completion.
     - passing: ``resets_rclk`` (accesses while held, settings kept),
       ``reset_cclk`` (reset values, ``copy_done``)
   * - R6
     - In an STM-4c, AU-4s 2 to 4 carry the concatenation indication.
       Interpreters without concatenation states declare LOP after 8 frames,
       and B3 over one VC-4 counts about 4 false errors per frame.
     - medium
     - CONC, LOPC and AISC in every interpreter. Interpreter 0 monitors the
       whole VC-4-Xc.
     - passing: ``types`` (STM-4c and four VC-4-4c, one B3 error counted
       once), ``group_stm16`` (VC-4-16c)
   * - R7
     - A scan swap adds 14.5 um2 per flop. 3,000 lane flops raise the lane
       from 52% to 56%, and 1,500 top flops the top region from 54% to 58.5%,
       before any repair.
     - medium
     - The floorplan scripts size each region from the synthesized area with
       the scan swap counted.
     - run: lane 52.79% after global placement and 55.02% routed, top
       region 54.8% after placement and 56.2% routed, with 3,259 of its
       15,165 cells in the bands (release_1).
   * - R8
     - With one scan clock on every port, the crossings become same-clock
       paths. The scan flops' data arcs carry no scan-enable condition, so the
       write-pointer bits into their synchronizer show about -0.6 ns of hold
       slack in the lane.
     - medium
     - One 40 ns scan clock per port and tree (``scan_cclk``,
       ``scan_rclkN``), with the functional crossing bounds kept between them.
     - run: flat timing in shift from the routed netlists and their
       parasitics, setup +0.692 ns at the slow corner and hold +0.066 ns at
       the fast one (release_1). The lane's and the top's sign-off timing
       in shift at the slow, typical and fast corners passed (release_1).
   * - R9
     - A new data flag on AU-4 #1 flushed the buffer, blanking all 16 AU-4s
       and the section overhead for up to 10,232 words (131.6 us) at STM-16.
       Requiring interpreter 0 in NORM kept an AU-AIS client out of service.
     - medium
     - Pointer and justification events are counted, never flushed. Service
       needs interpreter 0 settled in any state. Words left when a lane leaves
       service are discarded and counted.
     - passing: ``pointer``
   * - R10
     - The 16-bit count wraps after 786.6 us at OTU1. A 1 ms gate reads a
       correct STM-16 as 12,224 and OTU1 as 17,778 and flags both.
     - medium
     - The count is sampled every core cycle into a wider sum over the gate.
       The flag is masked while the lane is out of service.
     - passing: ``stm1_rate`` (a 550-unit gate in which the count wraps at
       OTU1, count exact within 2, no false flag). The longest gate is not
       simulated.
   * - R11
     - A host reads the low half as 0xFFFFFFFF, an update carries into the
       high half, and the host sees a value 2^32 too high.
     - medium
     - Both halves come from one read of the counter memory.
     - passing: ``group_otu`` (lane 1's counter preset to 0xFFFFFFF0 and
       read while 24 errors arrive, ending at 0x1_00000008)
   * - R12
     - The match lies 3N-2 bytes after the frame start, so an uncorrected
       offset marks the wrong word. A frame-start entry not cleared fires
       again every 1,024 words. ``map_fp`` is decided before the word reaches
       ``map_data``.
     - low
     - The frame start is corrected by rate. The store holds two entries,
       each cleared when the head passes it. ``map_fp`` is delayed to
       coincide with ``map_sof``.
     - passing: ``types``, ``stm1_rate``, ``group_otu``, ``workload``
       (``map_fp`` with every member's ``map_sof``)
   * - R13
     - The lane-to-top interface needs about 120 signals, above the plan's
       limit of 100.
     - low
     - 26 signals per lane cross the north band. The 97 register bus and
       event signals leave at the south end of the lane's near edge, so
       only lanes 0 and 3 use the south band. The tightest place is the
       channel between lanes 0 and 1, with 97 nets on about 140 tracks
       (estimate). The channel as built is 23.52 um wide, with 49 tracks
       each on Metal2 and Metal4 (top_route_3).
     - run: the band report at global route counts at most 121 signals
       across a south band section and 61 across a north one, with no
       overflow anywhere (release_1).
   * - R14
     - A reset or flush of lane 2 clears lane 2's core-clock flags
       asynchronously. Those flags feed the one-cycle aligner path, so the
       other lanes' next read addresses can capture an inconsistent decision
       and lose or repeat a word.
     - high
     - Fixed. The architecture asserted the lane buffer reset into both
       domains. A reset now acts asynchronously only in its own domain, and
       the read side learns of a write-side reset through a synchronizer and
       clears on a core clock edge.
     - passing: ``resets_rclk`` (other lanes keep delivering in order)
   * - R15
     - A free lane at CENTER joins a group that sits at the low mark. If it
       holds while the group advances, it reaches near-full after 480 words
       and overflows after 512, well inside the 800-word skew span.
     - high
     - Fixed. The joiner is drained to the low mark first. The top reads
       every lane's fill and takes a direction only where the holding side's
       room covers the distance plus a guard of 27 words, else refuses the
       join. The span stays at least 899 words.
     - passing: ``group_otu`` (skews 0, 100, 400 and 800 words, early and
       late joiners), ``group_stm16`` (a join 600 words behind a group at
       low mark 16, made or refused before any hold)
   * - R16
     - An interpreter whose clock is gated in CONC never sees the pointer that
       ends the concatenation, so a reprovisioned client stays in CONC with
       its path monitor off.
     - medium
     - Fixed. The architecture gated interpreters in CONC. Pointer state
       machines now stay clocked in every state while their AU-4 exists, and
       only the path overhead monitor is gated.
     - passing: ``reset_cclk`` (STM-4c reprovisioned to four VC-4s,
       interpreters 1 to 3 back in NORM, ``concat`` 0, B3 zero)
   * - R17
     - VC-4-4c against VC-4-16c. At STM-16 the AUG-4s are interleaved byte
       by byte, so AU-4s #1 to #4 belong to four different AUG-4s. With four
       VC-4-4c, interpreters 0 to 3 see four heads in NORM, as with sixteen
       VC-4s, and the concatenation is missed.
     - medium
     - Partly already handled. Interpreter 1 in CONC already tells VC-4-16c
       from four VC-4-4c. Four VC-4-4c and sixteen VC-4s differ only from
       AU-4 #5 on, so AU-4 #5 now decides between them, through interpreter
       4 with seven interpreters. The first implementation placed VC-4-4c
       number a on AU-4s #4a+1 to #4a+4, which was wrong. It now uses
       positions a, a+4, a+8 and a+12.
     - passing: ``types`` (four VC-4-4c, ``concat`` 1, one B3 error counted
       once), ``group_stm16`` (VC-4-16c, ``concat`` 2, interpreters 1 to 3
       in CONC)
   * - R18
     - A false framing pattern repeats at the frame length. The lane locks on
       it, the type is never confirmed, and nothing ends the lock, because the
       dwell stops at the first verified frame.
     - medium
     - Fixed. ``reject_frames`` locked frames without confirmation return to
       hunt, and the hunt resumes after the rejected pattern. The dwell runs
       until the type is confirmed and is long enough for a false lock, its
       reject and the true lock.
     - passing: ``false_slow`` (false lock, REJECT 1, then in service on
       the true frame)
   * - R19
     - One member is slower than the rest. It holds the group back, every
       healthy member fills and reaches near-full, and the healthy members
       leave while the slow one stays.
     - medium
     - Fixed. On a near-full member, the member whose running count of
       ``rclk`` cycles since the aligned set last changed differs from the
       others by more than 16 is removed instead. The join guard of 27 words
       keeps room for the detection at 20 ppm.
     - passing: ``false_slow`` (a member 2,000 ppm slow while another holds
       about 850 words, removed with RATE_REMOVED 1). A 20 ppm offset is not
       simulated.
   * - R20
     - DWELL reset to 262,143 cycles, 27 STM-16 frames. That is shorter than
       a lock (2 frames) plus the reset ``reject_frames`` (32), so a lane that
       first locks on a false pattern at STM-16 is stepped away before the
       reject can act.
     - medium
     - DWELL resets to 1,048,575 in the register bank and in its copy.
     - passing: ``reset_cclk`` reads every lane register at its reset
       value after a core reset, DWELL at 0x000FFFFF among them
   * - R21
     - An asynchronous reset of one domain clears handshake data while the
       other domain captures it. A B1 count of 5 pending as ``rclk_rst_n``
       falls can be taken as id 0 with count 4 and added to LOF. A status
       snapshot can load ``map_type`` with a type never confirmed. A CTRL
       copy can be taken as 0x2, so the lane drops lock and must lock and
       confirm again.
     - medium
     - The hold registers of every handshake crossing take no asynchronous
       reset and change only while their handshake is idle. Receivers take
       the request through three stages and ignore it while they see the
       sender in reset. The copy applies the whole bank at once.
     - passing: ``resets_rclk``, ``reset_cclk`` for the function. A
       zero-delay simulation can't show a mixed capture. A directed lane
       simulation outside the testbench found no change of handshake data
       while a request was open, at reset edges 0.02 to 0.5 ns from the
       capture.
   * - R22
     - The SRAM write enable and address come straight from flops with the
       asynchronous ``rclk`` reset. A reset in their setup window writes a
       word to a partly cleared address, which can hold an unread word that
       reaches ``map_data`` before the read side masks.
     - low
     - The write port is registered, and its enable is gated by a flop on
       the falling edge of ``rclk`` that samples the synchronized reset.
       A_MEN and A_ADDR change only on ``rclk`` edges.
     - passing: ``resets_rclk`` for the function. The same directed lane
       simulation found no change of A_MEN or A_ADDR off an ``rclk`` edge.
       Gate-level simulation is open.
   * - R23
     - Lane register writes made 3 to 80 core cycles after power-on never
       took effect. CTRL read back 0x0000000D and ``copy_done`` was 1, but
       ``sdN_rate`` stayed 0, because an ``enable`` 0 then 1 merged in the
       bank and the hunt never reloaded ``start_rate``. ``copy_done`` also
       rose one ``rclk`` cycle before the bank was in use.
     - high
     - The copy's acknowledgement leaves at the edge that applies the bank.
       An ``enable`` written 0 travels with the CTRL copy, and such a commit,
       or the first after an ``rclk`` reset, holds the hunt one ``rclk``
       cycle so that it restarts at ``start_rate``.
     - passing: ``resets_rclk`` (lane 3 programmed in the first cycles after
       power-on). A lane simulation of writes at every offset up to 200 core
       cycles after each reset passed all 1,206 cases.
   * - R24
     - A CTRL write with ``enable`` 0 on a confirmed OTU1 lane sent the hunt
       to STM-1 one ``rclk`` edge before confirmation cleared. A status
       snapshot in that cycle held the confirmed flag with STM-1, and
       ``map_type`` read STM-1 while the lane's last OTU1 words were still
       delivered with ``map_valid`` high.
     - medium
     - Confirmation clears on the edge at which a hold (``enable`` low or
       the register copy not ready) sends the hunt to ``start_rate``.
     - passing: ``resets_rclk`` (its last step writes ``enable`` 0 to four
       confirmed OTU1 lanes, one CTRL write each). The same check failed on
       every seed before the fix. The lane bench's ``stm1_j1`` holds its
       confirmed lane sixteen times and checks ``map_type`` in every cycle
       (run lane_bench_1).
   * - R25
     - A lane held with ``enable`` 0 at STM-1 and then given one CTRL write
       of ``start_rate`` OTU1 with ``enable`` 1 kept hunting at STM-1. The
       commit carried no ``enable`` drop and the hunt was not held, so it
       never loaded the new ``start_rate``.
     - medium
     - A commit that replaces settings made while ``enable`` was low holds
       the hunt one ``rclk`` cycle, so that it restarts at the new
       ``start_rate``.
     - passing: ``resets_rclk`` (the end of its compare-offset sweep on
       lane 0). The same check failed before the fix.
   * - R26
     - The read side keeps two frame-start entries, so that a second frame
       start can wait while the first is delivered. At this design's frame
       lengths the second is never filled: the shortest marked frame is
       1,215 words (the STM-1 double frame) and the buffer holds 1,024, so
       at most one frame start is ever stored. A fault in the second
       entry's logic (the mutant draw of run lane_route_4 left entry1 stuck
       invalid, survivor 30) changes no port under any line data.
     - low
     - None. The entry costs 11 flops and stays, because the RTL is frozen
       and the entry serves any frame under 1,024 words.
     - open: no run can reach it. The mutant draws of runs release_1 and
       lane_bench_1 leave it as survivor 30 again.

   * - R27
     - Release 1.1 ignores HUNT[11:8], so software written for it, the
       testbenches of release 1.1 among it, writes HUNT with those bits 0
       (the benches' fast hunt setting 0x021, the restore to 0x042). In
       release 1.2 that sets ``otu_miss_frames`` to 0, which acts as 1. An
       OTU1 lane locked after HUNT = 0x042 loses lock, counts LOF, restarts
       its buffer and leaves its group at the first errored FAS word, where
       release 1.1 kept lock through three. At a line bit error rate of
       1e-6 that is about 0.65 LOF a second.
     - medium
     - The change defines 0 as 1 for ``otu_miss_frames`` as for
       ``miss_frames``, so the value stays. The interface (section Lane
       registers) and the integration notes say that HUNT must be written
       with bits 11:8, and the benches write them.
     - passing in run release_3 at commit f290d64, on release 1.2's patched
       copies: lane ``miss_limit`` (``otu_miss_frames`` 0 loses lock at the
       first missed check with one LOF), lane ``otu`` and the top's
       ``types`` (HUNT written with bits 11:8). All three are runs of the
       current benches.
   * - R28
     - The change alone leaves the benches and the model of release 1.1.
       The lane bench expects HUNT 0x042 after reset, so ``resets`` and
       ``scan_resets`` read 0x542 and fail, and the top's ``reset_cclk``
       fails the same way. The model has one limit for every rate, and no
       run writes HUNT[11:8] or checks a loss of lock against it, so a
       mutant that takes ``miss_frames`` at every rate survives.
     - high
     - The benches, the model and the cases of release 1.2: the reset value
       0x542 and read-back of bits 11:0, the model's limit by rate, and runs
       at OTU1 and STM-16 that keep lock through one miss fewer than the
       limit and lose it at the limit. Release 1.2 applied them as patches,
       and the sources hold them since release 2.0.
     - passing in run release_3 at commit f290d64, in the bench checks of
       release 1.2's two ECO configurations: lane ``miss_limit``,
       ``miss_leave``, ``resets`` and ``scan_resets``, top ``miss_limit`` and
       ``reset_cclk``. All six are runs of the current benches of
       ``cid_lane`` and ``cid_top``.
   * - R29
     - The specification said that the values in use change once per
       complete copy and that ``copy_done`` rises no earlier than the edge
       at which the new bank is in use. The miss limit follows one ``rclk``
       cycle later. A lane locked at STM-1 given a lower ``miss_frames``
       reads ``copy_done`` 1 about 17 ns after the commit, while a missed
       check up to 205.8 ns after it is still compared with the old limit.
     - low
     - The section Register bank and its copy names the exception, and the
       copy's comment says the same. The copy is not delayed, because no
       register sequence can aim a check at that cycle.
     - passing in release 2.1: the lane's ``copy_miss`` run locks at STM-1
       clocks and commits ``miss_frames`` 1 in each ``rclk`` cycle of a
       window round a missed check; on release 2.1's RTL every check after
       ``copy_done`` reads 1 ends the lock, and on release 2.0's RTL it
       fails (``make eco-bench-2.0-bad``) at the check 186.9 ns after
       ``copy_done`` read 1, which kept lock with the old limit. Release
       2.1 acknowledges one ``rclk`` cycle later (section Register bank and
       its copy)
   * - R30
     - The specification did not say what happens when the check that
       reaches the miss limit is also the ``reject_frames``-th check without
       confirmation. The RTL and the model end the lock as a loss of frame
       and count LOF alone.
     - low
     - One sentence after the event table says so.
     - passing in release 2.1's bench: ``copy_miss`` places the third
       check after lock at ``reject_frames`` 3 with ``miss_frames`` 2, and
       counts LOF alone when the misses reach the limit there and REJECT
       alone with one miss

   * - R31
     - The spare islands add about 0.6 of a point to the lane's and the top
       region's utilization, which put the placement check outside its one
       point around the target, and the idle spare flops (50 in the lane's
       first layout, 44 at the top) were scan flops in no chain.
     - medium
     - The floorplan and placement checks judge utilization on the
       function's cells and report the islands beside it, and accept as
       idle exactly the spare flops whose every input is on their own
       island's ties (section Spare cells).
     - passing: ``check_floorplan`` and ``top-check-floorplan`` in
       release_4; ``check_floorplan-spare-bad``, a spare flop with its
       clock off the tie, must fail
   * - R32
     - A spare flop that a change joins by its clock alone stays in reset,
       because its reset shares the low tie with its clock and data. Tied
       high instead, it would leave the domain's reset.
     - medium
     - The metal-only procedure connects the reset to a net of the domain's
       reset tree after the ``scan_mode`` bypass, with fewer than eight
       sinks (section Spare cells, Metal-only use).
     - passing: gate simulation of the changed lane's netlist from random
       starts, whose ``resets`` run resets ``rclk`` alone and writes a
       register in the first core cycle after the release (lane ECO
       sign-off ``gatesim``, run release_5)
   * - R33
     - A spare flop hung on any leaf with room can take a clock gate's
       unrelated enable, and some islands have no ungated leaf with fewer
       than eight sinks within 300 um (in the lane's first layout with
       islands, five of 25 islands for ``cclk``, run record spares_1). A
       long tap makes the leaf's other sinks later, against a hold margin
       of about 0.1 ns.
     - medium
     - The procedure takes an ungated leaf, or one whose enable the change
       shares, within about 100 um, and otherwise makes the island's
       ``buf_4`` a new leaf on a branch net; the change is timed at both
       corners on sign-off's extraction.
     - passing: counted again on release 2.0's layout
       (``runs/spare_leaves_cid_lane.txt``), i19 lacks an ungated ``rclk``
       leaf with room within 100 um and 15 islands a ``cclk`` leaf; the
       change took the leaf of ``cfg_seen_q``, and the lane ECO sign-off's
       ``slack`` and ``clocks`` passed at both corners (run release_5)
   * - R34
     - A used spare flop is a flop outside every scan chain in a full-scan
       design.
     - low
     - The procedure stitches it into a chain of its domain by metal and
       writes the chain list again, or lists its loss of coverage.
     - passing: ``scan_shift`` through the changed lane's 8 chains with
       the spare in chain 5 (3,179 flops) and through the top's 36 chains
       (run release_5)
   * - R35
     - A new wire of more than about 230 um of Metal2 into a spare's gate
       (0.23 to 0.44 um2) passes the kit's antenna ratio of 200, and a
       metal-only change cannot add a diode.
     - medium
     - Every island carries two unconnected antenna diodes on its ties
       (section Spare cells, Mix).
     - passing: the spare check counts them in release_4; the change needed
       no diode, its longest new wire being 161 um of clock leaf, and the
       lane ECO sign-off's ``antenna`` check passed (run release_5)
   * - R36
     - Nothing held a later change to the metal layers.
     - medium
     - The change's sign-off configuration keeps placement, base layers,
       pins, pin order and outline under ``[frozen]`` with the used spares
       listed.
     - passing: the lane ECO sign-off's ``frozen`` with
       ``spare_i04_dff_0`` excepted, 0 cells changed and 6 nets rerouted
       against a bound of 6 (run release_5)
   * - R37
     - With band islands under the top region, the core reset's tree
       detoured at global route and repair hung chains of up to 50 slew
       buffers on it, which took the rate meters' recovery paths to
       -5.2 ns (run record spares_1).
     - high
     - The bands' stretch under the region has no island, and the reset
       ports' nets and the core reset tree route first, each held under 1.2
       times its pins' box.
     - passing: the top's global route report and sign-off ``slack`` in
       release_4
   * - R38
     - With the islands in the bands, the cells beside the channel mouths
       at the south band's corners took the last tracks there, and one or
       two gcells overflowed by a track (run record spares_1).
     - medium
     - The south band's 40 um corners beside the top region are kept free
       of cells.
     - passing: no overflow at the top's global route in release_4
   * - R39
     - The specification still gave release 2.0's ``copy_done`` latencies
       after the change, which adds one ``rclk`` cycle to every transfer.
       In the reader's model at OTU1 clocks the patched copy took 78 core
       cycles after a core reset, 83 after an ``rclk`` reset and 80 after
       power-on, against 70, 74 and 71 for release 2.0.
     - medium
     - The lane's testbench measures the three latencies on both releases'
       RTL, and section Register bank and its copy gives release 2.1's.
     - passing: the lane's ``copy_miss`` run prints them, 79, 84 to 85 and
       87 core cycles, against 68 to 69, 75 to 77 and 78 on release 2.0's
       RTL; open: a single HUNT write at STM-1 clocks took two ``rclk``
       cycles more than in release 2.0, where one was expected, and the
       cause has not been traced
   * - R40
     - An ``rclk`` reset that asserts while the last register is in
       transfer clears ``cfg_ack_q`` to the value of the pending request,
       so ``copy_done`` reads 1 for 1 to 3 core cycles before the core side
       sees the reset and sends the bank again. Release 2.0 does the same.
       The lane stays in hunt until the copy is applied, so no framing
       check uses the old bank.
     - low
     - The interface notes name the pulse (Interface, section Lane
       registers). A third core stage on ``cfg_ack``, or ``copy_done`` gated
       by the write side's live flag, would remove it and needs an RTL
       change.
     - open: no run resets ``rclk`` in the cycle of the last transfer and
       reads STATUS in every cycle
   * - R41
     - The metal-only stage's guard took a clock net through inverters
       without counting them, so a falling-edge leaf would have passed, and
       took any reset after a ``scan_mode`` bypass, so a ``cclk`` reset
       would have passed for an ``rclk`` flop.
     - low
     - The stage refuses a leaf behind an odd number of inversions and a
       reset whose bypass does not take the named domain's synchronizer.
     - passing: ``make eco-metal-bad`` refuses a gated leaf, the falling-edge
       leaf ``_10094_`` and the core reset ``net1356`` (run release_5)
   * - R42
     - The top's DEF of release 2.1 is a copy of release 2.0's, so its
       byte comparison (``make eco-top-same``) cannot fail on the real
       files, and the top's ``[frozen]`` starts from a netlist, which cannot
       judge placement or wiring.
     - low
     - The top's layout is release 2.0's by construction, and the list of
       changed masks at the top is the evidence that only the lane's metal
       and via layers differ (section Release 2.1 change).
     - passing: ``make masks`` at the top, eight metal and via layers
       changed, none below Metal1 (run release_5)
   * - R43
     - The report of the spare's paths gave clock arrivals at
       ``cfg_seen_q`` and ``cfg_ack_q`` alone, while ``cfg_ack_q`` is on
       another leaf, so the other sinks of the joined leaf and the spare's
       reset pin were not shown.
     - low
     - ``runs/eco_spare_paths.txt`` gives every sink of each joined leaf
       before and after the change and the recovery path into the spare's
       ``RESET_B``. Sign-off times both modes at both corners.
     - passing: the joined leaf's four old sinks 15 to 16 ps later at the
       slow corner, recovery +8.875 ns; lane ECO sign-off ``slack`` in
       release_5
   * - R44
     - The equivalence proof had to pair the layout's
       ``spare_i04_dff_0`` with the patched RTL's ``cfg_ack_wait_q``,
       since the names differ, while ``logic`` is left out of the lane's
       ``[frozen]``.
     - low
     - Sign-off's ``equiv`` and ``rtl`` checks compare every register.
     - passing: ``equiv`` proved 3,179 of 3,179 registers' next states,
       the spare among them (run release_5)
   * - R45
     - A gated path monitor would hold its one-cycle B3 count while its
       clock stood still, and the events add ``ev_b3`` in every ``rclk``
       cycle, so one B3 error on a plain VC-4 at STM-16 would be counted up
       to three times. An enable on ``payload`` alone would also drop the
       H3 byte of a negative justification.
     - high
     - The monitor's check gate stays open while ``b3_errors_q`` is not 0
       or an event byte is pending, and its position gate takes ``payload``
       and ``h3`` (section Power, release 3.0's measures as built).
     - passing: lane ``workload`` (one B3 per interpreter at STM-16, six
       around AU-4 #3's justifications) and an RTL comparison with release
       2.1 over all twelve lane runs, 8.4 million compares without a
       difference (run release_6)
   * - R46
     - Of the register bank's and event port's ungated flops, the
       handshake, reset-driven and pulse flops (``dirty_q``, ``cfg_up_q``,
       ``arm_q``, ``xfer_ack_q``, ``restart_q``) would break a reset of one
       domain alone or repeat a restart if gated on their obvious enables.
     - high
     - Only ``rdata_q`` (by change of the addressed register), the event
       port's local count and the status snapshot are gated, and every
       synchronizer, handshake and pulse flop stays on the free clock.
     - passing: lane ``resets`` and ``scan_resets``, top ``resets_rclk`` and
       ``reset_cclk``, and the RTL comparison with release 2.1 (run
       release_6)
   * - R47
     - At the top, ``expected`` trails a RATE_GATE write by three edges, a
       RATE_TOL write has no strobe, and a reset reloads nothing, so gates
       opened by the write alone would judge against the old counts.
     - high
     - The top's gates load on a registered write of either register and
       the cycle after it, starting open from reset. The top's gates were
       then withdrawn for the clock tree (R50), so release 3.0's top RTL is
       release 2.1's.
     - passing: top ``stm1_rate``, ``false_slow`` and ``reset_cclk`` on the
       gated top RTL (bench run of the withdrawn change); not in release
       3.0
   * - R48
     - The read enable puts ``aln_advance`` in front of ``B_MEN``, whose
       setup is about 1 ns longer than ``B_ADDR``'s, and no limit bounded
       that pin.
     - medium
     - Each half's enable is an AND-OR of a hold and an advance candidate
       held apart in synthesis, with ``aln_advance`` selecting last, as the
       flags are.
     - passing: lane sign-off ``slack`` and ``make top-flat``, where the
       loop into lane 0's macro ends at ``B_ADDR`` with +1.5 ns (run
       release_6)
   * - R49
     - A register that copies another a cycle late needs its gate open a
       cycle late, and a pulse register behind a gate would stand
       (``frame_len_q`` after ``group_type_q``, ``map_type_q``,
       ``ev_mismatch``, ``restart_q``, ``b3_errors_q``).
     - medium
     - No pulse register is gated in release 3.0. The top's followers had
       their own delayed enables in the withdrawn change.
     - passing: the RTL comparisons with release 2.1 at both levels (run
       release_6)
   * - R50
     - Eleven clock gates at the top made the tree put the top's ``cclk``
       sinks at 1.72 to 2.69 ns, 1.01 ns of skew over the strip against
       0.7 ns, and left +0.739 ns on the counter engine's path into a lane.
     - medium
     - The top's gates are withdrawn from release 3.0, whose top RTL is
       release 2.1's, and the top's repair aims at 1.0 ns.
     - passing: ``make top-flat``, ``cclk`` over the strip 1.36 to 1.80 ns
       (run release_6)
   * - R51
     - A group member's write side ignores the fill, so near a full buffer
       it can overwrite the head word that the read side holds without
       reading again, and the bench would not show it.
     - medium
     - The read side also reads while the fill is 1,008 or more, or 0
       after a wrap (``head_exposed``).
     - passing: an RTL comparison with release 2.1 under an aligner that
       holds members past full (321,000 cycles at a fill of 1,024 or more,
       no difference, and 12,681 differences without the guard); the locked
       bench has no such run
   * - R52
     - The read enable's ``zero`` term is dead, since ``run_q`` and
       ``request_q`` are never both high, and the term that serves is
       ``~valid_q``, for the first head after every restart.
     - low
     - The enable drops ``zero``.
     - passing: every run's first word after a restart, lane ``resets`` and
       top ``resets_rclk`` (run release_6)
   * - R53
     - ``c2_mismatch``, ``j1_unstable`` and ``running_q`` could lag by up to
       three ``rclk`` cycles behind a gated monitor, and ``map_data`` and
       ``csr_rdata`` while their valid is low are not defined by the
       interface.
     - low
     - The check gate opens when either flag's next value differs, and the
       mapper's and the register bank's data registers load on every
       change, so every port is cycle for cycle release 2.1's.
     - passing: the RTL comparisons with release 2.1 at both levels, every
       port in every cycle (run release_6)
   * - R54
     - A mutant that only changes power, such as a gate enable stuck at 1,
       the read enable replaced by ``run_q`` or a data register loaded in
       every cycle, survives both benches.
     - weakness
     - Listed in ``tb/pending`` with its figure where sign-off's draw finds
       one. Sign-off's ``power_mw`` goals of 13.0 mW a lane and 63.2 mW for
       the block are the only guard.
     - open: no test. A power-only change reaches no port, so neither
       bench can see it
   * - R55
     - Two frequency-locked clients with the same frame phase join at a
       distance of zero. In the decision cycle the aligner still advances
       both sides as their own words arrive, and grants membership from the
       registered distance. When one side alone delivers a word in that
       cycle, the new member is read a word off the group for good, with
       ``map_fp`` on one member's frame start only and no alarm (about one
       join in three at OTU1, in release 3.0).
     - high
     - Neither side advances in the decision cycle once the registered
       distance is zero, as in the last cycle of either hold.
     - passing: ``join_zero`` (nine joins of lane 1 to lane 0 at a distance
       of zero or one word, on every cycle of the OTU1 word pattern, with
       every member's words since its frame start compared in every cycle);
       it fails on release 3.0's RTL at the first join
   * - R56
     - A free lane read in every core cycle at STM-16 or OTU1 runs dry, but
       a word written in the cycle after the last delivery raises the fill
       to 1 before the head word is stored. The fill is then never seen at 0,
       so the lane neither restarts nor counts UNDERFLOW and delivers word
       by word at near zero latency (release 3.0).
     - medium
     - A free lane also restarts when its head word is not stored after the
       start (``aln_valid`` low).
     - passing: lane ``stm16_types`` and ``otu`` (``drain_free_lane``: one
       restart, UNDERFLOW 1, no head word below CENTER until the fill is back
       at CENTER); both fail on release 3.0's RTL

Not covered
-----------

The longest rate gate (65,535 units, 94.4 ms, about 11 million core cycles)
is beyond the simulation budget. ``stm1_rate`` uses 550 units, enough for
the 16-bit count to wrap at OTU1.

The directed reset of a group member uses ``rclk3_rst_n`` only. Loss of
frame on a member is covered by ``group_otu`` and ``pointer``.

The testbench has no Gray-bus step check of its own, because it would need
to reach inside the design. The RTL carries the step assertions.

B3 across a new data flag and during the frames before AIS is declared is
not checked, because the specification leaves the first unchecked and counts
the second.

A 20 ppm slow member (R19) is not simulated.

A failed check ends a run at the end of its time step, so a check that
fails in the run's last step can be followed by ``BENCH PASS``. The
sign-off command fails every run that prints ``BENCH FAIL``, wherever it
stands.

The lane's own bench never holds a member past near-full, as the top never
does, so a member's disabled overflow restart is not exercised. It reads
FILL but does not compare it with the ``aln_`` flags in every cycle. STM-1
and STM-4 clients run at the OTU1 word rate, not at their own.

The J1 trace filter reports a stable trace only after 48 frames in NORM,
6 ms of line time at the nominal clocks. ``j1_trace`` therefore carries its
STM-1 client on a recovered clock at the OTU1 word period, which only the
rate check notices, and checks the filter on interpreter 0 of lane 0 alone.
