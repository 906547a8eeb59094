--- a/rtl/cid_lane_regs.sv
+++ b/rtl/cid_lane_regs.sv
@@ -38,7 +38,7 @@
   logic [BANK-1:0]        reg_clk;
   logic [9:0]             center_value;
   logic [3:0]             ctrl_q;
-  logic [7:0]             hunt_q;
+  logic [11:0]            hunt_q;
   logic [23:0]            dwell_q;
   logic [23:0]            confirm_q;
   logic [29:0]            buffer_q;
@@ -106,9 +106,9 @@
 
   always_ff @(posedge reg_clk[1] or negedge rst_n) begin
     if (!rst_n) begin
-      hunt_q <= {4'd4, 4'd2};
+      hunt_q <= {4'd5, 4'd4, 4'd2};
     end else begin
-      hunt_q <= csr_wdata[7:0];
+      hunt_q <= csr_wdata[11:0];
     end
   end
 
@@ -161,7 +161,7 @@
   assign restart = restart_q;
 
   assign bank_value[0] = {25'd0, enable_drop_q, ctrl_q};
-  assign bank_value[1] = {22'd0, hunt_q};
+  assign bank_value[1] = {18'd0, hunt_q};
   assign bank_value[2] = {6'd0, dwell_q};
   assign bank_value[3] = {6'd0, confirm_q};
   assign bank_value[4] = buffer_q;
@@ -318,7 +318,7 @@
     read_value = '0;
     case (csr_addr)
       LREG_CTRL: read_value = {28'd0, ctrl_q};
-      LREG_HUNT: read_value = {24'd0, hunt_q};
+      LREG_HUNT: read_value = {20'd0, hunt_q};
       LREG_DWELL: read_value = {8'd0, dwell_q};
       LREG_CONFIRM: read_value = {8'd0, confirm_q};
       LREG_BUFFER: read_value = {2'd0, buffer_q};
--- a/rtl/cid_lane_regs_copy.sv
+++ b/rtl/cid_lane_regs_copy.sv
@@ -36,13 +36,13 @@
   logic                   commit_clk;
   logic                   ready_q;
   logic [3:0]             ctrl_next_q;
-  logic [7:0]             hunt_next_q;
+  logic [11:0]            hunt_next_q;
   logic [23:0]            dwell_next_q;
   logic [23:0]            confirm_next_q;
   logic [29:0]            buffer_next_q;
   logic [7:0]             path_next_q;
   logic [3:0]             ctrl_q;
-  logic [7:0]             hunt_q;
+  logic [11:0]            hunt_q;
   logic [23:0]            dwell_q;
   logic [23:0]            confirm_q;
   logic [29:0]            buffer_q;
@@ -77,7 +77,8 @@
   // A transfer left over from before a reset of this side may still land, so
   // completion only counts once the buffer restart has made the write side
   // live again. The acknowledge leaves at the commit edge, one cycle after the
-  // capture, so copy_done cannot rise before the settings in use change.
+  // capture, so copy_done cannot rise before the settings in use change. The
+  // hunt's miss limit alone follows them one cycle later.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_echo_q <= 1'b0;
@@ -130,9 +131,9 @@
 
   always_ff @(posedge copy_clk[1] or negedge rst_n) begin
     if (!rst_n) begin
-      hunt_next_q <= {4'd4, 4'd2};
+      hunt_next_q <= {4'd5, 4'd4, 4'd2};
     end else begin
-      hunt_next_q <= cfg_data[7:0];
+      hunt_next_q <= cfg_data[11:0];
     end
   end
 
@@ -179,7 +180,7 @@
   always_ff @(posedge commit_clk or negedge rst_n) begin
     if (!rst_n) begin
       ctrl_q <= 4'b0011;
-      hunt_q <= {4'd4, 4'd2};
+      hunt_q <= {4'd5, 4'd4, 4'd2};
       dwell_q <= 24'd1048575;
       confirm_q <= {8'd32, 8'd2, 8'd8};
       buffer_q <= {10'd32, 10'd64, 10'd512};
@@ -202,6 +203,7 @@
   assign cfg.start_rate = ctrl_q[3:2];
   assign cfg.lock_frames = hunt_q[3:0];
   assign cfg.miss_frames = hunt_q[7:4];
+  assign cfg.otu_miss_frames = hunt_q[11:8];
   assign cfg.dwell = dwell_q;
   assign cfg.confirm_frames = confirm_q[7:0];
   assign cfg.err_threshold = confirm_q[15:8];
--- a/rtl/cid_pkg.sv
+++ b/rtl/cid_pkg.sv
@@ -108,6 +108,7 @@
     logic [1:0]  start_rate;
     logic [3:0]  lock_frames;
     logic [3:0]  miss_frames;
+    logic [3:0]  otu_miss_frames;
     logic [23:0] dwell;
     logic [7:0]  confirm_frames;
     logic [7:0]  err_threshold;
--- a/rtl/cid_rx.sv
+++ b/rtl/cid_rx.sv
@@ -57,6 +57,7 @@
     .start_rate    (cfg.start_rate),
     .lock_frames   (cfg.lock_frames),
     .miss_frames   (cfg.miss_frames),
+    .otu_miss_frames (cfg.otu_miss_frames),
     .dwell         (cfg.dwell),
     .reject_frames (cfg.reject_frames),
     .cfg_ready     (cfg_ready),
--- a/rtl/cid_rx_hunt.sv
+++ b/rtl/cid_rx_hunt.sv
@@ -7,6 +7,7 @@
   input  logic [1:0]  start_rate,
   input  logic [3:0]  lock_frames,
   input  logic [3:0]  miss_frames,
+  input  logic [3:0]  otu_miss_frames,
   input  logic [23:0] dwell,
   input  logic [7:0]  reject_frames,
   input  logic        cfg_ready,
@@ -28,6 +29,7 @@
   logic        check_odd;
   logic [3:0]  verify_count;
   logic [3:0]  miss_count;
+  logic [3:0]  miss_limit;
   logic [7:0]  lock_count;
   logic [23:0] dwell_count;
   logic [23:0] dwell_next;
@@ -94,7 +96,7 @@
   assign verify_done = verify_hit && ({1'b0, verify_count} + 5'd1 >= {1'b0, lock_frames});
   assign verify_fail = checking && state == VERIFY && !hit;
   assign lock_miss = checking && state == LOCK && !hit;
-  assign frame_lost = lock_miss && ({1'b0, miss_count} + 5'd1 >= {1'b0, miss_frames});
+  assign frame_lost = lock_miss && ({1'b0, miss_count} + 5'd1 >= {1'b0, miss_limit});
   assign rejected = checking && state == LOCK && !frame_lost && !confirmed && reject_frames != '0 && ({1'b0, lock_count} + 9'd1 >= {1'b0, reject_frames});
   assign drop = verify_fail || frame_lost || rejected;
 
@@ -184,6 +186,18 @@
     end
   end
 
+  // The miss limit of the rate in use is registered to keep the choice out of
+  // the search loop. It lags a rate step or a HUNT commit by one cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      miss_limit <= 4'd4;
+    end else if (rate == RATE_OTU1) begin
+      miss_limit <= otu_miss_frames;
+    end else begin
+      miss_limit <= miss_frames;
+    end
+  end
+
   // dwell timer, cleared while held or confirmed
   // the compare is registered to keep it out of the search loop
   assign dwell_next = (held || confirmed || expired) ? 24'd1 : dwell_count + 24'd1;
