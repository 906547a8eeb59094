module cid_lane_event_port import cid_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        xfer_req,
  input  logic [5:0]  xfer_id,
  input  logic [9:0]  xfer_count,
  output logic        xfer_ack,
  output logic        core_run,
  input  logic        write_live,
  input  logic        ev_discard,
  input  logic [10:0] discard_count,
  input  logic        ev_underflow,
  output logic        evt_valid,
  output logic [5:0]  evt_id,
  output logic [15:0] evt_count,
  input  logic        evt_ready
);

  logic [3:0]  arm_q;
  logic        xfer_req_sync;
  logic        xfer_req_late_q;
  logic        armed;
  logic        xfer_ack_q;
  logic        xfer_pending;
  logic        local_valid_q;
  logic        local_underflow_q;
  logic [10:0] local_count_q;
  logic        local_clk;
  logic        out_free;
  logic        take_local;
  logic        take_xfer;
  logic        out_clk;
  logic        valid_q;
  logic [5:0]  id_q;
  logic [15:0] count_q;

  // For four cycles after reset the request's synchronized value is not yet
  // trusted, and a transfer that was in flight across the reset is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_q <= 4'b0000;
    end else begin
      arm_q <= {arm_q[2:0], 1'b1};
    end
  end

  assign core_run = arm_q[0];

  cid_sync_bit u_xfer_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(xfer_req),
    .q(xfer_req_sync)
  );

  // The request passes a third stage, so write_live, which passes two, shows
  // an rclk reset no later than the request toggle that the reset makes.
  // While the write side is not live the acknowledge follows the request and
  // nothing is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_req_late_q <= 1'b0;
    end else begin
      xfer_req_late_q <= xfer_req_sync;
    end
  end

  assign armed = arm_q[3] & write_live;
  assign xfer_pending = armed & (xfer_req_late_q ^ xfer_ack_q);

  // buffer events of this side
  cid_clock_gate u_local_gate (
    .clk(clk),
    .enable(ev_discard | ev_underflow | local_valid_q),
    .test_enable(scan_en),
    .gated_clk(local_clk)
  );

  always_ff @(posedge local_clk or negedge rst_n) begin
    if (!rst_n) begin
      local_valid_q <= 1'b0;
      local_underflow_q <= 1'b0;
      local_count_q <= '0;
    end else if (ev_discard | ev_underflow) begin
      local_valid_q <= 1'b1;
      local_underflow_q <= ev_underflow;
      local_count_q <= ev_underflow ? 11'd1 : discard_count;
    end else if (take_local) begin
      local_valid_q <= 1'b0;
    end
  end

  // output, buffer events ahead of transfers
  assign out_free = ~valid_q | evt_ready;
  assign take_local = out_free & local_valid_q;
  assign take_xfer = out_free & ~local_valid_q & xfer_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_ack_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      xfer_ack_q <= armed ? (xfer_ack_q ^ take_xfer) : xfer_req_late_q;
      valid_q <= take_local | take_xfer | (valid_q & ~evt_ready);
    end
  end

  cid_clock_gate u_out_gate (
    .clk(clk),
    .enable(take_local | take_xfer),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      id_q <= '0;
      count_q <= '0;
    end else if (take_local) begin
      id_q <= local_underflow_q ? EVT_UNDERFLOW : EVT_DISCARD;
      count_q <= 16'(local_count_q);
    end else begin
      id_q <= xfer_id;
      count_q <= 16'(xfer_count);
    end
  end

  a_local_taken : assert property (@(posedge clk) disable iff (!rst_n) !(ev_discard | ev_underflow) || !local_valid_q || take_local);

  assign xfer_ack = xfer_ack_q;
  assign evt_valid = valid_q;
  assign evt_id = id_q;
  assign evt_count = count_q;

endmodule
