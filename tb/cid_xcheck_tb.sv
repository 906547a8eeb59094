`timescale 1ns/1ps

module cid_xcheck_tb;

  logic        cclk = 1'b0;
  logic        cclk_rst_n = 1'b0;
  logic [3:0]  rclk = '0;
  logic [3:0]  rclk_rst_n = '0;
  logic [31:0] sd_data [4];
  logic [1:0]  sd_rate [4];
  logic [31:0] map_data [4];
  logic [3:0]  map_valid;
  logic [3:0]  map_sof;
  logic [1:0]  map_type [4];
  logic        map_fp;
  logic        cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic        cfg_out_valid;
  logic [35:0] scan_out;
  int          cycle = 0;
  int          errors = 0;

  // clocks, recovered clocks at the OTU1 rate
  always #4.2865 cclk = ~cclk;
  always #6.0015 rclk[0] = ~rclk[0];
  always #6.0015 rclk[1] = ~rclk[1];
  always #6.0015 rclk[2] = ~rclk[2];
  always #6.0015 rclk[3] = ~rclk[3];

  // line words are known but carry no frame
  always_ff @(posedge rclk[0]) sd_data[0] <= $urandom;
  always_ff @(posedge rclk[1]) sd_data[1] <= $urandom;
  always_ff @(posedge rclk[2]) sd_data[2] <= $urandom;
  always_ff @(posedge rclk[3]) sd_data[3] <= $urandom;

  cid_top dut (
    .rclk0(rclk[0]), .rclk0_rst_n(rclk_rst_n[0]), .sd0_data(sd_data[0]), .sd0_rate(sd_rate[0]),
    .rclk1(rclk[1]), .rclk1_rst_n(rclk_rst_n[1]), .sd1_data(sd_data[1]), .sd1_rate(sd_rate[1]),
    .rclk2(rclk[2]), .rclk2_rst_n(rclk_rst_n[2]), .sd2_data(sd_data[2]), .sd2_rate(sd_rate[2]),
    .rclk3(rclk[3]), .rclk3_rst_n(rclk_rst_n[3]), .sd3_data(sd_data[3]), .sd3_rate(sd_rate[3]),
    .cclk(cclk), .cclk_rst_n(cclk_rst_n),
    .map0_data(map_data[0]), .map0_valid(map_valid[0]), .map0_sof(map_sof[0]), .map0_type(map_type[0]),
    .map1_data(map_data[1]), .map1_valid(map_valid[1]), .map1_sof(map_sof[1]), .map1_type(map_type[1]),
    .map2_data(map_data[2]), .map2_valid(map_valid[2]), .map2_sof(map_sof[2]), .map2_type(map_type[2]),
    .map3_data(map_data[3]), .map3_valid(map_valid[3]), .map3_sof(map_sof[3]), .map3_type(map_type[3]),
    .map_fp(map_fp),
    .cfg_in_data(32'd0), .cfg_in_valid(1'b0), .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data), .cfg_out_valid(cfg_out_valid), .cfg_out_ready(1'b1),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(36'd0), .scan_out(scan_out)
  );

  // control outputs, from the first edge after every reset has been asserted
  always @(negedge cclk) begin
    cycle <= cycle + 1;
    if (cycle > 4) begin
      if ($isunknown({map_valid, map_sof, map_fp, cfg_in_ready, cfg_out_valid})) begin
        errors <= errors + 1;
        $error("cycle %0d: core control output unknown: valid %b sof %b fp %b in_ready %b out_valid %b",
               cycle, map_valid, map_sof, map_fp, cfg_in_ready, cfg_out_valid);
      end
      if ($isunknown({sd_rate[0], sd_rate[1], sd_rate[2], sd_rate[3]})) begin
        errors <= errors + 1;
        $error("cycle %0d: rate select unknown: %b %b %b %b", cycle, sd_rate[0], sd_rate[1], sd_rate[2], sd_rate[3]);
      end
    end
  end

  initial begin
    repeat (8) @(posedge cclk);
    cclk_rst_n = 1'b1;
    rclk_rst_n = '1;
    repeat (3000) @(posedge cclk);
    if (errors == 0) begin
      $display("XCHECK PASS: no control output unknown in 3,000 core cycles after reset");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
