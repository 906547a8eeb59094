diff -ruN a/tb/cid_lane_tb.sv b/tb/cid_lane_tb.sv
--- a/tb/cid_lane_tb.sv	2026-12-23 09:02:31.131902717 +0000
+++ b/tb/cid_lane_tb.sv	2026-12-23 11:50:25.141101630 +0000
@@ -88,6 +88,7 @@
   logic [31:0] false_rows[0:3];
   int center_setting = 512;
   int low_setting = 64;
+  real core_released = 0.0;
 
   // core clock
   initial begin
@@ -341,6 +342,7 @@
     rclk_rst_n = 1'b1;
     #(3.1);
     cclk_rst_n = 1'b1;
+    core_released = $realtime;
     repeat (4) @(posedge cclk);
     bus_check = 1;
   endtask
@@ -1478,16 +1480,32 @@
       csr_write_reg(LREG_HUNT, {20'd0, 4'd6, 4'd3, 4'd1});
       csr_read_reg(LREG_HUNT, value);
       if (value != 32'h631) fail($sformatf("HUNT reads %08h while in rclk reset", value));
+      csr_write_reg(LREG_CTRL, {28'd0, 2'(STM16), 1'b0, 1'b1});
       cycles(20 + 17 * round);
       #(phases[1 - round] * cclk_period);
       rclk_rst_n = 1'b1;
+
+      // the start rate written in the first cycle after the release must come through the copy
+      @(posedge cclk);
+      #(1);
+      csr_drive(1'b1, 1'b1, LREG_CTRL, {28'd0, 2'(OTU1), 1'b0, 1'b1});
       @(posedge cclk);
       #(1);
       csr_drive(1'b1, 1'b0, LREG_STATUS, '0);
       @(posedge cclk);
       #(1);
+      if (csr_rvalid !== 1'b1 || csr_rdata[5] || csr_rdata[6])
+        fail($sformatf("STATUS %08h right after an rclk reset", csr_rdata));
+      csr_drive(1'b1, 1'b0, LREG_CTRL, '0);
+      @(posedge cclk);
+      #(1);
       csr_drive(1'b0, 1'b0, '0, '0);
-      if (csr_rvalid !== 1'b1 || csr_rdata[5]) fail($sformatf("STATUS %08h right after an rclk reset", csr_rdata));
+      expect_read("CTRL written in the first cycle after an rclk reset", {28'd0, 2'(OTU1), 1'b0, 1'b1});
+      wait_copy();
+      repeat (4) @(posedge rclk);
+      if (sd_rate !== 2'(OTU1))
+        fail($sformatf("sd_rate %0d once the copy is done, after start_rate OTU1 was written in the first cycle after an rclk reset",
+                       sd_rate));
       wait_service(150000);
       wait_rerun(old_runs, 20000);
       expect_status(OTU1);
@@ -1541,6 +1559,290 @@
     end
   endtask
 
+  // reads of STATUS in every core cycle until copy_done is set; the edge that takes the first such read
+  task automatic poll_copy(input string what, output real taken);
+    int reads;
+    @(posedge cclk);
+    #(1);
+    csr_drive(1'b1, 1'b0, LREG_STATUS, '0);
+    reads = 0;
+    forever begin
+      @(posedge cclk);
+      taken = $realtime;
+      #(1);
+      if (csr_rvalid !== 1'b1) fail($sformatf("%s: no csr_rvalid for a read of STATUS", what));
+      if (csr_rdata[6]) break;
+      reads++;
+      if (reads > 4000) fail($sformatf("%s: STATUS %08h, the register copy is not complete", what, csr_rdata));
+    end
+    csr_drive(1'b0, 1'b0, '0, '0);
+    if (reads == 0) fail($sformatf("%s: copy_done reads 1 at once", what));
+  endtask
+
+  // a write with STATUS read in every cycle after it: the edge that takes the write, and the edge that
+  // takes the first read with copy_done set
+  task automatic write_copy(input logic [5:0] address, input logic [31:0] data, input string what, output real written,
+                            output real taken);
+    @(posedge cclk);
+    #(1);
+    csr_drive(1'b1, 1'b1, address, data);
+    @(posedge cclk);
+    written = $realtime;
+    poll_copy(what, taken);
+  endtask
+
+  // core cycles from a release to the edge that takes the first read with copy_done set
+  function automatic int edges_after(input real release_time, input real taken);
+    return int'($ceil((taken - release_time) / cclk_period));
+  endfunction
+
+  // copy_done after power-on and after each reset alone, with rclk at the OTU1 word period throughout
+  task automatic copy_latency();
+    real released;
+    real taken;
+    real places[3];
+    places = '{0.1, 0.45, 0.8};
+    u_client.clock_period = word_period(OTU1);
+    power_on();
+    poll_copy("power-on", taken);
+    $display("copy_done: %0d core cycles after power-on", edges_after(core_released, taken));
+
+    for (int index = 0; index < 3; index++) begin
+      assert_cclk();
+      cycles(30);
+      #(places[index] * cclk_period);
+      cclk_rst_n = 1'b1;
+      released = $realtime;
+      repeat (3) @(posedge cclk);
+      bus_check = 1;
+      poll_copy("cclk reset", taken);
+      $display("copy_done: %0d core cycles after cclk_rst_n", edges_after(released, taken));
+    end
+
+    for (int index = 0; index < 3; index++) begin
+      @(posedge rclk);
+      #(0.3 * word_period(OTU1));
+      rclk_rst_n = 1'b0;
+      cycles(20);
+      #(places[index] * cclk_period);
+      rclk_rst_n = 1'b1;
+      released = $realtime;
+      poll_copy("rclk reset", taken);
+      $display("copy_done: %0d core cycles after rclk_rst_n", edges_after(released, taken));
+    end
+  endtask
+
+  // STM-1 framing patterns, in line bits counted from the client's first word. The lane takes word
+  // n - 1 at the rising edge of rclk where the client has sent n words, and the hunt decides on a
+  // window one edge after it takes the window's newer word.
+  longint pattern_losses[$];
+
+  always @(posedge rclk) begin
+    if (pattern_losses.size() > 0 && u_client.history_count == pattern_losses[0]) begin
+      void'(pattern_losses.pop_front());
+      u_client.lose_frame(lost_words(STM1));
+    end
+  end
+
+  task automatic wait_words(input longint count);
+    do @(posedge rclk); while (u_client.history_count < count);
+    if (u_client.history_count != count) fail($sformatf("word %0d already sent, %0d were due", u_client.history_count, count));
+  endtask
+
+  // the pattern one byte after the next frame start at least lead words ahead; call at a rising edge
+  function automatic longint next_pattern(input int lead);
+    longint first;
+    first = 32 * u_client.history_count
+            + 8 * longint'(modulo(u_client.client.length - u_client.head_offset, u_client.client.length)) + 8;
+    while (first < 32 * (u_client.history_count + lead)) first += 8 * u_client.client.length;
+    return first;
+  endfunction
+
+  // client words sent at the rising edge that makes the check of a pattern
+  function automatic longint check_words(input longint first);
+    return (first + longint'(u_client.bit_offset)) / 32 + 3;
+  endfunction
+
+  function automatic longint frame_bits();
+    return 8 * longint'(u_client.client.length);
+  endfunction
+
+  task automatic miss_pattern(input longint first);
+    pattern_losses.push_back(first / 32);
+  endtask
+
+  task automatic read_status(output logic [31:0] status);
+    csr_read_reg(LREG_STATUS, status);
+  endtask
+
+  task automatic wait_hunt_state(input int step, input int limit, input bit locked, input string what);
+    logic [31:0] status;
+    int waited;
+    waited = 0;
+    do begin
+      cycles(step);
+      waited += step;
+      read_status(status);
+      if (waited > limit) fail($sformatf("%s: STATUS %08h, %s", what, status, locked ? "no lock" : "lock not left"));
+    end while ((status[1:0] == 2'd2) != locked);
+  endtask
+
+  // The third check after lock is also the reject_frames-th without confirmation. With a miss at the
+  // second and third it reaches miss_frames too and counts LOF alone; with one miss it is a reject.
+  task automatic reject_at_limit(input bit limit_reached);
+    logic [31:0] status;
+    longint first;
+    longint lof;
+    longint reject;
+    string what;
+    what = limit_reached ? "misses at the 2nd and 3rd checks" : "a miss at the 3rd check";
+    lof = events[EVT_LOF];
+    reject = events[EVT_REJECT];
+    wait_hunt_state(20, 8 * frame_cycles(STM1), 1'b0, what);
+    wait_hunt_state(20, 8 * frame_cycles(STM1), 1'b1, what);
+    @(posedge rclk);
+    first = next_pattern(0);
+    if (first / 32 - u_client.history_count < 400) fail($sformatf("%s: lock seen too late to find the 1st check", what));
+    first += frame_bits();
+    if (limit_reached) miss_pattern(first);
+    miss_pattern(first + frame_bits());
+    wait_words(check_words(first) + 40);
+    read_status(status);
+    if (status[1:0] != 2'd2) fail($sformatf("%s: STATUS %08h after the 2nd check", what, status));
+    wait_words(check_words(first + frame_bits()) + 40);
+    read_status(status);
+    if (status[1:0] == 2'd2) fail($sformatf("%s: STATUS %08h, still locked after the 3rd check, reject_frames 3", what, status));
+
+    // held in hunt while the counts arrive, so that no further reject follows
+    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b0});
+    settle_events();
+    if (events[EVT_LOF] - lof != (limit_reached ? 1 : 0) || events[EVT_REJECT] - reject != (limit_reached ? 0 : 1))
+      fail($sformatf("%s at reject_frames 3 and miss_frames 2: LOF %0d, REJECT %0d", what, events[EVT_LOF] - lof,
+                     events[EVT_REJECT] - reject));
+    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b1});
+  endtask
+
+  // A lower miss_frames committed in each rclk cycle around a missed check. A check made after
+  // copy_done reads 1 must compare with the new limit, and one made before the write with the old.
+  task automatic commit_around_check(input int edges_ahead, input longint points, output real written, output real taken,
+                                     output real check_time, output bit lost);
+    logic [31:0] status;
+    longint first;
+    longint check;
+    real word_time;
+    word_time = word_period(STM1);
+    wait_hunt_state(200, 4 * frame_cycles(STM1), 1'b1, "miss_frames 3");
+    expect_losses(points);
+    @(posedge rclk);
+    first = next_pattern(edges_ahead + 8);
+    check = check_words(first);
+    miss_pattern(first);
+    wait_words(check - edges_ahead);
+    check_time = $realtime + edges_ahead * word_time;
+    write_copy(LREG_HUNT, 32'h511, "miss_frames 1 written in lock", written, taken);
+
+    // one miss against miss_frames 3 keeps lock, against 1 ends it
+    #(((check_time > taken) ? check_time : taken) + 20.0 * word_time - $realtime);
+    read_status(status);
+    lost = status[1:0] != 2'd2;
+    if (check_time > taken && !lost)
+      fail($sformatf("the missed check %.1f ns after copy_done read 1 kept lock with miss_frames 1 committed: it used the old miss limit",
+                     check_time - taken));
+    if (check_time < written && lost)
+      fail($sformatf("lock lost at a single missed check %.1f ns before miss_frames 1 was written", written - check_time));
+
+    // the next check comes long after copy_done, and its second miss ends lock at 1 but not at 3
+    if (!lost) begin
+      @(posedge rclk);
+      first = next_pattern(0);
+      miss_pattern(first);
+      wait_words(check_words(first) - 4);
+      read_status(status);
+      if (status[1:0] != 2'd2) fail($sformatf("STATUS %08h, lock lost before the next missed check once miss_frames 1 is in use", status));
+      wait_words(check_words(first) + 20);
+      read_status(status);
+      if (status[1:0] == 2'd2)
+        fail($sformatf("STATUS %08h, the second missed check after copy_done read 1 kept lock with miss_frames 1 committed", status));
+    end
+    csr_write_reg(LREG_HUNT, 32'h531);
+  endtask
+
+  // an event takes up to 271 rclk cycles to reach the port at STM-1
+  task automatic expect_losses(input longint points);
+    if (events[EVT_LOF] != points || events[EVT_REJECT] != 0)
+      fail($sformatf("LOF %0d and REJECT %0d after %0d losses of frame", events[EVT_LOF], events[EVT_REJECT], points));
+  endtask
+
+  task automatic commit_sweep();
+    real word_time;
+    real written;
+    real taken;
+    real check_time;
+    real latency;
+    bit lost;
+    logic [3:0] seen;
+    string outcome[2];
+    int steps[$];
+    int last_cycle;
+    word_time = word_period(STM1);
+
+    // the copy's latency from an rclk edge sets the write times of the sweep
+    wait_hunt_state(200, 4 * frame_cycles(STM1), 1'b1, "miss_frames 3");
+    @(posedge rclk);
+    latency = $realtime;
+    write_copy(LREG_HUNT, 32'h531, "HUNT written in lock", written, taken);
+    latency = taken - latency;
+    last_cycle = int'($ceil(latency / word_time));
+    for (int step = last_cycle - 2; step <= last_cycle + 2; step++) steps.push_back(step);
+    steps.push_back(0);
+
+    seen = '0;
+    outcome = '{"kept until the next", "lost at that check"};
+    foreach (steps[index]) begin
+      commit_around_check(steps[index], index, written, taken, check_time, lost);
+      $display("missed check %.1f ns after miss_frames 1 was written and %.1f ns after copy_done read 1: lock %s",
+               check_time - written, check_time - taken, outcome[lost]);
+      if (check_time < written) seen[0] = 1;
+      else if (check_time < taken) seen[1] = 1;
+      else if (check_time < taken + word_time) seen[2] = 1;
+      else seen[3] = 1;
+    end
+    cycles(300 * 24);
+    expect_losses(steps.size());
+    if (seen != 4'hF)
+      fail($sformatf("the commit sweep left cases out: check before the write %0d, before copy_done %0d, in the rclk cycle after it %0d, later %0d",
+                     seen[0], seen[1], seen[2], seen[3]));
+  endtask
+
+  // copy_done latency, then a lane that never confirms, at the OTU1 word period with the reject at
+  // the third check and at STM-1 clocks for the miss limit's commit
+  task automatic test_copy_miss();
+    copy_latency();
+
+    u_client.line_period = word_period(OTU1);
+    policy = FREE;
+    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b0});
+    csr_write_reg(LREG_HUNT, 32'h521);
+    csr_write_reg(LREG_DWELL, 32'h00FF_FFFF);
+    csr_write_reg(LREG_CONFIRM, {8'd0, 8'd3, 8'd2, 8'd255});
+    start_client(13, 5);
+    clear_events();
+    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b1});
+    reject_at_limit(1'b1);
+    reject_at_limit(1'b0);
+
+    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b0});
+    u_client.clock_period = 0.0;
+    u_client.line_period = 0.0;
+    csr_write_reg(LREG_HUNT, 32'h531);
+    csr_write_reg(LREG_CONFIRM, {8'd0, 8'd0, 8'd2, 8'd255});
+    cycles(300);
+    start_client(13, 5);
+    clear_events();
+    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b1});
+    commit_sweep();
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     $readmemh("tests/cases/clients.hex", clients);
@@ -1560,6 +1862,7 @@
       end
       "miss_limit": test_miss_limit(1'b0);
       "miss_leave": test_miss_limit(1'b1);
+      "copy_miss": test_copy_miss();
       "scan_resets": begin
         scan_mode = 1'b1;
         power_on();
diff -ruN a/tb/cid_tb.sv b/tb/cid_tb.sv
--- a/tb/cid_tb.sv	2026-12-23 09:02:31.132350373 +0000
+++ b/tb/cid_tb.sv	2026-12-23 09:47:06.435297200 +0000
@@ -833,6 +833,21 @@
       fail($sformatf("lane 0 gave %0d frame starts in %0d words", u_client0.sof_seen, u_client0.delivered));
   endtask
 
+  // the hunt restarts at start_rate one rclk cycle after the copy commits, and the lane is still at STM-1 then
+  task automatic expect_start_rate(input int lane, input int rate);
+    logic [31:0] status;
+    longint start;
+    start = cycle;
+    do begin
+      lane_status(lane, status);
+      if (cycle - start > 5000) fail($sformatf("lane %0d STATUS %08h, the register copy is not complete after its rclk reset", lane, status));
+    end while (!status[6]);
+    cycles(4 * 24);
+    if ((({sd3_rate, sd2_rate, sd1_rate, sd0_rate} >> (2 * lane)) & 8'd3) != 8'(rate))
+      fail($sformatf("sd%0d_rate %0d once the copy is done, after start_rate %0d was written in the first cycle after the rclk reset",
+                     lane, ({sd3_rate, sd2_rate, sd1_rate, sd0_rate} >> (2 * lane)) & 8'd3, rate));
+  endtask
+
   // each rclk reset alone, at several phases, with an access right after it ends
   task automatic test_resets_rclk();
     int skew[4];
@@ -863,6 +878,7 @@
       lane = (round + 1) % 4;
       old_runs[lane] = runs(lane);
       allow_restart(lane);
+      if (round == 3) lane_write(lane, LREG_CTRL, {28'd0, 2'(STM16), 1'b0, 1'b1});
       aligned_expect[lane] = 1'b0;
       untouched[lane] = 1'b0;
       at_phase(phases[round]);
@@ -885,6 +901,7 @@
         lane_read((lane + 1) % 4, LREG_HUNT, value);
         if (value != 32'h221) fail($sformatf("lane %0d HUNT reads %08h", (lane + 1) % 4, value));
         lane_write((lane + 1) % 4, LREG_PATH, 32'h02);
+        lane_write(lane, LREG_CTRL, {28'd0, 2'(STM16), 1'b0, 1'b1});
         if (lane == 3) begin
           lane_write(3, LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'd96});
           lane_center[3] = 96;
@@ -896,11 +913,17 @@
       end
       rclk_rst_n[lane] = 1'b1;
 
-      // first cycle after the release
+      // the start rate written in the first cycle after the release must come through the copy
       @(posedge cclk);
+      lane_write(lane, LREG_CTRL, {28'd0, 2'(OTU1), 1'b0, 1'b1});
+      lane_read(lane, LREG_CTRL, value);
+      if (value != {28'd0, 2'(OTU1), 1'b0, 1'b1}) fail($sformatf("lane %0d CTRL reads %08h right after its rclk reset", lane, value));
       lane_read(lane, LREG_STATUS, value);
       if (value[5]) fail($sformatf("lane %0d in service right after its rclk reset, STATUS %08h", lane, value));
-      check_progress(untouched, 1500);
+      fork
+        expect_start_rate(lane, OTU1);
+        check_progress(untouched, 1500);
+      join
     end
 
     // every lane re-enters service with its own settings, and the members align again
diff -ruN a/tb/cid_tb_client.sv b/tb/cid_tb_client.sv
--- a/tb/cid_tb_client.sv	2026-12-23 09:02:31.132491593 +0000
+++ b/tb/cid_tb_client.sv	2026-12-23 09:02:38.660961014 +0000
@@ -19,6 +19,7 @@
   int bit_offset = 0;
   real ppm = 0.0;
   real line_period = 0.0;
+  real clock_period = 0.0;
   bit quiet = 0;
   bit running = 0;
   bit crc_checked = 1;
@@ -127,12 +128,14 @@
   // The word rate follows sd_rate, and a client is recovered only at its own rate. Edges lie on a
   // grid of the half period from time zero, so that lanes at one rate share their edges whatever
   // rates they stepped through; that halves the simulation time of OTU1 lanes. A quiet lane gets
-  // no recovered clock at all.
+  // no recovered clock at all. A clock_period holds the recovered clock at one period whatever
+  // sd_rate asks for.
   initial begin
     real half;
     real next_edge;
     forever begin
-      if (running && sd_rate == 2'(client_rate)) half = word_period_of(client_rate) * (1.0 + ppm * 1.0e-6) / 2.0;
+      if (clock_period > 0.0) half = clock_period / 2.0;
+      else if (running && sd_rate == 2'(client_rate)) half = word_period_of(client_rate) * (1.0 + ppm * 1.0e-6) / 2.0;
       else half = word_period(int'(sd_rate)) / 2.0;
       next_edge = ($floor($realtime / half + 0.5) + 1.0) * half;
       #(next_edge - $realtime);
