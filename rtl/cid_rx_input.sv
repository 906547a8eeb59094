module cid_rx_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sd_data,
  output logic [63:1] window
);

  logic [31:0] current_word;
  logic [31:0] previous_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_word <= '0;
      previous_word <= '0;
    end else begin
      current_word <= sd_data;
      previous_word <= current_word;
    end
  end

  // older word first on the line, the last bit of the newer word is never selected
  assign window = {previous_word, current_word[31:1]};

endmodule
