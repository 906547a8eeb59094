module cid_pi_au5 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       h1_strobe,
  input  logic       h2_strobe,
  input  logic [7:0] pointer_byte,
  output logic       decided,
  output logic       concatenated
);

  logic [5:0] h1_held_q;
  logic [1:0] conc_count_q;
  logic [1:0] plain_count_q;
  logic       decided_q;
  logic       concatenated_q;

  logic [3:0] flag_normal;
  logic [3:0] flag_new;
  logic [9:0] value;
  logic       is_conc;
  logic       is_plain;

  assign flag_normal = h1_held_q[5:2] ^ 4'b0110;
  assign flag_new = h1_held_q[5:2] ^ 4'b1001;
  assign value = {h1_held_q[1:0], pointer_byte};
  assign is_conc = ((flag_new & (flag_new - 4'd1)) == 4'd0) && (value == 10'h3FF);
  assign is_plain = ((flag_normal & (flag_normal - 4'd1)) == 4'd0) && (value <= 10'd782);

  // three equal indications in a row decide, anything else holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_held_q <= '0;
      conc_count_q <= '0;
      plain_count_q <= '0;
      decided_q <= 1'b0;
      concatenated_q <= 1'b0;
    end else if (clear) begin
      h1_held_q <= '0;
      conc_count_q <= '0;
      plain_count_q <= '0;
      decided_q <= 1'b0;
      concatenated_q <= 1'b0;
    end else begin
      if (h1_strobe) begin
        h1_held_q <= {pointer_byte[7:4], pointer_byte[1:0]};
      end
      if (h2_strobe) begin
        conc_count_q <= is_conc ? ((conc_count_q == 2'd2) ? 2'd2 : conc_count_q + 2'd1) : 2'd0;
        plain_count_q <= is_plain ? ((plain_count_q == 2'd2) ? 2'd2 : plain_count_q + 2'd1) : 2'd0;
        if (is_conc && (conc_count_q == 2'd2)) begin
          decided_q <= 1'b1;
          concatenated_q <= 1'b1;
        end
        if (is_plain && (plain_count_q == 2'd2)) begin
          decided_q <= 1'b1;
          concatenated_q <= 1'b0;
        end
      end
    end
  end

  assign decided = decided_q;
  assign concatenated = concatenated_q;

endmodule
