module cid_lane import cid_pkg::*; (
  input  logic        rclk,
  input  logic        rclk_rst_n,
  input  logic [31:0] sd_data,
  output logic [1:0]  sd_rate,
  input  logic        cclk,
  input  logic        cclk_rst_n,
  output logic [31:0] map_data,
  output logic        map_valid,
  output logic        map_sof,
  output logic [1:0]  map_type,
  output logic        aln_valid,
  output logic        aln_sof,
  output logic        aln_above_center,
  output logic        aln_above_low,
  output logic        aln_near_empty,
  output logic        aln_near_full,
  input  logic        aln_advance,
  input  logic        aln_member,
  output logic [15:0] rate_gray,
  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [5:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_rvalid,
  output logic [31:0] csr_rdata,
  output logic        evt_valid,
  output logic [5:0]  evt_id,
  output logic [15:0] evt_count,
  input  logic        evt_ready,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int STATUS_BITS = 13 + 5 * PI_COUNT;

  // the SRAM write port also samples this reset, on the falling edge
  /* verilator lint_off SYNCASYNCNET */
  logic                   rclk_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                   cclk_rst_sync_n;
  lane_cfg_t              cfg;
  logic                   cfg_ready;
  logic [1:0]             hunt_state;
  logic                   confirmed;
  logic [4:0]             offset;
  logic [31:0]            line_data;
  logic                   line_valid;
  logic                   line_sof;
  logic [31:0]            ds_data;
  logic                   ds_valid;
  logic [15:0]            ds_pos;
  logic                   ds_fstart;
  logic                   ds_split;
  logic [1:0]             ds_rate;
  logic                   ev_lof;
  logic                   ev_rate_step;
  logic                   ev_reject;
  logic [3:0]             ev_b1;
  logic [3:0]             ev_sm_bip;
  logic [3*PI_COUNT-1:0]  pi_state;
  logic [1:0]             concat;
  logic                   pi0_settled;
  logic [PI_COUNT-1:0]    c2_mismatch;
  logic [PI_COUNT-1:0]    j1_unstable;
  logic [4*PI_COUNT-1:0]  ev_b3;
  logic [PI_COUNT-1:0]    ev_inc;
  logic [PI_COUNT-1:0]    ev_dec;
  logic [PI_COUNT-1:0]    ev_ndf;
  logic [PI_COUNT-1:0]    ev_alarm;
  logic [3:0]             ev_pm_bip;
  logic                   ev_just_pos;
  logic                   ev_just_neg;
  logic                   sram_wr_en;
  logic [9:0]             sram_wr_addr;
  logic [31:0]            sram_wr_data;
  logic                   sram_rd_en_low;
  logic                   sram_rd_en_high;
  logic [9:0]             sram_rd_addr;
  logic [31:0]            sram_rd_data;
  logic                   sram_rd_changed;
  logic [10:0]            wr_gray;
  logic                   wr_flush;
  logic                   wr_ack;
  logic                   wr_live;
  logic                   fs_req;
  logic [9:0]             fs_addr;
  logic                   in_service;
  logic                   ev_overflow;
  logic                   rd_request;
  logic [10:0]            rd_gray;
  logic                   fs_ack;
  logic                   write_live;
  logic [10:0]            fill;
  logic                   ev_discard;
  logic [10:0]            discard_count;
  logic                   ev_underflow;
  logic [9:0]             center;
  logic [9:0]             low_mark;
  logic [9:0]             end_margin;
  logic                   restart;
  logic                   cfg_req;
  logic [2:0]             cfg_addr;
  logic [29:0]            cfg_data;
  logic                   cfg_done;
  logic                   cfg_ack;
  logic                   cfg_up;
  logic                   cfg_echo;
  logic                   status_req;
  logic [STATUS_BITS-1:0] status_data;
  logic [STATUS_BITS-1:0] status_now;
  logic                   status_ack;
  logic                   core_run;
  logic                   xfer_req;
  logic [5:0]             xfer_id;
  logic [9:0]             xfer_count;
  logic                   xfer_ack;

  // resets
  cid_reset_sync u_rclk_reset (
    .clk(rclk),
    .rst_n_in(rclk_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rclk_rst_sync_n)
  );

  cid_reset_sync u_cclk_reset (
    .clk(cclk),
    .rst_n_in(cclk_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(cclk_rst_sync_n)
  );

  // receive front end and pointer interpreters
  cid_rx u_rx (
    .clk(rclk),
    .rst_n(rclk_rst_sync_n),
    .sd_data(sd_data),
    .cfg(cfg),
    .cfg_ready(cfg_ready),
    .sd_rate(sd_rate),
    .hunt_state(hunt_state),
    .confirmed(confirmed),
    .offset(offset),
    .line_data(line_data),
    .line_valid(line_valid),
    .line_sof(line_sof),
    .ds_data(ds_data),
    .ds_valid(ds_valid),
    .ds_pos(ds_pos),
    .ds_fstart(ds_fstart),
    .ds_split(ds_split),
    .ds_rate(ds_rate),
    .ev_lof(ev_lof),
    .ev_rate_step(ev_rate_step),
    .ev_reject(ev_reject),
    .ev_b1(ev_b1),
    .ev_sm_bip(ev_sm_bip)
  );

  cid_pointer_bank u_pointers (
    .clk(rclk),
    .rst_n(rclk_rst_sync_n),
    .scan_en(scan_en),
    .active(hunt_state == 2'd2),
    .ds_data(ds_data),
    .ds_valid(ds_valid),
    .ds_pos(ds_pos),
    .ds_fstart(ds_fstart),
    .ds_split(ds_split),
    .ds_rate(ds_rate),
    .c2_expect(cfg.c2_expect),
    .pi_state(pi_state),
    .concat(concat),
    .pi0_settled(pi0_settled),
    .c2_mismatch(c2_mismatch),
    .j1_unstable(j1_unstable),
    .ev_b3(ev_b3),
    .ev_inc(ev_inc),
    .ev_dec(ev_dec),
    .ev_ndf(ev_ndf),
    .ev_alarm(ev_alarm),
    .ev_pm_bip(ev_pm_bip),
    .ev_just_pos(ev_just_pos),
    .ev_just_neg(ev_just_neg)
  );

  // elastic buffer
  cid_lane_write u_write (
    .clk(rclk),
    .rst_n(rclk_rst_sync_n),
    .line_data(line_data),
    .line_valid(line_valid),
    .line_sof(line_sof),
    .confirmed(confirmed),
    .pi0_settled(pi0_settled),
    .cfg_ready(cfg_ready),
    .aln_member(aln_member),
    .rd_request(rd_request),
    .rd_gray(rd_gray),
    .fs_ack(fs_ack),
    .sram_wr_en(sram_wr_en),
    .sram_wr_addr(sram_wr_addr),
    .sram_wr_data(sram_wr_data),
    .wr_gray(wr_gray),
    .wr_flush(wr_flush),
    .wr_ack(wr_ack),
    .wr_live(wr_live),
    .fs_req(fs_req),
    .fs_addr(fs_addr),
    .in_service(in_service),
    .ev_overflow(ev_overflow),
    .rate_gray(rate_gray)
  );

  cid_sram_2p_1024x32 u_buffer (
    .wr_clk(rclk),
    .wr_en(sram_wr_en),
    .wr_addr(sram_wr_addr),
    .wr_data(sram_wr_data),
    .rd_clk(cclk),
    .rd_rst_n(cclk_rst_sync_n),
    .scan_en(scan_en),
    .rd_en_low(sram_rd_en_low),
    .rd_en_high(sram_rd_en_high),
    .rd_addr(sram_rd_addr),
    .rd_data(sram_rd_data),
    .rd_changed(sram_rd_changed)
  );

  cid_lane_read u_read (
    .clk(cclk),
    .rst_n(cclk_rst_sync_n),
    .scan_en(scan_en),
    .center(center),
    .low_mark(low_mark),
    .end_margin(end_margin),
    .restart(restart),
    .wr_gray(wr_gray),
    .wr_flush(wr_flush),
    .wr_ack(wr_ack),
    .wr_live(wr_live),
    .fs_req(fs_req),
    .fs_addr(fs_addr),
    .sram_rd_en_low(sram_rd_en_low),
    .sram_rd_en_high(sram_rd_en_high),
    .sram_rd_addr(sram_rd_addr),
    .sram_rd_data(sram_rd_data),
    .sram_rd_changed(sram_rd_changed),
    .rd_request(rd_request),
    .rd_gray(rd_gray),
    .fs_ack(fs_ack),
    .aln_valid(aln_valid),
    .aln_sof(aln_sof),
    .aln_above_center(aln_above_center),
    .aln_above_low(aln_above_low),
    .aln_near_empty(aln_near_empty),
    .aln_near_full(aln_near_full),
    .aln_advance(aln_advance),
    .aln_member(aln_member),
    .map_data(map_data),
    .map_valid(map_valid),
    .map_sof(map_sof),
    .write_live(write_live),
    .fill(fill),
    .ev_discard(ev_discard),
    .discard_count(discard_count),
    .ev_underflow(ev_underflow)
  );

  // register bank and its copy
  assign status_now = {offset, j1_unstable, c2_mismatch, pi_state, concat, in_service, confirmed, sd_rate, hunt_state};

  cid_lane_regs #(
    .STATUS_BITS(STATUS_BITS)
  ) u_regs (
    .clk(cclk),
    .rst_n(cclk_rst_sync_n),
    .scan_en(scan_en),
    .csr_valid(csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rvalid(csr_rvalid),
    .csr_rdata(csr_rdata),
    .center(center),
    .low_mark(low_mark),
    .end_margin(end_margin),
    .restart(restart),
    .cfg_req(cfg_req),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_done(cfg_done),
    .cfg_ack(cfg_ack),
    .cfg_up(cfg_up),
    .cfg_echo(cfg_echo),
    .status_req(status_req),
    .status_data(status_data),
    .status_ack(status_ack),
    .write_live(write_live),
    .fill(fill),
    .member(aln_member),
    .map_type(map_type)
  );

  cid_lane_regs_copy #(
    .STATUS_BITS(STATUS_BITS)
  ) u_regs_copy (
    .clk(rclk),
    .rst_n(rclk_rst_sync_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_up(cfg_up),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_done(cfg_done),
    .write_live(wr_live),
    .cfg_ack(cfg_ack),
    .cfg_echo(cfg_echo),
    .cfg(cfg),
    .cfg_ready(cfg_ready),
    .status_now(status_now),
    .status_req(status_req),
    .status_data(status_data),
    .status_ack(status_ack)
  );

  // events
  cid_lane_events u_events (
    .clk(rclk),
    .rst_n(rclk_rst_sync_n),
    .scan_en(scan_en),
    .ev_lof(ev_lof),
    .ev_rate_step(ev_rate_step),
    .ev_reject(ev_reject),
    .ev_b1(ev_b1),
    .ev_sm_bip(ev_sm_bip),
    .ev_pm_bip(ev_pm_bip),
    .ev_just_pos(ev_just_pos),
    .ev_just_neg(ev_just_neg),
    .ev_overflow(ev_overflow),
    .ev_b3(ev_b3),
    .ev_inc(ev_inc),
    .ev_dec(ev_dec),
    .ev_ndf(ev_ndf),
    .ev_alarm(ev_alarm),
    .core_run(core_run),
    .write_live(wr_live),
    .xfer_ack(xfer_ack),
    .xfer_req(xfer_req),
    .xfer_id(xfer_id),
    .xfer_count(xfer_count)
  );

  cid_lane_event_port u_event_port (
    .clk(cclk),
    .rst_n(cclk_rst_sync_n),
    .scan_en(scan_en),
    .xfer_req(xfer_req),
    .xfer_id(xfer_id),
    .xfer_count(xfer_count),
    .xfer_ack(xfer_ack),
    .core_run(core_run),
    .write_live(write_live),
    .ev_discard(ev_discard),
    .discard_count(discard_count),
    .ev_underflow(ev_underflow),
    .evt_valid(evt_valid),
    .evt_id(evt_id),
    .evt_count(evt_count),
    .evt_ready(evt_ready)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
