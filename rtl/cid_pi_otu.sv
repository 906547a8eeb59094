module cid_pi_otu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        valid,
  input  logic [31:0] data,
  input  logic [3:0]  row,
  input  logic [12:0] column,
  output logic        settled,
  output logic        just_pos,
  output logic        just_neg,
  output logic [3:0]  pm_errors
);

  logic       settled_q;
  logic       just_pos_q;
  logic       just_neg_q;
  logic [3:0] pm_errors_q;
  logic [7:0] bip_q;
  logic [7:0] bip_new_q;
  logic [7:0] bip_old_q;
  logic       started_q;
  logic       new_valid_q;
  logic       old_valid_q;
  logic [1:0] jc_first_q;
  logic [1:0] jc_second_q;
  logic [1:0] jc_seen_q;

  logic [3:0] opu_lanes;
  logic [7:0] word_xor;
  logic       frame_first;
  logic       frame_end;
  logic       jc_byte;
  logic       pm_byte;
  logic [1:0] jc_bits;
  logic       jc_bit7;
  logic       jc_bit8;
  logic       jc_decide;
  logic [7:0] pm_mismatch;
  logic [3:0] pm_count;

  // OPU1 area, columns 15 to 3824
  always_comb begin
    if (column == 13'd12) begin
      opu_lanes = 4'b1100;
    end else if ((column >= 13'd16) && (column <= 13'd3820)) begin
      opu_lanes = 4'b1111;
    end else begin
      opu_lanes = 4'b0000;
    end
  end

  always_comb begin
    word_xor = 8'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (opu_lanes[lane]) begin
        word_xor = word_xor ^ data[8*(3-lane) +: 8];
      end
    end
  end

  assign frame_first = valid && (row == 4'd0) && (column == 13'd0);
  assign frame_end = valid && (row == 4'd3) && (column == 13'd3820);

  // JC in column 16 of rows 1 to 3, PM BIP-8 in row 3 column 11
  assign jc_byte = valid && (column == 13'd12) && (row <= 4'd2);
  assign pm_byte = valid && (column == 13'd8) && (row == 4'd2);
  assign jc_bits = data[1:0];
  assign jc_bit7 = (jc_first_q[1] && jc_second_q[1]) || (jc_first_q[1] && jc_bits[1]) || (jc_second_q[1] && jc_bits[1]);
  assign jc_bit8 = (jc_first_q[0] && jc_second_q[0]) || (jc_first_q[0] && jc_bits[0]) || (jc_second_q[0] && jc_bits[0]);
  assign jc_decide = jc_byte && (row == 4'd2) && (jc_seen_q == 2'b11);

  assign pm_mismatch = bip_old_q ^ data[15:8];

  always_comb begin
    pm_count = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      pm_count = pm_count + 4'(pm_mismatch[bit_index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_q <= 1'b0;
      just_pos_q <= 1'b0;
      just_neg_q <= 1'b0;
      pm_errors_q <= '0;
      bip_q <= '0;
      bip_new_q <= '0;
      bip_old_q <= '0;
      started_q <= 1'b0;
      new_valid_q <= 1'b0;
      old_valid_q <= 1'b0;
      jc_first_q <= '0;
      jc_second_q <= '0;
      jc_seen_q <= '0;
    end else if (clear) begin
      settled_q <= 1'b0;
      just_pos_q <= 1'b0;
      just_neg_q <= 1'b0;
      pm_errors_q <= '0;
      bip_q <= '0;
      bip_new_q <= '0;
      bip_old_q <= '0;
      started_q <= 1'b0;
      new_valid_q <= 1'b0;
      old_valid_q <= 1'b0;
      jc_first_q <= '0;
      jc_second_q <= '0;
      jc_seen_q <= '0;
    end else begin
      if (frame_first) begin
        started_q <= 1'b1;
      end
      if (frame_end) begin
        bip_q <= 8'd0;
        bip_new_q <= bip_q ^ word_xor;
        bip_old_q <= bip_new_q;
        new_valid_q <= started_q;
        old_valid_q <= new_valid_q;
      end else if (valid) begin
        bip_q <= bip_q ^ word_xor;
      end
      pm_errors_q <= (pm_byte && old_valid_q) ? pm_count : 4'd0;
      if (jc_byte && (row == 4'd0)) begin
        jc_first_q <= jc_bits;
        jc_seen_q <= 2'b01;
      end
      if (jc_byte && (row == 4'd1)) begin
        jc_second_q <= jc_bits;
        jc_seen_q <= jc_seen_q | 2'b10;
      end
      if (jc_byte && (row == 4'd2)) begin
        jc_seen_q <= 2'b00;
      end
      just_pos_q <= jc_decide && jc_bit7 && jc_bit8;
      just_neg_q <= jc_decide && !jc_bit7 && jc_bit8;
      if (jc_decide) begin
        settled_q <= 1'b1;
      end
    end
  end

  assign settled = settled_q;
  assign just_pos = just_pos_q;
  assign just_neg = just_neg_q;
  assign pm_errors = pm_errors_q;

endmodule
