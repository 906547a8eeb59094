module cid_gray_sync #(
  parameter int WIDTH = 11,
  parameter int MAX_STEP = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,
  input  logic             hold,
  input  logic             check,
  output logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] gray_value;
  logic [WIDTH-1:0] value_q;
  logic [WIDTH-1:0] step;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    cid_sync_bit u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(gray_in[i]),
      .q(gray_sync[i])
    );
  end

  // gray to binary
  always_comb begin
    gray_value[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      gray_value[i] = gray_value[i+1] ^ gray_sync[i];
    end
  end

  // The third stage lets a restart flag, which passes two stages, arrive no
  // later than a pointer that an asynchronous reset has moved. hold keeps the
  // last value seen before such a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_q <= '0;
    end else if (!hold) begin
      value_q <= gray_value;
    end
  end

  assign value = value_q;

  // A pointer sampled by a faster clock moves one count, so one bit, per
  // sample. Sampled by a slower clock it can move by MAX_STEP counts, whose
  // bit changes lie a source period apart.
  assign step = gray_value - value_q;

  a_gray_step : assert property (@(posedge clk) disable iff (!rst_n) !check || (step <= WIDTH'(MAX_STEP)));

endmodule
