module cid_rx_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:1] window,
  input  logic [4:0]  offset,
  input  logic        locked,
  input  logic [13:0] word_index,
  output logic [31:0] line_data,
  output logic        line_valid,
  output logic        line_sof,
  output logic [13:0] line_word
);

  logic [31:0] aligned;

  assign aligned = window[63 - offset -: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_data <= '0;
      line_valid <= 1'b0;
      line_sof <= 1'b0;
      line_word <= '0;
    end else begin
      line_data <= aligned;
      line_valid <= locked;
      line_sof <= locked && word_index == '0;
      line_word <= word_index;
    end
  end

endmodule
