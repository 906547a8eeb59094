module cid_pi_trace (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       strobe,
  input  logic [7:0] value,
  output logic       unstable
);

  localparam int TRACE_BYTES = 16;
  localparam logic [5:0] STABLE_COUNT = 6'd48;

  logic       store_clk;
  logic [7:0] store_q [TRACE_BYTES];
  logic [5:0] count_q;
  logic       match;

  // the store shifts once per J1 byte, so it runs on its own gated clock
  cid_clock_gate u_store_gate (
    .clk(clk),
    .enable(strobe),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < TRACE_BYTES; index++) begin
        store_q[index] <= '0;
      end
    end else begin
      store_q[0] <= value;
      for (int index = 1; index < TRACE_BYTES; index++) begin
        store_q[index] <= store_q[index - 1];
      end
    end
  end

  // 16 bytes to fill the store, then 32 bytes equal to those 16 earlier
  assign match = value == store_q[TRACE_BYTES - 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (clear) begin
      count_q <= '0;
    end else if (strobe) begin
      if (count_q < 6'(TRACE_BYTES)) begin
        count_q <= count_q + 6'd1;
      end else if (!match) begin
        count_q <= 6'(TRACE_BYTES);
      end else if (count_q != STABLE_COUNT) begin
        count_q <= count_q + 6'd1;
      end
    end
  end

  assign unstable = count_q != STABLE_COUNT;

endmodule
