module cid_event_acc #(
  parameter int WIDTH = 2,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  logic [WIDTH-1:0] base;
  logic [WIDTH:0]   sum;
  logic [WIDTH-1:0] count_q;

  assign base = clear ? '0 : count_q;
  assign sum = {1'b0, base} + (WIDTH + 1)'(step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= sum[WIDTH-1:0];
    end
  end

  assign count = count_q;

  // the width is sized so that no event is ever dropped
  a_no_wrap : assert property (@(posedge clk) disable iff (!rst_n) !sum[WIDTH]);

endmodule
