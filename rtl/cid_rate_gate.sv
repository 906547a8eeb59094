module cid_rate_gate
  import cid_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      gate_units,
  input  logic [15:0]      tolerance,
  input  logic             restart,
  output logic             gate_end,
  output logic             gate_restart,
  output logic [3:0][22:0] expected,
  output logic [24:0]      tolerance_neg
);

  logic [7:0]  unit_q;
  logic [15:0] done_q;
  logic [15:0] units_q;
  logic        unit_done;

  assign unit_done = unit_q == 8'(RATE_UNIT - 1);

  // gate timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_q <= '0;
      done_q <= '0;
      gate_end <= 1'b0;
      gate_restart <= 1'b0;
    end else begin
      gate_end <= 1'b0;
      gate_restart <= restart;
      if (restart) begin
        unit_q <= '0;
        done_q <= '0;
      end else if (unit_done) begin
        unit_q <= '0;
        if (done_q >= units_q - 16'd1) begin
          done_q <= '0;
          gate_end <= 1'b1;
        end else begin
          done_q <= done_q + 16'd1;
        end
      end else begin
        unit_q <= unit_q + 8'd1;
      end
    end
  end

  // gate length (0 runs as 1) and the expected count of each type, shared by the meters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      units_q <= 16'd1;
      expected <= '0;
      tolerance_neg <= '0;
    end else begin
      units_q <= (gate_units == 16'd0) ? 16'd1 : gate_units;
      expected[RATE_STM1] <= {4'd0, units_q, 3'd0} - {7'd0, units_q};
      expected[RATE_STM4] <= {2'd0, units_q, 5'd0} - {5'd0, units_q, 2'd0};
      expected[RATE_STM16] <= {units_q, 7'd0} - {3'd0, units_q, 4'd0};
      expected[RATE_OTU1] <= {units_q, 7'd0} - {4'd0, units_q, 3'd0};
      tolerance_neg <= 25'd0 - {9'd0, tolerance};
    end
  end

endmodule
