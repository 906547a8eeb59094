module cid_rx import cid_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sd_data,
  input  lane_cfg_t   cfg,
  input  logic        cfg_ready,
  output logic [1:0]  sd_rate,
  output logic [1:0]  hunt_state,
  output logic        confirmed,
  output logic [4:0]  offset,
  output logic [31:0] line_data,
  output logic        line_valid,
  output logic        line_sof,
  output logic [31:0] ds_data,
  output logic        ds_valid,
  output logic [15:0] ds_pos,
  output logic        ds_fstart,
  output logic        ds_split,
  output logic [1:0]  ds_rate,
  output logic        ev_lof,
  output logic        ev_rate_step,
  output logic        ev_reject,
  output logic [3:0]  ev_b1,
  output logic [3:0]  ev_sm_bip
);

  logic [63:1] window;
  logic [31:0] match;
  logic [13:0] word_index;
  logic [13:0] line_word;
  logic [31:0] clear_data;
  logic        checked;
  logic [3:0]  check_errors;
  logic        unused_cfg;

  // buffer and path settings belong to the lane
  assign unused_cfg = ^{cfg.center, cfg.low_mark, cfg.end_margin, cfg.c2_expect};

  cid_rx_input u_input (
    .clk     (clk),
    .rst_n   (rst_n),
    .sd_data (sd_data),
    .window  (window)
  );

  cid_rx_framer u_framer (
    .window (window),
    .match  (match)
  );

  cid_rx_hunt u_hunt (
    .clk           (clk),
    .rst_n         (rst_n),
    .match         (match),
    .enable        (cfg.enable),
    .auto_step     (cfg.auto_step),
    .start_rate    (cfg.start_rate),
    .lock_frames   (cfg.lock_frames),
    .miss_frames   (cfg.miss_frames),
    .otu_miss_frames (cfg.otu_miss_frames),
    .dwell         (cfg.dwell),
    .reject_frames (cfg.reject_frames),
    .cfg_ready     (cfg_ready),
    .confirmed     (confirmed),
    .rate          (sd_rate),
    .state         (hunt_state),
    .offset        (offset),
    .word_index    (word_index),
    .ev_lof        (ev_lof),
    .ev_rate_step  (ev_rate_step),
    .ev_reject     (ev_reject)
  );

  cid_rx_aligner u_aligner (
    .clk        (clk),
    .rst_n      (rst_n),
    .window     (window),
    .offset     (offset),
    .locked     (hunt_state == 2'd2),
    .word_index (word_index),
    .line_data  (line_data),
    .line_valid (line_valid),
    .line_sof   (line_sof),
    .line_word  (line_word)
  );

  cid_rx_descrambler u_descrambler (
    .clk        (clk),
    .rst_n      (rst_n),
    .rate       (sd_rate),
    .line_data  (line_data),
    .line_valid (line_valid),
    .line_word  (line_word),
    .clear_data (clear_data),
    .ds_data    (ds_data),
    .ds_valid   (ds_valid),
    .ds_pos     (ds_pos),
    .ds_fstart  (ds_fstart),
    .ds_split   (ds_split)
  );

  assign ds_rate = sd_rate;

  cid_rx_bip u_bip (
    .clk          (clk),
    .rst_n        (rst_n),
    .rate         (sd_rate),
    .line_data    (line_data),
    .clear_data   (clear_data),
    .line_valid   (line_valid),
    .line_word    (line_word),
    .ev_b1        (ev_b1),
    .ev_sm_bip    (ev_sm_bip),
    .checked      (checked),
    .check_errors (check_errors)
  );

  cid_rx_confirm u_confirm (
    .clk            (clk),
    .rst_n          (rst_n),
    .locked         (hunt_state == 2'd2),
    // a hold moves the hunt to start_rate at once, so confirmation clears on that same edge
    .hold           (!cfg.enable || !cfg_ready),
    .checked        (checked),
    .check_errors   (check_errors),
    .confirm_frames (cfg.confirm_frames),
    .err_threshold  (cfg.err_threshold),
    .confirmed      (confirmed)
  );

endmodule
