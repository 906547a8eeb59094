--- a/rtl/cid_lane_regs_copy.sv	2026-12-23 08:40:57.664299163 +0000
+++ b/rtl/cid_lane_regs_copy.sv	2026-12-23 08:40:57.870186304 +0000
@@ -27,6 +27,7 @@
   logic                   cfg_req_sync;
   logic                   cfg_req_late_q;
   logic                   cfg_seen_q;
+  logic                   cfg_ack_wait_q;
   logic                   cfg_ack_q;
   logic                   capture;
   logic                   commit_q;
@@ -76,14 +77,16 @@
 
   // A transfer left over from before a reset of this side may still land, so
   // completion only counts once the buffer restart has made the write side
-  // live again. The acknowledge leaves at the commit edge, one cycle after the
-  // capture, so copy_done cannot rise before the settings in use change. The
-  // hunt's miss limit alone follows them one cycle later.
+  // live again. The acknowledge waits one cycle in cfg_ack_wait_q and leaves
+  // one cycle after the commit edge, two after the capture: that is the edge
+  // at which the hunt's miss limit, the last value to follow a new bank,
+  // takes it, so copy_done cannot rise before every value in use has changed.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_echo_q <= 1'b0;
       cfg_req_late_q <= 1'b0;
       cfg_seen_q <= 1'b0;
+      cfg_ack_wait_q <= 1'b0;
       cfg_ack_q <= 1'b0;
       commit_q <= 1'b0;
       ready_q <= 1'b0;
@@ -91,7 +94,8 @@
       cfg_echo_q <= cfg_up_sync;
       cfg_req_late_q <= cfg_req_sync;
       cfg_seen_q <= cfg_req_late_q;
-      cfg_ack_q <= cfg_seen_q;
+      cfg_ack_wait_q <= cfg_seen_q;
+      cfg_ack_q <= cfg_ack_wait_q;
       commit_q <= capture & cfg_done;
       ready_q <= ready_q | (commit_q & write_live);
     end
