module cid_sram_2p_1024x32 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,
  input  logic        rd_en_low,
  input  logic        rd_en_high,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        rd_changed
);

  logic [31:0] dout_low;
  logic [31:0] dout_high;
  logic [31:0] dout_low_q;
  logic [31:0] dout_high_q;
  logic        rd_upper_d;
  logic        rd_upper_q;
  logic        rd_upper_qq;
  logic        low_read_q;
  logic        high_read_q;
  logic        changed_q;
  logic        low_clk;
  logic        high_clk;
  logic        wr_low;
  logic        wr_high;

  assign wr_low = wr_en & ~wr_addr[9];
  assign wr_high = wr_en & wr_addr[9];

  // lower half, words 0 to 511
  RM_IHPSG13_2P_512x32_c2_bm_bist u_low (
    .A_CLK(wr_clk),
    .A_MEN(wr_low),
    .A_WEN(wr_low),
    .A_REN(1'b0),
    .A_ADDR(wr_addr[8:0]),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(rd_clk),
    .B_MEN(rd_en_low),
    .B_WEN(1'b0),
    .B_REN(rd_en_low),
    .B_ADDR(rd_addr[8:0]),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(dout_low),
    .B_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // upper half, words 512 to 1023
  RM_IHPSG13_2P_512x32_c2_bm_bist u_high (
    .A_CLK(wr_clk),
    .A_MEN(wr_high),
    .A_WEN(wr_high),
    .A_REN(1'b0),
    .A_ADDR(wr_addr[8:0]),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(rd_clk),
    .B_MEN(rd_en_high),
    .B_WEN(1'b0),
    .B_REN(rd_en_high),
    .B_ADDR(rd_addr[8:0]),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(dout_high),
    .B_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // read data is registered beside each macro, the half is chosen after
  assign rd_upper_d = rd_addr[9];

  // A macro's output holds its last read, so each data register loads only in
  // the cycle after its macro was read. Both flags are set by reset, so that
  // the first edge after it takes what the macros still hold.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      low_read_q <= 1'b1;
      high_read_q <= 1'b1;
      rd_upper_q <= 1'b0;
    end else begin
      low_read_q <= rd_en_low;
      high_read_q <= rd_en_high;
      rd_upper_q <= rd_upper_d;
    end
  end

  cid_clock_gate u_low_gate (
    .clk(rd_clk),
    .enable(low_read_q),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  cid_clock_gate u_high_gate (
    .clk(rd_clk),
    .enable(high_read_q),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      dout_low_q <= '0;
    end else begin
      dout_low_q <= dout_low;
    end
  end

  always_ff @(posedge high_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      dout_high_q <= '0;
    end else begin
      dout_high_q <= dout_high;
    end
  end

  // rd_data may change only after a load or a change of half
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_upper_qq <= 1'b0;
      changed_q <= 1'b0;
    end else begin
      rd_upper_qq <= rd_upper_q;
      changed_q <= low_read_q | high_read_q | (rd_upper_q ^ rd_upper_qq);
    end
  end

  assign rd_data = rd_upper_qq ? dout_high_q : dout_low_q;
  assign rd_changed = changed_q;

endmodule
