--- a/tb/cid_lane_tb.sv
+++ b/tb/cid_lane_tb.sv
@@ -4,7 +4,6 @@
   import cid_pkg::*;
   import cid_tb_pkg::*;
 
-  localparam logic [31:0] HUNT_RESET = 32'h0000_0042;
   localparam int FREE = 0;
   localparam int MEMBER = 1;
   localparam int HOLD = 2;
@@ -362,7 +361,7 @@
   // fast hunt settings; dwell in rclk cycles of the rate being tried
   task automatic program_lane(input int rate, input int center, input int dwell, input bit auto_step);
     csr_write_reg(LREG_CTRL, {28'd0, 2'(rate), auto_step, 1'b0});
-    csr_write_reg(LREG_HUNT, {24'd0, 4'd2, 4'd1});
+    csr_write_reg(LREG_HUNT, {20'd0, 4'd2, 4'd2, 4'd1});
     csr_write_reg(LREG_DWELL, 32'(dwell));
     csr_write_reg(LREG_CONFIRM, {8'd0, 8'd6, 8'd2, 8'd1});
     csr_write_reg(LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'(center)});
@@ -918,6 +917,149 @@
     hold_and_offsets();
   endtask
 
+  // miss-limit runs of the model's plan
+  logic [31:0] miss_rows[0:4 * MISS_ROWS];
+  int miss_plans = 0;
+
+  task automatic read_miss_plans();
+    for (int row = 0; row <= 4 * MISS_ROWS; row++) miss_rows[row] = 32'hFFFF_FFFF;
+    $readmemh(MISS_CASES, miss_rows);
+    while (miss_plans < MISS_ROWS && miss_rows[4 * miss_plans] !== 32'hFFFF_FFFF) miss_plans++;
+    if (miss_plans == 0 || $isunknown(miss_rows[0])) fail({"no miss-limit plan read from ", MISS_CASES});
+  endtask
+
+  task automatic wait_lock(input int rate, input string what);
+    logic [31:0] status;
+    int waited;
+    waited = 0;
+    do begin
+      cycles(200);
+      waited += 200;
+      csr_read_reg(LREG_STATUS, status);
+      if (waited > 4 * frame_cycles(rate)) fail($sformatf("%s: STATUS %08h, no lock at rate %0d", what, status, rate));
+    end while (status[1:0] != 2'd2 || status[3:2] != 2'(rate));
+  endtask
+
+  // the check at the next frame start misses; STATUS is read well before the check after it
+  task automatic miss_check(input int rate, input int number, input bit locked, input string what);
+    logic [31:0] status;
+    u_client.frame_start();
+    u_client.lose_frame(lost_words(rate));
+    cycles(600);
+    csr_read_reg(LREG_STATUS, status);
+    if (locked && status[1:0] != 2'd2) fail($sformatf("%s: STATUS %08h, lock lost at missed check %0d", what, status, number));
+    if (!locked && status[1:0] == 2'd2) fail($sformatf("%s: STATUS %08h, still locked after missed check %0d", what, status, number));
+  endtask
+
+  task automatic miss_settings(input int rate, input logic [11:0] hunt, input bit step);
+    csr_write_reg(LREG_CTRL, {28'd0, 2'(rate), step, 1'b0});
+    csr_write_reg(LREG_HUNT, 32'(hunt));
+    csr_write_reg(LREG_DWELL, step ? 32'(8 * words_per_sof(rate)) : 32'd1000000);
+    csr_write_reg(LREG_CONFIRM, {8'd0, 8'd0, 8'd2, step ? 8'd255 : 8'd1});
+  endtask
+
+  // Reject is off, so that only missed checks end lock. The rate step comes from the dwell of a lock
+  // that cannot confirm, with misses at every check until then.
+  task automatic miss_run(input miss_plan plan, input int offset);
+    int rate;
+    int misses;
+    logic [31:0] status;
+    string what;
+    rate = clients[8 * plan.client];
+    what = $sformatf("client %0d, HUNT %03h, action %0d after %0d misses, HUNT %03h", plan.client, plan.hunt, plan.action,
+                     plan.pending, plan.hunt_after);
+    confirmed_type = -1;
+    u_client.allow_restart();
+    miss_settings(rate, plan.hunt, plan.action == RATE_STEP);
+    cycles(300);
+    start_client(plan.client, offset);
+    u_client.allow_restart();
+    clear_events();
+    csr_write_reg(LREG_CTRL, {28'd0, 2'(rate), plan.action == RATE_STEP, 1'b1});
+    wait_lock(rate, what);
+    for (int miss = 1; miss <= plan.pending; miss++) miss_check(rate, miss, 1'b1, what);
+
+    case (plan.action)
+      HUNT_WRITE: csr_write_reg(LREG_HUNT, 32'(plan.hunt_after));
+      RATE_STEP: begin
+        misses = plan.pending;
+        forever begin
+          u_client.frame_start();
+          u_client.lose_frame(lost_words(rate));
+          misses++;
+          cycles(600);
+          csr_read_reg(LREG_STATUS, status);
+          if (status[3:2] != 2'(rate)) break;
+          if (status[1:0] != 2'd2 || misses >= 14) fail($sformatf("%s: STATUS %08h after missed check %0d", what, status, misses));
+        end
+        if (misses <= plan.pending) fail($sformatf("%s: the rate stepped after %0d missed checks", what, misses - 1));
+        if (status[1:0] != 2'd0) fail($sformatf("%s: STATUS %08h, not in hunt after the rate step", what, status));
+      end
+      RCLK_RESET: begin
+        u_client.allow_restart();
+        #(0.3 * word_period(rate));
+        rclk_rst_n = 1'b0;
+        cycles(20);
+        rclk_rst_n = 1'b1;
+      end
+      ENABLE_LOW: begin
+        u_client.allow_restart();
+        csr_write_reg(LREG_CTRL, {28'd0, 2'(rate), 1'b0, 1'b0});
+        cycles(300);
+        csr_read_reg(LREG_STATUS, status);
+        if (status[1:0] != 2'd0) fail($sformatf("%s: STATUS %08h, not in hunt with enable low", what, status));
+      end
+      CCLK_RESET: begin
+        u_client.allow_restart();
+        assert_cclk();
+        cycles(30);
+        cclk_rst_n = 1'b1;
+        cycles(4);
+        bus_check = 1;
+        center_setting = 512;
+        wait_copy();
+        csr_read_reg(LREG_HUNT, status);
+        if (status != HUNT_RESET) fail($sformatf("%s: HUNT reads %08h after a cclk reset", what, status));
+        csr_read_reg(LREG_STATUS, status);
+        if (status[1:0] != 2'd2) fail($sformatf("%s: STATUS %08h, lock lost at a cclk reset", what, status));
+      end
+      default: ;
+    endcase
+
+    // a leave counts no LOF, and the lane locks again with the misses dropped
+    if (plan.action == RATE_STEP || plan.action == RCLK_RESET || plan.action == ENABLE_LOW) begin
+      settle_events();
+      expect_event(EVT_LOF, 0);
+      u_client.allow_restart();
+      miss_settings(rate, plan.hunt_after, 1'b0);
+      csr_write_reg(LREG_CTRL, {28'd0, 2'(rate), 1'b0, 1'b1});
+      wait_lock(rate, what);
+      if (plan.action == RATE_STEP) expect_event(EVT_RATE_STEP, 1);
+    end
+
+    u_client.allow_restart();
+    for (int miss = 1; miss <= plan.lost_at; miss++) miss_check(rate, miss, miss < plan.lost_at, what);
+    settle_events();
+    if (events[EVT_LOF] != plan.lof) fail($sformatf("%s: LOF counted %0d times, the model gives %0d", what, events[EVT_LOF], plan.lof));
+  endtask
+
+  // the plan's limits and HUNT writes, or its leaves and resets; STM-16 runs at the OTU1 word period
+  task automatic test_miss_limit(input bit leaves);
+    miss_plan plan;
+    u_client.line_period = word_period(OTU1);
+    read_miss_plans();
+    power_on();
+    wait_copy();
+    policy = FREE;
+    csr_write_reg(LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'd128});
+    center_setting = 128;
+    for (int index = 0; index < miss_plans; index++) begin
+      plan = miss_plan_of(miss_rows, index);
+      if ((plan.action != NO_ACTION && plan.action != HUNT_WRITE) == leaves)
+        miss_run(plan, (7 * index + 3) % 32);
+    end
+  endtask
+
   // enable low with a new start rate, while map_type keeps the type last confirmed; then the pattern at
   // each of the 32 compare offsets on a quiet line, with an enable written 0 and 1 after each find
   task automatic hold_and_offsets();
@@ -1223,7 +1365,7 @@
   task automatic cclk_writes(input real where, input int first);
     assert_cclk();
     #(1);
-    if (first == 1) csr_drive(1'b1, 1'b1, LREG_HUNT, 32'h0000_0037);
+    if (first == 1) csr_drive(1'b1, 1'b1, LREG_HUNT, 32'h0000_0A37);
     @(posedge cclk);
     schedule_release(1'b1, where, cclk_period);
     for (int edge_number = 1; edge_number <= first + 3; edge_number++) begin
@@ -1232,7 +1374,7 @@
         expect_read($sformatf("HUNT written at edge %0d of a release %.2f ns from edge 0", first - 1, where), HUNT_RESET);
       if (edge_number - 1 == first + 2)
         expect_read($sformatf("DWELL written at edge %0d of a release %.2f ns from edge 0", first, where), 32'h0012_3456);
-      if (edge_number == first - 1) csr_drive(1'b1, 1'b1, LREG_HUNT, 32'h0000_0037);
+      if (edge_number == first - 1) csr_drive(1'b1, 1'b1, LREG_HUNT, 32'h0000_0A37);
       else if (edge_number == first) csr_drive(1'b1, 1'b1, LREG_DWELL, 32'h0012_3456);
       else if (edge_number == first + 1) csr_drive(1'b1, 1'b0, LREG_HUNT, '0);
       else if (edge_number == first + 2) csr_drive(1'b1, 1'b0, LREG_DWELL, '0);
@@ -1283,7 +1425,10 @@
   task automatic expect_bank();
     logic [31:0] written[6];
     logic [31:0] values[8];
-    written = '{32'h0000_0008, 32'h0000_00A5, 32'h00C3_5A96, 32'h0011_0907, 32'h0082_4C7B, 32'h0000_0041};
+    written = '{32'h0000_0008, 32'h0000_0BA5, 32'h00C3_5A96, 32'h0011_0907, 32'h0082_4C7B, 32'h0000_0041};
+    csr_write_reg(LREG_HUNT, 32'hFFFF_FFFF);
+    csr_read_reg(LREG_HUNT, values[0]);
+    if (values[0] != 32'h0000_0FFF) fail($sformatf("HUNT reads %08h after all ones were written", values[0]));
     for (int address = 0; address < 6; address++) csr_write_reg(6'(address), written[address] | 32'hC000_0000);
     csr_write_reg(LREG_STATUS, 32'hFFFF_FFFF);
     csr_write_reg(LREG_FILL, 32'hFFFF_FFFF);
@@ -1298,7 +1443,7 @@
   task automatic expect_defaults();
     logic [31:0] values[8];
     logic [31:0] expected[6];
-    expected = '{32'h0000_0003, 32'h0000_0042, 32'h000F_FFFF, 32'h0020_0208, 32'h0201_0200, 32'h0000_0002};
+    expected = '{32'h0000_0003, HUNT_RESET, 32'h000F_FFFF, 32'h0020_0208, 32'h0201_0200, 32'h0000_0002};
     csr_burst(6, '{0, 0, 0, 0, 0, 0, 0, 0}, '{6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0},
               values);
     for (int address = 0; address < 6; address++)
@@ -1330,9 +1475,9 @@
       #(0.01);
       if (sd_rate !== 2'(STM1)) fail($sformatf("sd_rate %0d at the assertion of rclk_rst_n", sd_rate));
       cycles(3);
-      csr_write_reg(LREG_HUNT, {24'd0, 4'd3, 4'd1});
+      csr_write_reg(LREG_HUNT, {20'd0, 4'd6, 4'd3, 4'd1});
       csr_read_reg(LREG_HUNT, value);
-      if (value != 32'h31) fail($sformatf("HUNT reads %08h while in rclk reset", value));
+      if (value != 32'h631) fail($sformatf("HUNT reads %08h while in rclk reset", value));
       cycles(20 + 17 * round);
       #(phases[1 - round] * cclk_period);
       rclk_rst_n = 1'b1;
@@ -1347,7 +1492,7 @@
       wait_rerun(old_runs, 20000);
       expect_status(OTU1);
       csr_read_reg(LREG_HUNT, value);
-      if (value != 32'h31) fail($sformatf("HUNT reads %08h after an rclk reset", value));
+      if (value != 32'h631) fail($sformatf("HUNT reads %08h after an rclk reset", value));
       settle_events();
       expect_event(EVT_LOF, 0);
       if (events[EVT_DISCARD] < center_setting - 12 || events[EVT_DISCARD] > center_setting + 12)
@@ -1382,7 +1527,7 @@
       // own settings again, without a rising enable, and a restart to take the new CENTER
       old_runs = u_client.runs;
       u_client.allow_restart();
-      csr_write_reg(LREG_HUNT, {24'd0, 4'd2, 4'd1});
+      csr_write_reg(LREG_HUNT, {20'd0, 4'd2, 4'd2, 4'd1});
       csr_write_reg(LREG_DWELL, 32'd1000000);
       csr_write_reg(LREG_CONFIRM, {8'd0, 8'd6, 8'd2, 8'd1});
       csr_write_reg(LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'd128});
@@ -1413,6 +1558,8 @@
         releases(3);
         traffic_resets(3);
       end
+      "miss_limit": test_miss_limit(1'b0);
+      "miss_leave": test_miss_limit(1'b1);
       "scan_resets": begin
         scan_mode = 1'b1;
         power_on();
--- a/tb/cid_tb.sv
+++ b/tb/cid_tb.sv
@@ -320,7 +320,7 @@
   // fast hunt settings; dwell in rclk cycles of the rate being tried
   task automatic program_lane(input int lane, input int rate, input int center, input int dwell, input bit auto_step);
     lane_write(lane, LREG_CTRL, {28'd0, 2'(rate), auto_step, 1'b0});
-    lane_write(lane, LREG_HUNT, {24'd0, 4'd2, 4'd1});
+    lane_write(lane, LREG_HUNT, {20'd0, 4'd2, 4'd2, 4'd1});
     lane_write(lane, LREG_DWELL, 32'(dwell));
     lane_write(lane, LREG_CONFIRM, {8'd0, 8'd6, 8'd2, 8'd1});
     lane_write(lane, LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'(center)});
@@ -879,11 +879,11 @@
       // the bank stays writable while the write side is held, and so do the other lanes
       if (round < 3) begin
         cycles(3);
-        lane_write(lane, LREG_HUNT, {24'd0, 4'd2, 4'd1});
+        lane_write(lane, LREG_HUNT, {20'd0, 4'd2, 4'd2, 4'd1});
         lane_read(lane, LREG_HUNT, value);
-        if (value[7:0] != 8'h21) fail($sformatf("lane %0d HUNT reads %08h while in rclk reset", lane, value));
+        if (value != 32'h221) fail($sformatf("lane %0d HUNT reads %08h while in rclk reset", lane, value));
         lane_read((lane + 1) % 4, LREG_HUNT, value);
-        if (value[7:0] != 8'h21) fail($sformatf("lane %0d HUNT reads %08h", (lane + 1) % 4, value));
+        if (value != 32'h221) fail($sformatf("lane %0d HUNT reads %08h", (lane + 1) % 4, value));
         lane_write((lane + 1) % 4, LREG_PATH, 32'h02);
         if (lane == 3) begin
           lane_write(3, LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'd96});
@@ -909,7 +909,7 @@
       wait_service(index, 10000);
       expect_status(index, OTU1);
       lane_read(index, LREG_HUNT, value);
-      if (value[7:0] != 8'h21) fail($sformatf("lane %0d HUNT reads %08h after its reset", index, value));
+      if (value != 32'h221) fail($sformatf("lane %0d HUNT reads %08h after its reset", index, value));
     end
     wait_aligned(4'h7, 60000);
     aligned_expect = 4'h7;
@@ -925,7 +925,7 @@
   task automatic expect_defaults(input int lane);
     logic [31:0] value;
     logic [31:0] expected[6];
-    expected = '{32'h0000_0003, 32'h0000_0042, 32'h000F_FFFF, 32'h0020_0208, 32'h0201_0200, 32'h0000_0002};
+    expected = '{32'h0000_0003, HUNT_RESET, 32'h000F_FFFF, 32'h0020_0208, 32'h0201_0200, 32'h0000_0002};
     for (int address = 0; address < 6; address++) begin
       lane_read(lane, 6'(address), value);
       if (value != expected[address])
@@ -945,8 +945,11 @@
   task automatic expect_bank(input int lane);
     logic [31:0] value;
     logic [31:0] written[6];
-    written = '{32'h0000_0000 | 32'(lane << 2), 32'h0000_00A5 ^ 32'(lane), 32'h00C3_5A96 ^ 32'(lane),
+    written = '{32'h0000_0000 | 32'(lane << 2), 32'h0000_0BA5 ^ 32'(lane << 8), 32'h00C3_5A96 ^ 32'(lane),
                 32'h0011_0907 ^ 32'(lane), 32'h0082_4C7B ^ 32'(lane << 4), 32'h0000_0040 | 32'(lane)};
+    lane_write(lane, LREG_HUNT, 32'hFFFF_FFFF);
+    lane_read(lane, LREG_HUNT, value);
+    if (value != 32'h0000_0FFF) fail($sformatf("lane %0d HUNT reads %08h after all ones were written", lane, value));
     for (int address = 0; address < 6; address++) lane_write(lane, 6'(address), written[address] | 32'hC000_0000);
     lane_write(lane, LREG_STATUS, 32'hFFFF_FFFF);
     lane_write(lane, LREG_FILL, 32'hFFFF_FFFF);
@@ -958,7 +961,7 @@
     lane_read(lane, 6'h07, value);
     if (value != 0) fail($sformatf("lane %0d unused address 7 reads %08h", lane, value));
     lane_write(lane, LREG_CTRL, 32'h0000_0003);
-    lane_write(lane, LREG_HUNT, 32'h0000_0042);
+    lane_write(lane, LREG_HUNT, HUNT_RESET);
     lane_write(lane, LREG_DWELL, 32'h000F_FFFF);
     lane_write(lane, LREG_CONFIRM, 32'h0020_0208);
     lane_write(lane, LREG_BUFFER, 32'h0201_0200);
@@ -1128,7 +1131,7 @@
       lane_read(1, LREG_BUFFER, value);
       if (value[9:0] != 10'd512) fail($sformatf("lane 1 BUFFER reads %08h after cclk reset", value));
       lane_read(1, LREG_HUNT, value);
-      if (value[7:0] != 8'h42) fail($sformatf("lane 1 HUNT reads %08h after cclk reset", value));
+      if (value != HUNT_RESET) fail($sformatf("lane 1 HUNT reads %08h after cclk reset", value));
       if (round == 0) begin
         expect_defaults(1);
         expect_refusals();
@@ -1806,6 +1809,151 @@
     expect_counter(0, EVT_B1, 0);
   endtask
 
+  // miss-limit runs of the model's plan, four lanes at a time
+  logic [31:0] miss_rows[0:4 * MISS_ROWS];
+  int miss_plans = 0;
+
+  task automatic read_miss_plans();
+    for (int row = 0; row <= 4 * MISS_ROWS; row++) miss_rows[row] = 32'hFFFF_FFFF;
+    $readmemh(MISS_CASES, miss_rows);
+    while (miss_plans < MISS_ROWS && miss_rows[4 * miss_plans] !== 32'hFFFF_FFFF) miss_plans++;
+    if (miss_plans == 0 || $isunknown(miss_rows[0])) fail({"no miss-limit plan read from ", MISS_CASES});
+  endtask
+
+  // string locals of tasks that run side by side are shared by the simulator, so labels are made at once
+  function automatic string miss_label(input int lane, input miss_plan plan);
+    return $sformatf("lane %0d, client %0d, HUNT %03h, action %0d after %0d misses, HUNT %03h", lane, plan.client, plan.hunt,
+                     plan.action, plan.pending, plan.hunt_after);
+  endfunction
+
+  task automatic wait_lock(input int lane, input int rate, input miss_plan plan);
+    logic [31:0] status;
+    int waited;
+    waited = 0;
+    do begin
+      cycles(200);
+      waited += 200;
+      lane_status(lane, status);
+      if (waited > 4 * frame_cycles(OTU1) * words_per_sof(rate) / 4080)
+        fail($sformatf("%s: STATUS %08h, no lock at rate %0d", miss_label(lane, plan), status, rate));
+    end while (status[1:0] != 2'd2 || status[3:2] != 2'(rate));
+  endtask
+
+  // the check at the next frame start misses; STATUS is read well before the check after it
+  task automatic miss_check(input int lane, input int rate, input int number, input bit locked, input miss_plan plan);
+    logic [31:0] status;
+    frame_start(lane);
+    lose_frame(lane, lost_words(rate));
+    cycles(600);
+    lane_status(lane, status);
+    if (locked && status[1:0] != 2'd2)
+      fail($sformatf("%s: STATUS %08h, lock lost at missed check %0d", miss_label(lane, plan), status, number));
+    if (!locked && status[1:0] == 2'd2)
+      fail($sformatf("%s: STATUS %08h, still locked after missed check %0d", miss_label(lane, plan), status, number));
+  endtask
+
+  task automatic miss_settings(input int lane, input int rate, input logic [11:0] hunt, input bit step);
+    lane_write(lane, LREG_CTRL, {28'd0, 2'(rate), step, 1'b0});
+    lane_write(lane, LREG_HUNT, 32'(hunt));
+    lane_write(lane, LREG_DWELL, step ? 32'(8 * words_per_sof(rate)) : 32'd1000000);
+    lane_write(lane, LREG_CONFIRM, {8'd0, 8'd0, 8'd2, step ? 8'd255 : 8'd1});
+  endtask
+
+  // As at the lane, with reject off and the rate step from the dwell of a lock that cannot confirm.
+  // The clients run at the OTU1 word period.
+  task automatic miss_run(input int lane, input miss_plan plan, input int offset);
+    int rate;
+    int misses;
+    logic [31:0] status;
+    logic [63:0] count;
+    rate = clients[8 * plan.client];
+    allow_restart(lane);
+    miss_settings(lane, rate, plan.hunt, plan.action == RATE_STEP);
+    cycles(300);
+    start_client(lane, plan.client, offset, 0, 0.0);
+    allow_restart(lane);
+    counter_clear(lane, EVT_LOF, count);
+    counter_clear(lane, EVT_RATE_STEP, count);
+    lane_write(lane, LREG_CTRL, {28'd0, 2'(rate), plan.action == RATE_STEP, 1'b1});
+    wait_lock(lane, rate, plan);
+    for (int miss = 1; miss <= plan.pending; miss++) miss_check(lane, rate, miss, 1'b1, plan);
+
+    case (plan.action)
+      HUNT_WRITE: lane_write(lane, LREG_HUNT, 32'(plan.hunt_after));
+      RATE_STEP: begin
+        misses = plan.pending;
+        forever begin
+          frame_start(lane);
+          lose_frame(lane, lost_words(rate));
+          misses++;
+          cycles(600);
+          lane_status(lane, status);
+          if (status[3:2] != 2'(rate)) break;
+          if (status[1:0] != 2'd2 || misses >= 14)
+            fail($sformatf("%s: STATUS %08h after missed check %0d", miss_label(lane, plan), status, misses));
+        end
+        if (misses <= plan.pending) fail($sformatf("%s: the rate stepped after %0d missed checks", miss_label(lane, plan), misses - 1));
+        if (status[1:0] != 2'd0) fail($sformatf("%s: STATUS %08h, not in hunt after the rate step", miss_label(lane, plan), status));
+      end
+      RCLK_RESET: begin
+        allow_restart(lane);
+        at_phase(0.4);
+        rclk_rst_n[lane] = 1'b0;
+        cycles(20);
+        rclk_rst_n[lane] = 1'b1;
+      end
+      default: ;
+    endcase
+
+    // a leave counts no LOF, and the lane locks again with the misses dropped
+    if (plan.action == RATE_STEP || plan.action == RCLK_RESET) begin
+      cycles(3000);
+      expect_counter(lane, EVT_LOF, 0);
+      allow_restart(lane);
+      miss_settings(lane, rate, plan.hunt_after, 1'b0);
+      lane_write(lane, LREG_CTRL, {28'd0, 2'(rate), 1'b0, 1'b1});
+      wait_lock(lane, rate, plan);
+      if (plan.action == RATE_STEP) expect_counter(lane, EVT_RATE_STEP, 1);
+    end
+
+    allow_restart(lane);
+    for (int miss = 1; miss <= plan.lost_at; miss++) miss_check(lane, rate, miss, miss < plan.lost_at, plan);
+    cycles(3000);
+    counter_read(lane, EVT_LOF, count);
+    if (count != 64'(plan.lof)) fail($sformatf("%s: LOF counted %0d times, the model gives %0d", miss_label(lane, plan), count, plan.lof));
+  endtask
+
+  // Rows of the plan by lane, -1 for those left to the lane's own bench: lane 0 the OTU1 limit and
+  // both HUNT writes, lane 1 STM-16, lane 2 the limits 0 and 15, lane 3 the rate step and the rclk reset.
+  int miss_lane_of[12] = '{0, 1, 2, 2, 0, 0, -1, -1, 3, 3, -1, -1};
+  int miss_lanes_done = 0;
+
+  task automatic test_miss_limit();
+    u_client0.line_period = word_period(OTU1);
+    u_client1.line_period = word_period(OTU1);
+    u_client2.line_period = word_period(OTU1);
+    u_client3.line_period = word_period(OTU1);
+    read_miss_plans();
+    if (miss_plans != 12) fail($sformatf("%0d rows in the miss-limit plan, the bench maps 12", miss_plans));
+    power_on();
+    wait_copy(4'hF);
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_write(lane, LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'd128});
+      lane_center[lane] = 128;
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      fork
+        automatic int own = lane;
+        begin
+          for (int index = 0; index < miss_plans; index++)
+            if (miss_lane_of[index] == own) miss_run(own, miss_plan_of(miss_rows, index), (7 * index + 3) % 32);
+          miss_lanes_done++;
+        end
+      join_none
+    end
+    wait (miss_lanes_done == 4);
+  endtask
+
   // enable written low with a new start rate on every confirmed lane, while map_type keeps the type
   // last confirmed
   task automatic hold_all();
@@ -1897,6 +2045,7 @@
       "false_slow": test_false_slow();
       "pointer": test_pointer();
       "j1_trace": test_j1_trace();
+      "miss_limit": test_miss_limit();
       default: fail({"unknown test ", test_name});
     endcase
     $display("FIGURE cycles %0d", cycle);
--- a/tb/cid_tb_pkg.sv
+++ b/tb/cid_tb_pkg.sv
@@ -22,6 +22,27 @@
 
   localparam logic [31:0] FRAME_PATTERN = 32'hF6F62828;
 
+  // miss-limit plan of the model; the patched cases lie under the ECO build, not in tests/cases
+  localparam string MISS_CASES = "build/eco/src/tests/cases/expect_miss.hex";
+  localparam int MISS_ROWS = 16;
+  localparam int NO_ACTION = 0;
+  localparam int HUNT_WRITE = 1;
+  localparam int RATE_STEP = 2;
+  localparam int RCLK_RESET = 3;
+  localparam int CCLK_RESET = 4;
+  localparam int ENABLE_LOW = 5;
+  localparam logic [31:0] HUNT_RESET = 32'h0000_0542;
+
+  typedef struct {
+    int client;
+    logic [11:0] hunt;
+    int action;
+    int pending;
+    logic [11:0] hunt_after;
+    int lof;
+    int lost_at;
+  } miss_plan;
+
   // word periods are 24, 6, 3/2 and 7/5 core cycles, so that the rate meter counts exactly
   real core_period = 8.573;
 
@@ -43,6 +64,25 @@
     endcase
   endfunction
 
+  // words at a frame start that take the whole framing pattern with them
+  function automatic int lost_words(int rate);
+    int pattern_bytes;
+    pattern_bytes = (rate == OTU1) ? 1 : 3 * ((rate == STM1) ? 1 : (rate == STM4) ? 4 : 16) - 2;
+    return (pattern_bytes + 7) / 4 + 1;
+  endfunction
+
+  function automatic miss_plan miss_plan_of(logic [31:0] rows[0:4 * MISS_ROWS], int index);
+    miss_plan plan;
+    plan.client = int'(rows[4 * index]);
+    plan.hunt = rows[4 * index + 1][11:0];
+    plan.action = int'(rows[4 * index + 2][31:28]);
+    plan.pending = int'(rows[4 * index + 2][23:16]);
+    plan.hunt_after = rows[4 * index + 2][11:0];
+    plan.lof = int'(rows[4 * index + 3][31:16]);
+    plan.lost_at = int'(rows[4 * index + 3][15:0]);
+    return plan;
+  endfunction
+
   function automatic int modulo(int value, int base);
     int result;
     result = value % base;
