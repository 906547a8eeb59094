module cid_lane_regs_copy import cid_pkg::*; #(
  parameter int STATUS_BITS = 13 + 5 * PI_COUNT
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cfg_req,
  input  logic [2:0]             cfg_addr,
  input  logic [29:0]            cfg_data,
  input  logic                   cfg_done,
  input  logic                   write_live,
  output logic                   cfg_ack,
  output lane_cfg_t              cfg,
  output logic                   cfg_ready,
  input  logic [STATUS_BITS-1:0] status_now,
  output logic                   status_req,
  output logic [STATUS_BITS-1:0] status_data,
  input  logic                   status_ack
);

  localparam int BANK = 6;

  logic                   cfg_req_sync;
  logic                   cfg_ack_q;
  logic                   capture;
  logic [BANK-1:0]        copy_clk;
  logic                   ready_q;
  logic [3:0]             ctrl_q;
  logic [7:0]             hunt_q;
  logic [23:0]            dwell_q;
  logic [23:0]            confirm_q;
  logic [29:0]            buffer_q;
  logic [7:0]             path_q;
  logic                   status_ack_sync;
  logic                   status_req_q;
  logic                   status_free;
  logic                   snapshot_clk;
  logic [STATUS_BITS-1:0] snapshot_q;

  // Capture of one register, held stable by the core side. A transfer left
  // over from before a reset of this side may still land, so completion only
  // counts once the buffer restart has made the write side live again.
  cid_sync_bit u_cfg_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_req),
    .q(cfg_req_sync)
  );

  assign capture = cfg_req_sync ^ cfg_ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_req_sync;
      ready_q <= ready_q | (capture & cfg_done & write_live);
    end
  end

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
      ctrl_q <= 4'b0011;
    end else begin
      ctrl_q <= cfg_data[3:0];
    end
  end

  always_ff @(posedge copy_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      hunt_q <= {4'd4, 4'd2};
    end else begin
      hunt_q <= cfg_data[7:0];
    end
  end

  always_ff @(posedge copy_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      dwell_q <= 24'd262143;
    end else begin
      dwell_q <= cfg_data[23:0];
    end
  end

  always_ff @(posedge copy_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      confirm_q <= {8'd32, 8'd2, 8'd8};
    end else begin
      confirm_q <= cfg_data[23:0];
    end
  end

  always_ff @(posedge copy_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      buffer_q <= {10'd32, 10'd16, 10'd512};
    end else begin
      buffer_q <= cfg_data;
    end
  end

  always_ff @(posedge copy_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      path_q <= 8'h02;
    end else begin
      path_q <= cfg_data[7:0];
    end
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg_ready = ready_q;
  assign cfg.enable = ctrl_q[0];
  assign cfg.auto_step = ctrl_q[1];
  assign cfg.start_rate = ctrl_q[3:2];
  assign cfg.lock_frames = hunt_q[3:0];
  assign cfg.miss_frames = hunt_q[7:4];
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

  assign status_free = status_req_q == status_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req_q <= 1'b0;
    end else begin
      status_req_q <= status_req_q ^ status_free;
    end
  end

  cid_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(status_free),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_q <= '0;
    end else begin
      snapshot_q <= status_now;
    end
  end

  assign status_req = status_req_q;
  assign status_data = snapshot_q;

endmodule
