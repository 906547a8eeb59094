Design review
=============

The architecture was checked before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults with a failing case were kept. R1 to R13 come from that
check, and R14 to R19 from a later reading of the architecture against the
requirements. Each fix is part of the specification.

A test marked planned has not yet passed on the current design. Testbench
runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 20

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
     - planned: ``types``, ``stm1_rate`` (several start phases, B1 count 0,
       ``map_sof`` every 1,215 words)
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
     - planned: ``resets_rclk``, ``reset_cclk`` (each reset alone in
       mid-traffic, first access after it), Gray-step assertions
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
     - planned: ``group_otu``, ``group_stm16``, ``types`` (free lanes at
       CENTER)
   * - R4
     - One member of an STM-16 group flushes. The healthy members wait for it,
       fill within 1.4 to 11.7 us and all leave, while the failed lane stays
       in and nothing lets a lane rejoin.
     - high
     - A member out of service or restarting leaves at once without
       disturbing the others and rejoins by the normal join.
     - planned: ``group_otu`` (one member out of frame and back)
   * - R5
     - After an ``rclk`` reset the copy returns to defaults while reads show
       the programmed values. A register write that waits for ``rclk`` stalls
       the register bus and every lane's configuration while that lane is
       held in reset.
     - medium
     - Writes never wait for ``rclk``. The whole bank is copied again after a
       reset of either domain, and ``STATUS.copy_done`` shows completion.
     - planned: ``resets_rclk``, ``reset_cclk``
   * - R6
     - In an STM-4c, AU-4s 2 to 4 carry the concatenation indication.
       Interpreters without concatenation states declare LOP after 8 frames,
       and B3 over one VC-4 counts about 4 false errors per frame.
     - medium
     - CONC, LOPC and AISC in every interpreter. Interpreter 0 monitors the
       whole VC-4-Xc.
     - planned: ``concat``, ``types``
   * - R7
     - A scan swap adds 14.5 um2 per flop. 3,000 lane flops raise the lane
       from 52% to 56%, and 1,500 top flops the top region from 54% to 58.5%,
       before any repair.
     - medium
     - The outline is sized with the scan flops' area counted.
     - planned: floorplan script's utilization report, within one point of
       52% and 54%
   * - R8
     - With one scan clock on every port, the crossings become same-clock
       paths. The scan flops' data arcs carry no scan-enable condition, so the
       write-pointer bits into their synchronizer show about -0.6 ns of hold
       slack in the lane.
     - medium
     - One 40 ns scan clock per port and tree (``scan_cclk``,
       ``scan_rclkN``), with the functional crossing bounds kept between them.
     - planned: shift-mode timing at both corners and both levels, and the
       flat timing script in shift mode
   * - R9
     - A new data flag on AU-4 #1 flushed the buffer, blanking all 16 AU-4s
       and the section overhead for up to 10,232 words (131.6 us) at STM-16.
       Requiring interpreter 0 in NORM kept an AU-AIS client out of service.
     - medium
     - Pointer and justification events are counted, never flushed. Service
       needs interpreter 0 settled in any state. Words left when a lane leaves
       service are discarded and counted.
     - planned: ``pointer``
   * - R10
     - The 16-bit count wraps after 786.6 us at OTU1. A 1 ms gate reads a
       correct STM-16 as 12,224 and OTU1 as 17,778 and flags both.
     - medium
     - The count is sampled at least every 32,768 core cycles into a wider
       sum over the gate. The flag is masked while the lane is out of
       service.
     - planned: ``stm1_rate``
   * - R11
     - A host reads the low half as 0xFFFFFFFF, an update carries into the
       high half, and the host sees a value 2^32 too high.
     - medium
     - Both halves come from one read of the counter memory.
     - planned: ``reset_cclk`` (counter preset near 2^32 with events
       arriving)
   * - R12
     - The match lies 3N-2 bytes after the frame start, so an uncorrected
       offset marks the wrong word. A frame-start entry not cleared fires
       again every 1,024 words. ``map_fp`` is decided before the word reaches
       ``map_data``.
     - low
     - The frame start is corrected by rate. The store holds two entries,
       each cleared when the head passes it. ``map_fp`` is delayed to
       coincide with ``map_sof``.
     - planned: ``types``, ``stm1_rate``, ``group_otu``
   * - R13
     - The lane-to-top interface needs about 120 signals, above the plan's
       limit of 100.
     - low
     - The plan gives 26 through the north band and 97 through the south
       band per lane. The tightest section holds 155 nets on about 158
       signal tracks.
     - planned: floorplan script's band report (signals per band and
       global-route overflow)
   * - R14
     - A reset or flush of lane 2 clears lane 2's core-clock flags
       asynchronously. Those flags feed the one-cycle aligner path, so the
       other lanes' next read addresses can capture an inconsistent decision
       and lose or repeat a word.
     - high
     - A reset acts asynchronously only in its own domain. The read side
       learns of a write-side reset through a synchronizer and clears on a
       core clock edge.
     - planned: ``resets_rclk`` (other lanes checked for progress and order)
   * - R15
     - A free lane at CENTER joins a group that sits at the low mark. If it
       holds while the group advances, it reaches near-full after 480 words
       and overflows after 512, well inside the 800-word skew span.
     - high
     - The joiner is drained to the low mark first. The top reads every
       lane's fill and takes the short way only where the holding side's
       room covers the distance plus 8 words, else the long way, else
       refuses the join.
     - planned: ``group_otu`` (skews 0, 100, 400 and 800 words, early and
       late), ``group_stm16``
   * - R16
     - An interpreter whose clock is gated in CONC never sees the pointer that
       ends the concatenation, so a reprovisioned client stays in CONC with
       its path monitor off.
     - medium
     - Pointer state machines stay clocked in every state while their AU-4
       exists. Only the path overhead monitor is gated in the concatenation
       states.
     - planned: ``concat`` (reprovisioned client returns to NORM)
   * - R17
     - At STM-16 four interpreters see AU-4s #1 to #4 only. The AUG-4s are
       interleaved byte by byte, so with four VC-4-4c these are four heads in
       NORM, the same as for sixteen VC-4s. The concatenation is missed, and
       interpreter 0 takes B3 over a quarter of its VC-4-4c.
     - medium
     - Interpreter 1 in a concatenation state selects VC-4-16c. Otherwise a
       decoder of AU-4 #5's pointer (three equal indications) selects
       VC-4-4c.
     - planned: ``concat``
   * - R18
     - A false framing pattern repeats at the frame length. The lane locks on
       it, the type is never confirmed, and nothing ends the lock, because the
       dwell stops at the first verified frame.
     - medium
     - ``reject_frames`` locked frames without confirmation return to hunt,
       and the hunt resumes after the rejected pattern. The dwell runs until
       the type is confirmed, so a lane that never confirms steps its rate.
     - planned: ``false_slow``
   * - R19
     - One member is slower than the rest. It holds the group back, every
       healthy member fills and reaches near-full, and the healthy members
       leave while the slow one stays.
     - medium
     - On a near-full member, the member whose count of ``rclk`` cycles
       since the group last changed differs from the others is removed
       instead.
     - planned: ``false_slow``
