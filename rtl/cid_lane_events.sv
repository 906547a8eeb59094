module cid_lane_events import cid_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ev_lof,
  input  logic                  ev_rate_step,
  input  logic                  ev_reject,
  input  logic [3:0]            ev_b1,
  input  logic [3:0]            ev_sm_bip,
  input  logic [3:0]            ev_pm_bip,
  input  logic                  ev_just_pos,
  input  logic                  ev_just_neg,
  input  logic                  ev_overflow,
  input  logic [4*PI_COUNT-1:0] ev_b3,
  input  logic [PI_COUNT-1:0]   ev_inc,
  input  logic [PI_COUNT-1:0]   ev_dec,
  input  logic [PI_COUNT-1:0]   ev_ndf,
  input  logic [PI_COUNT-1:0]   ev_alarm,
  input  logic                  core_run,
  input  logic                  write_live,
  input  logic                  xfer_ack,
  output logic                  xfer_req,
  output logic [5:0]            xfer_id,
  output logic [9:0]            xfer_count
);

  localparam int IDS = 16 + EVT_PER_PI * PI_COUNT;

  logic [9:0]     counts [IDS];
  logic [IDS-1:0] clear;
  logic           core_run_sync;
  logic           xfer_ack_sync;
  logic           free_q;
  logic           xfer_req_next;
  logic           pending;
  logic           load;
  logic [5:0]     scan_q;
  logic           xfer_req_q;
  logic           xfer_clk;
  logic [5:0]     xfer_id_q;
  logic [9:0]     xfer_count_q;
  logic           lane_step;
  logic           count_clk;

  cid_sync_bit u_core_run_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_run),
    .q(core_run_sync)
  );

  cid_sync_bit u_xfer_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(xfer_ack),
    .q(xfer_ack_sync)
  );

  // An id is emptied when it is loaded for transfer, and held empty while the
  // core side is in reset, whose counters would not keep its events.
  for (genvar i = 0; i < IDS; i++) begin : g_clear
    assign clear[i] = ~core_run_sync | (load & (scan_q == 6'(i)));
  end

  // Accumulators, widths from the rate and drain derivation. They change only
  // on a step or a clear, so their clocks open only then.
  assign lane_step = ev_lof | ev_rate_step | ev_reject | (|ev_b1) | (|ev_sm_bip) | (|ev_pm_bip) | ev_just_pos | ev_just_neg | ev_overflow;

  cid_clock_gate u_count_gate (
    .clk(clk),
    .enable((|clear[15:0]) | lane_step),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  cid_event_acc #(.WIDTH(2), .STEP_WIDTH(1)) u_lof (
    .clk(count_clk), .rst_n(rst_n), .clear(clear[EVT_LOF]), .step(ev_lof), .count(counts[EVT_LOF][1:0]));
  cid_event_acc #(.WIDTH(10), .STEP_WIDTH(1)) u_rate_step (
    .clk(count_clk), .rst_n(rst_n), .clear(clear[EVT_RATE_STEP]), .step(ev_rate_step), .count(counts[EVT_RATE_STEP]));
  cid_event_acc #(.WIDTH(4), .STEP_WIDTH(4)) u_b1 (
    .clk(count_clk), .rst_n(rst_n), .clear(clear[EVT_B1]), .step(ev_b1), .count(counts[EVT_B1][3:0]));
  cid_event_acc #(.WIDTH(4), .STEP_WIDTH(4)) u_sm_bip (
    .clk(count_clk), .rst_n(rst_n), .clear(clear[EVT_SM_BIP]), .step(ev_sm_bip), .count(counts[EVT_SM_BIP][3:0]));
  cid_event_acc #(.WIDTH(4), .STEP_WIDTH(4)) u_pm_bip (
    .clk(count_clk), .rst_n(rst_n), .clear(clear[EVT_PM_BIP]), .step(ev_pm_bip), .count(counts[EVT_PM_BIP][3:0]));
  cid_event_acc #(.WIDTH(2), .STEP_WIDTH(1)) u_just_pos (
    .clk(count_clk), .rst_n(rst_n), .clear(clear[EVT_JUST_POS]), .step(ev_just_pos), .count(counts[EVT_JUST_POS][1:0]));
  cid_event_acc #(.WIDTH(2), .STEP_WIDTH(1)) u_just_neg (
    .clk(count_clk), .rst_n(rst_n), .clear(clear[EVT_JUST_NEG]), .step(ev_just_neg), .count(counts[EVT_JUST_NEG][1:0]));
  cid_event_acc #(.WIDTH(2), .STEP_WIDTH(1)) u_overflow (
    .clk(count_clk), .rst_n(rst_n), .clear(clear[EVT_OVERFLOW]), .step(ev_overflow), .count(counts[EVT_OVERFLOW][1:0]));
  cid_event_acc #(.WIDTH(2), .STEP_WIDTH(1)) u_reject (
    .clk(count_clk), .rst_n(rst_n), .clear(clear[EVT_REJECT]), .step(ev_reject), .count(counts[EVT_REJECT][1:0]));

  assign counts[EVT_LOF][9:2] = '0;
  assign counts[EVT_B1][9:4] = '0;
  assign counts[EVT_SM_BIP][9:4] = '0;
  assign counts[EVT_PM_BIP][9:4] = '0;
  assign counts[EVT_JUST_POS][9:2] = '0;
  assign counts[EVT_JUST_NEG][9:2] = '0;
  assign counts[EVT_DISCARD] = '0;
  assign counts[EVT_OVERFLOW][9:2] = '0;
  assign counts[9] = '0;
  assign counts[EVT_REJECT][9:2] = '0;
  assign counts[11] = '0;
  assign counts[12] = '0;
  assign counts[13] = '0;
  assign counts[14] = '0;
  assign counts[15] = '0;

  for (genvar k = 0; k < PI_COUNT; k++) begin : g_pi
    localparam int BASE = 16 + EVT_PER_PI * k;

    logic pi_clk;

    cid_clock_gate u_pi_gate (
      .clk(clk),
      .enable((|clear[BASE +: EVT_PER_PI]) | (|ev_b3[4*k +: 4]) | ev_inc[k] | ev_dec[k] | ev_ndf[k] | ev_alarm[k]),
      .test_enable(scan_en),
      .gated_clk(pi_clk)
    );

    cid_event_acc #(.WIDTH(4), .STEP_WIDTH(4)) u_b3 (
      .clk(pi_clk), .rst_n(rst_n), .clear(clear[BASE + PI_EVT_B3]), .step(ev_b3[4*k +: 4]),
      .count(counts[BASE + PI_EVT_B3][3:0]));
    cid_event_acc #(.WIDTH(2), .STEP_WIDTH(1)) u_inc (
      .clk(pi_clk), .rst_n(rst_n), .clear(clear[BASE + PI_EVT_INC]), .step(ev_inc[k]),
      .count(counts[BASE + PI_EVT_INC][1:0]));
    cid_event_acc #(.WIDTH(2), .STEP_WIDTH(1)) u_dec (
      .clk(pi_clk), .rst_n(rst_n), .clear(clear[BASE + PI_EVT_DEC]), .step(ev_dec[k]),
      .count(counts[BASE + PI_EVT_DEC][1:0]));
    cid_event_acc #(.WIDTH(2), .STEP_WIDTH(1)) u_ndf (
      .clk(pi_clk), .rst_n(rst_n), .clear(clear[BASE + PI_EVT_NDF]), .step(ev_ndf[k]),
      .count(counts[BASE + PI_EVT_NDF][1:0]));
    cid_event_acc #(.WIDTH(2), .STEP_WIDTH(1)) u_alarm (
      .clk(pi_clk), .rst_n(rst_n), .clear(clear[BASE + PI_EVT_ALARM]), .step(ev_alarm[k]),
      .count(counts[BASE + PI_EVT_ALARM][1:0]));

    assign counts[BASE + PI_EVT_B3][9:4] = '0;
    assign counts[BASE + PI_EVT_INC][9:2] = '0;
    assign counts[BASE + PI_EVT_DEC][9:2] = '0;
    assign counts[BASE + PI_EVT_NDF][9:2] = '0;
    assign counts[BASE + PI_EVT_ALARM][9:2] = '0;
  end

  // The scan visits every id in turn and waits on a non-empty one until the
  // transfer register is free, so each id is served once per sweep. Nothing is
  // sent while the write side is not live, because the core side drops
  // requests until it has seen this side come out of reset.
  assign pending = counts[scan_q] != 10'd0;
  assign load = free_q & core_run_sync & write_live & pending;
  assign xfer_req_next = xfer_req_q ^ load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_q <= '0;
    end else if (load | ~pending) begin
      scan_q <= (scan_q == 6'(IDS - 1)) ? 6'd0 : scan_q + 6'd1;
    end
  end

  // The free flag is a register, so a reset can only clear it. The transfer
  // register's clock then never opens while the core side may capture it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_req_q <= 1'b0;
      free_q <= 1'b0;
    end else begin
      xfer_req_q <= xfer_req_next;
      free_q <= xfer_req_next == xfer_ack_sync;
    end
  end

  cid_clock_gate u_xfer_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(xfer_clk)
  );

  // no reset: the core side captures these while a reset may be asserted here
  always_ff @(posedge xfer_clk) begin
    xfer_id_q <= scan_q;
    xfer_count_q <= counts[scan_q];
  end

  assign xfer_req = xfer_req_q;
  assign xfer_id = xfer_id_q;
  assign xfer_count = xfer_count_q;

endmodule
