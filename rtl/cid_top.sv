module cid_top
  import cid_pkg::*;
(
  input  logic        rclk0,
  input  logic        rclk0_rst_n,
  input  logic [31:0] sd0_data,
  output logic [1:0]  sd0_rate,
  input  logic        rclk1,
  input  logic        rclk1_rst_n,
  input  logic [31:0] sd1_data,
  output logic [1:0]  sd1_rate,
  input  logic        rclk2,
  input  logic        rclk2_rst_n,
  input  logic [31:0] sd2_data,
  output logic [1:0]  sd2_rate,
  input  logic        rclk3,
  input  logic        rclk3_rst_n,
  input  logic [31:0] sd3_data,
  output logic [1:0]  sd3_rate,

  input  logic        cclk,
  input  logic        cclk_rst_n,

  output logic [31:0] map0_data,
  output logic        map0_valid,
  output logic        map0_sof,
  output logic [1:0]  map0_type,
  output logic [31:0] map1_data,
  output logic        map1_valid,
  output logic        map1_sof,
  output logic [1:0]  map1_type,
  output logic [31:0] map2_data,
  output logic        map2_valid,
  output logic        map2_sof,
  output logic [1:0]  map2_type,
  output logic [31:0] map3_data,
  output logic        map3_valid,
  output logic        map3_sof,
  output logic [1:0]  map3_type,
  output logic        map_fp,

  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  logic core_rst_n;

  cid_reset_sync u_reset_sync (
    .clk(cclk),
    .rst_n_in(cclk_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  // lanes
  logic [3:0]        rclk;
  logic [3:0]        rclk_rst_n;
  logic [3:0][31:0]  sd_data;
  logic [3:0][1:0]   sd_rate;
  logic [3:0][31:0]  map_data;
  logic [3:0]        map_valid;
  logic [3:0]        map_sof;
  logic [3:0][1:0]   map_type;
  logic [3:0]        aln_valid;
  logic [3:0]        aln_sof;
  logic [3:0]        aln_above_center;
  logic [3:0]        aln_above_low;
  logic [3:0]        aln_near_empty;
  logic [3:0]        aln_near_full;
  logic [3:0]        aln_advance;
  logic [3:0]        aln_member;
  logic [3:0][15:0]  rate_gray;
  logic [3:0]        csr_valid_q;
  logic              csr_write_q;
  logic [5:0]        csr_addr_q;
  logic [31:0]       csr_wdata_q;
  logic [3:0]        csr_rvalid;
  logic [3:0][31:0]  csr_rdata;
  logic [3:0]        evt_valid;
  logic [3:0][5:0]   evt_id;
  logic [3:0][15:0]  evt_count;
  logic [3:0]        evt_ready;

  assign rclk = {rclk3, rclk2, rclk1, rclk0};
  assign rclk_rst_n = {rclk3_rst_n, rclk2_rst_n, rclk1_rst_n, rclk0_rst_n};
  assign sd_data = {sd3_data, sd2_data, sd1_data, sd0_data};
  assign {sd3_rate, sd2_rate, sd1_rate, sd0_rate} = sd_rate;
  assign {map3_data, map2_data, map1_data, map0_data} = map_data;
  assign {map3_valid, map2_valid, map1_valid, map0_valid} = map_valid;
  assign {map3_sof, map2_sof, map1_sof, map0_sof} = map_sof;
  assign {map3_type, map2_type, map1_type, map0_type} = map_type;

  cid_lane u_lane0 (
    .rclk(rclk[0]),
    .rclk_rst_n(rclk_rst_n[0]),
    .sd_data(sd_data[0]),
    .sd_rate(sd_rate[0]),
    .cclk(cclk),
    .cclk_rst_n(cclk_rst_n),
    .map_data(map_data[0]),
    .map_valid(map_valid[0]),
    .map_sof(map_sof[0]),
    .map_type(map_type[0]),
    .aln_valid(aln_valid[0]),
    .aln_sof(aln_sof[0]),
    .aln_above_center(aln_above_center[0]),
    .aln_above_low(aln_above_low[0]),
    .aln_near_empty(aln_near_empty[0]),
    .aln_near_full(aln_near_full[0]),
    .aln_advance(aln_advance[0]),
    .aln_member(aln_member[0]),
    .rate_gray(rate_gray[0]),
    .csr_valid(csr_valid_q[0]),
    .csr_write(csr_write_q),
    .csr_addr(csr_addr_q),
    .csr_wdata(csr_wdata_q),
    .csr_rvalid(csr_rvalid[0]),
    .csr_rdata(csr_rdata[0]),
    .evt_valid(evt_valid[0]),
    .evt_id(evt_id[0]),
    .evt_count(evt_count[0]),
    .evt_ready(evt_ready[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  cid_lane u_lane1 (
    .rclk(rclk[1]),
    .rclk_rst_n(rclk_rst_n[1]),
    .sd_data(sd_data[1]),
    .sd_rate(sd_rate[1]),
    .cclk(cclk),
    .cclk_rst_n(cclk_rst_n),
    .map_data(map_data[1]),
    .map_valid(map_valid[1]),
    .map_sof(map_sof[1]),
    .map_type(map_type[1]),
    .aln_valid(aln_valid[1]),
    .aln_sof(aln_sof[1]),
    .aln_above_center(aln_above_center[1]),
    .aln_above_low(aln_above_low[1]),
    .aln_near_empty(aln_near_empty[1]),
    .aln_near_full(aln_near_full[1]),
    .aln_advance(aln_advance[1]),
    .aln_member(aln_member[1]),
    .rate_gray(rate_gray[1]),
    .csr_valid(csr_valid_q[1]),
    .csr_write(csr_write_q),
    .csr_addr(csr_addr_q),
    .csr_wdata(csr_wdata_q),
    .csr_rvalid(csr_rvalid[1]),
    .csr_rdata(csr_rdata[1]),
    .evt_valid(evt_valid[1]),
    .evt_id(evt_id[1]),
    .evt_count(evt_count[1]),
    .evt_ready(evt_ready[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  cid_lane u_lane2 (
    .rclk(rclk[2]),
    .rclk_rst_n(rclk_rst_n[2]),
    .sd_data(sd_data[2]),
    .sd_rate(sd_rate[2]),
    .cclk(cclk),
    .cclk_rst_n(cclk_rst_n),
    .map_data(map_data[2]),
    .map_valid(map_valid[2]),
    .map_sof(map_sof[2]),
    .map_type(map_type[2]),
    .aln_valid(aln_valid[2]),
    .aln_sof(aln_sof[2]),
    .aln_above_center(aln_above_center[2]),
    .aln_above_low(aln_above_low[2]),
    .aln_near_empty(aln_near_empty[2]),
    .aln_near_full(aln_near_full[2]),
    .aln_advance(aln_advance[2]),
    .aln_member(aln_member[2]),
    .rate_gray(rate_gray[2]),
    .csr_valid(csr_valid_q[2]),
    .csr_write(csr_write_q),
    .csr_addr(csr_addr_q),
    .csr_wdata(csr_wdata_q),
    .csr_rvalid(csr_rvalid[2]),
    .csr_rdata(csr_rdata[2]),
    .evt_valid(evt_valid[2]),
    .evt_id(evt_id[2]),
    .evt_count(evt_count[2]),
    .evt_ready(evt_ready[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  cid_lane u_lane3 (
    .rclk(rclk[3]),
    .rclk_rst_n(rclk_rst_n[3]),
    .sd_data(sd_data[3]),
    .sd_rate(sd_rate[3]),
    .cclk(cclk),
    .cclk_rst_n(cclk_rst_n),
    .map_data(map_data[3]),
    .map_valid(map_valid[3]),
    .map_sof(map_sof[3]),
    .map_type(map_type[3]),
    .aln_valid(aln_valid[3]),
    .aln_sof(aln_sof[3]),
    .aln_above_center(aln_above_center[3]),
    .aln_above_low(aln_above_low[3]),
    .aln_near_empty(aln_near_empty[3]),
    .aln_near_full(aln_near_full[3]),
    .aln_advance(aln_advance[3]),
    .aln_member(aln_member[3]),
    .rate_gray(rate_gray[3]),
    .csr_valid(csr_valid_q[3]),
    .csr_write(csr_write_q),
    .csr_addr(csr_addr_q),
    .csr_wdata(csr_wdata_q),
    .csr_rvalid(csr_rvalid[3]),
    .csr_rdata(csr_rdata[3]),
    .evt_valid(evt_valid[3]),
    .evt_id(evt_id[3]),
    .evt_count(evt_count[3]),
    .evt_ready(evt_ready[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // top chains are stitched after placement
  assign scan_out[35:32] = 4'd0;

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[35:32];

  // register bus: the decoder first, the aligner's fill reads in free cycles
  logic        dec_req_valid;
  logic [1:0]  dec_req_lane;
  logic        dec_req_write;
  logic [5:0]  dec_req_addr;
  logic [31:0] dec_req_wdata;
  logic        fill_req_valid;
  logic [1:0]  fill_req_lane;
  logic [5:0]  fill_req_addr;
  logic        fill_req_grant;
  logic        fill_owner_q;
  logic        fill_resp_q;
  logic [31:0] resp_data;
  logic [1:0]  req_lane;

  assign fill_req_grant = fill_req_valid & ~dec_req_valid;
  assign req_lane = dec_req_valid ? dec_req_lane : fill_req_lane;

  always_ff @(posedge cclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      csr_valid_q <= '0;
      csr_write_q <= 1'b0;
      csr_addr_q <= '0;
      csr_wdata_q <= '0;
      fill_owner_q <= 1'b0;
      fill_resp_q <= 1'b0;
    end else begin
      csr_valid_q <= (dec_req_valid | fill_req_valid) ? (4'd1 << req_lane) : 4'd0;
      csr_write_q <= dec_req_valid & dec_req_write;
      csr_addr_q <= dec_req_valid ? dec_req_addr : fill_req_addr;
      csr_wdata_q <= dec_req_wdata;
      fill_owner_q <= fill_req_grant;
      fill_resp_q <= fill_owner_q;
    end
  end

  // one lane answers at a time
  always_comb begin
    resp_data = '0;
    for (int n = 0; n < 4; n++) begin
      resp_data = resp_data | (csr_rvalid[n] ? csr_rdata[n] : 32'd0);
    end
  end

  // aligner
  logic             gate_end;
  logic             gate_restart;
  logic             gate_written;
  logic [3:0][22:0] expected;
  logic [24:0]      tolerance_neg;
  logic [3:0]       group_select;
  logic [15:0]      rate_gate;
  logic [15:0]      rate_tolerance;
  logic [3:0][23:0] rate_count;
  logic [3:0][31:0] span;
  logic             span_restart;
  logic [3:0]       rate_mismatch;
  logic [3:0]       ev_rate;
  logic [3:0][13:0] phase;
  logic [3:0]       joining;
  logic [3:0]       ev_leave;
  logic [3:0]       ev_refused;
  logic [3:0]       ev_removed;
  logic [3:0]       join_block;
  logic             frame_pulse;

  cid_aligner u_aligner (
    .clk(cclk),
    .rst_n(core_rst_n),
    .lane_valid(aln_valid),
    .lane_sof(aln_sof),
    .lane_above_center(aln_above_center),
    .lane_above_low(aln_above_low),
    .lane_near_full(aln_near_full),
    .lane_type(map_type),
    .lane_advance(aln_advance),
    .lane_member(aln_member),
    .frame_pulse(frame_pulse),
    .group_select(group_select),
    .join_block(join_block),
    .span(span),
    .rate_mismatch(rate_mismatch),
    .span_restart(span_restart),
    .phase(phase),
    .joining(joining),
    .ev_leave(ev_leave),
    .ev_refused(ev_refused),
    .ev_removed(ev_removed),
    .fill_req_valid(fill_req_valid),
    .fill_req_lane(fill_req_lane),
    .fill_req_addr(fill_req_addr),
    .fill_req_grant(fill_req_grant),
    .fill_resp_valid(fill_resp_q),
    .fill_resp_margin(resp_data[29:20]),
    .fill_resp_fill(resp_data[10:0])
  );

  assign map_fp = frame_pulse;

  // the empty end only enters the join's room check, which reads FILL and BUFFER instead
  logic unused_near_empty;

  assign unused_near_empty = ^aln_near_empty;

  // rate meters

  cid_rate_gate u_rate_gate (
    .clk(cclk),
    .rst_n(core_rst_n),
    .gate_units(rate_gate),
    .tolerance(rate_tolerance),
    .restart(gate_written),
    .gate_end(gate_end),
    .gate_restart(gate_restart),
    .expected(expected),
    .tolerance_neg(tolerance_neg)
  );

  for (genvar n = 0; n < 4; n++) begin : g_rate
    cid_rate_meter u_rate_meter (
      .clk(cclk),
      .rst_n(core_rst_n),
      .rate_gray(rate_gray[n]),
      .in_service(aln_valid[n]),
      .lane_type(map_type[n]),
      .expected(expected),
      .tolerance(rate_tolerance),
      .tolerance_neg(tolerance_neg),
      .gate_end(gate_end),
      .gate_restart(gate_restart),
      .span_restart(span_restart),
      .count(rate_count[n]),
      .span(span[n]),
      .mismatch(rate_mismatch[n]),
      .ev_mismatch(ev_rate[n])
    );
  end

  // performance counters
  logic        count_req_valid;
  logic        count_req_clear;
  logic        count_req_write;
  logic [7:0]  count_req_index;
  logic [63:0] count_req_wdata;
  logic        count_req_taken;
  logic        count_resp_valid;
  logic [63:0] count_resp;
  logic        count_ready;
  logic [15:0] top_event;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      top_event[4 * n + 0] = ev_leave[n];
      top_event[4 * n + 1] = ev_refused[n];
      top_event[4 * n + 2] = ev_rate[n];
      top_event[4 * n + 3] = ev_removed[n];
    end
  end

  cid_counter_engine u_counters (
    .clk(cclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .evt_valid(evt_valid),
    .evt_id(evt_id),
    .evt_count(evt_count),
    .evt_ready(evt_ready),
    .top_event(top_event),
    .req_valid(count_req_valid),
    .req_clear(count_req_clear),
    .req_write(count_req_write),
    .req_index(count_req_index),
    .req_wdata(count_req_wdata),
    .req_taken(count_req_taken),
    .resp_valid(count_resp_valid),
    .resp_count(count_resp),
    .swept(count_ready)
  );

  // configuration
  logic        top_write;
  logic [7:0]  top_addr;
  logic [15:0] top_wdata;
  logic [31:0] top_rdata;

  cid_config_decoder u_decoder (
    .clk(cclk),
    .rst_n(core_rst_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .lane_req_valid(dec_req_valid),
    .lane_req_lane(dec_req_lane),
    .lane_req_write(dec_req_write),
    .lane_req_addr(dec_req_addr),
    .lane_req_wdata(dec_req_wdata),
    .lane_resp_data(resp_data),
    .top_write(top_write),
    .top_addr(top_addr),
    .top_wdata(top_wdata),
    .top_rdata(top_rdata),
    .count_req_valid(count_req_valid),
    .count_req_clear(count_req_clear),
    .count_req_write(count_req_write),
    .count_req_index(count_req_index),
    .count_req_wdata(count_req_wdata),
    .count_req_taken(count_req_taken),
    .count_resp_valid(count_resp_valid),
    .count_resp(count_resp),
    .count_ready(count_ready)
  );

  cid_top_regs u_regs (
    .clk(cclk),
    .rst_n(core_rst_n),
    .write(top_write),
    .addr(top_addr),
    .wdata(top_wdata),
    .rdata(top_rdata),
    .set_leave(ev_leave),
    .set_refused(ev_refused),
    .set_rate(ev_rate),
    .set_removed(ev_removed),
    .aligned(aln_member),
    .joining(joining),
    .rate_count(rate_count),
    .phase(phase),
    .group_select(group_select),
    .rate_gate(rate_gate),
    .rate_tolerance(rate_tolerance),
    .join_block(join_block),
    .gate_written(gate_written)
  );

endmodule
