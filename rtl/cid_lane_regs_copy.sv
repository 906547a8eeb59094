module cid_lane_regs_copy import cid_pkg::*; #(
  parameter int STATUS_BITS = 13 + 5 * PI_COUNT
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cfg_req,
  input  logic                   cfg_up,
  input  logic [2:0]             cfg_addr,
  input  logic [29:0]            cfg_data,
  input  logic                   cfg_done,
  input  logic                   write_live,
  output logic                   cfg_ack,
  output logic                   cfg_echo,
  output lane_cfg_t              cfg,
  output logic                   cfg_ready,
  input  logic [STATUS_BITS-1:0] status_now,
  output logic                   status_req,
  output logic [STATUS_BITS-1:0] status_data,
  input  logic                   status_ack
);

  localparam int BANK = 6;

  logic                   cfg_up_sync;
  logic                   cfg_echo_q;
  logic                   cfg_req_sync;
  logic                   cfg_req_late_q;
  logic                   cfg_seen_q;
  logic                   cfg_ack_wait_q;
  logic                   cfg_ack_q;
  logic                   capture;
  logic                   commit_q;
  logic                   enable_drop_q;
  logic                   pause_q;
  logic [BANK-1:0]        copy_clk;
  logic                   commit_clk;
  logic                   ready_q;
  logic [3:0]             ctrl_next_q;
  logic [11:0]            hunt_next_q;
  logic [23:0]            dwell_next_q;
  logic [23:0]            confirm_next_q;
  logic [29:0]            buffer_next_q;
  logic [7:0]             path_next_q;
  logic [3:0]             ctrl_q;
  logic [11:0]            hunt_q;
  logic [23:0]            dwell_q;
  logic [23:0]            confirm_q;
  logic [29:0]            buffer_q;
  logic [7:0]             path_q;
  logic                   status_ack_sync;
  logic                   status_req_q;
  logic                   status_req_next;
  logic                   status_free_q;
  logic                   status_send;
  logic                   snapshot_clk;
  logic [STATUS_BITS-1:0] snapshot_q;
  logic                   snapshot_valid_q;

  // Capture of one register, held stable by the core side. The request passes
  // a third stage and cfg_up two, so a request toggle made by a core reset
  // arrives while cfg_up is seen low and is dropped.
  cid_sync_bit u_cfg_up_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_up),
    .q(cfg_up_sync)
  );

  cid_sync_bit u_cfg_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_req),
    .q(cfg_req_sync)
  );

  assign capture = cfg_up_sync & (cfg_req_late_q ^ cfg_seen_q);

  // A transfer left over from before a reset of this side may still land, so
  // completion only counts once the buffer restart has made the write side
  // live again. The acknowledge waits one cycle in cfg_ack_wait_q and leaves
  // one cycle after the commit edge, two after the capture: that is the edge
  // at which the hunt's miss limit, the last value to follow a new bank,
  // takes it, so copy_done cannot rise before every value in use has changed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_echo_q <= 1'b0;
      cfg_req_late_q <= 1'b0;
      cfg_seen_q <= 1'b0;
      cfg_ack_wait_q <= 1'b0;
      cfg_ack_q <= 1'b0;
      commit_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      cfg_echo_q <= cfg_up_sync;
      cfg_req_late_q <= cfg_req_sync;
      cfg_seen_q <= cfg_req_late_q;
      cfg_ack_wait_q <= cfg_seen_q;
      cfg_ack_q <= cfg_ack_wait_q;
      commit_q <= capture & cfg_done;
      ready_q <= ready_q | (commit_q & write_live);
    end
  end

  // The hunt loads start_rate only while it is held, and the new bank arrives
  // in one step. It is therefore held for the cycle after a commit that ends a
  // reset of this side, replaces settings with enable low, or carries an enable
  // written low since the last one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_drop_q <= 1'b0;
      pause_q <= 1'b0;
    end else begin
      enable_drop_q <= (enable_drop_q & ~commit_q) | (capture & (cfg_addr == 3'd0) & cfg_data[4]);
      pause_q <= commit_q & (enable_drop_q | ~ready_q | ~ctrl_q[0]);
    end
  end

  // transfers are collected here and applied together when the copy is complete
  for (genvar i = 0; i < BANK; i++) begin : g_copy
    cid_clock_gate u_gate (
      .clk(clk),
      .enable(capture & (cfg_addr == 3'(i))),
      .test_enable(scan_en),
      .gated_clk(copy_clk[i])
    );
  end

  always_ff @(posedge copy_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_next_q <= 4'b0011;
    end else begin
      ctrl_next_q <= cfg_data[3:0];
    end
  end

  always_ff @(posedge copy_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      hunt_next_q <= {4'd5, 4'd4, 4'd2};
    end else begin
      hunt_next_q <= cfg_data[11:0];
    end
  end

  always_ff @(posedge copy_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      dwell_next_q <= 24'd1048575;
    end else begin
      dwell_next_q <= cfg_data[23:0];
    end
  end

  always_ff @(posedge copy_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      confirm_next_q <= {8'd32, 8'd2, 8'd8};
    end else begin
      confirm_next_q <= cfg_data[23:0];
    end
  end

  always_ff @(posedge copy_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      buffer_next_q <= {10'd32, 10'd64, 10'd512};
    end else begin
      buffer_next_q <= cfg_data;
    end
  end

  always_ff @(posedge copy_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      path_next_q <= 8'h02;
    end else begin
      path_next_q <= cfg_data[7:0];
    end
  end

  // settings in use, kept through a core reset until the new copy is complete
  cid_clock_gate u_commit_gate (
    .clk(clk),
    .enable(commit_q),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= 4'b0011;
      hunt_q <= {4'd5, 4'd4, 4'd2};
      dwell_q <= 24'd1048575;
      confirm_q <= {8'd32, 8'd2, 8'd8};
      buffer_q <= {10'd32, 10'd64, 10'd512};
      path_q <= 8'h02;
    end else begin
      ctrl_q <= ctrl_next_q;
      hunt_q <= hunt_next_q;
      dwell_q <= dwell_next_q;
      confirm_q <= confirm_next_q;
      buffer_q <= buffer_next_q;
      path_q <= path_next_q;
    end
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg_echo = cfg_echo_q;
  assign cfg_ready = ready_q;
  assign cfg.enable = ctrl_q[0] & ~pause_q;
  assign cfg.auto_step = ctrl_q[1];
  assign cfg.start_rate = ctrl_q[3:2];
  assign cfg.lock_frames = hunt_q[3:0];
  assign cfg.miss_frames = hunt_q[7:4];
  assign cfg.otu_miss_frames = hunt_q[11:8];
  assign cfg.dwell = dwell_q;
  assign cfg.confirm_frames = confirm_q[7:0];
  assign cfg.err_threshold = confirm_q[15:8];
  assign cfg.reject_frames = confirm_q[23:16];
  assign cfg.center = buffer_q[9:0];
  assign cfg.low_mark = buffer_q[19:10];
  assign cfg.end_margin = buffer_q[29:20];
  assign cfg.c2_expect = path_q;

  // status snapshot, sent again as soon as the last one is taken
  cid_sync_bit u_status_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // The free flag is a register, so a reset can only clear it and never opens
  // the snapshot's clock while the core side may capture it. No snapshot is
  // sent until the write side is live, because the core side drops requests
  // until then.
  assign status_send = status_free_q & write_live;
  assign status_req_next = status_req_q ^ status_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req_q <= 1'b0;
      status_free_q <= 1'b0;
    end else begin
      status_req_q <= status_req_next;
      status_free_q <= status_req_next == status_ack_sync;
    end
  end

  // A send whose status equals the held snapshot leaves its clock closed. The
  // snapshot has no reset, so the first send after a reset always loads it to
  // keep the gate's enable known.
  cid_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(status_send & (~snapshot_valid_q | (status_now != snapshot_q))),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  // no reset: the core side captures this while a reset may be asserted here
  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= status_now;
  end

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_valid_q <= 1'b0;
    end else begin
      snapshot_valid_q <= 1'b1;
    end
  end

  assign status_req = status_req_q;
  assign status_data = snapshot_q;

endmodule
