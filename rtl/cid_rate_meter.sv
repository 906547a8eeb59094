module cid_rate_meter
  import cid_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rate_gray,
  input  logic        in_service,
  input  logic [1:0]  lane_type,
  input  logic [3:0][22:0] expected,
  input  logic [15:0] tolerance,
  input  logic [24:0] tolerance_neg,
  input  logic        gate_end,
  input  logic        gate_restart,
  input  logic        span_restart,
  output logic [23:0] count,
  output logic [31:0] span,
  output logic        mismatch,
  output logic        ev_mismatch
);

  logic [15:0] gray_sync;
  logic [15:0] binary;
  logic [15:0] binary_q;
  logic [15:0] binary_prev_q;
  logic [15:0] step_q;
  logic [23:0] sum_q;
  logic [23:0] sum_total;
  logic [22:0] expected_q;
  logic        dirty_q;
  logic        dirty_prev_q;
  logic        check_q;
  logic        high_q;
  logic        judge_q;
  logic        masked_q;
  logic [13:0] error_low_q;
  logic [11:0] error_high_q;
  logic [24:0] error;
  logic        above;
  logic        below;

  // gray count into cclk, one synchronizer per bit
  for (genvar i = 0; i < 16; i++) begin : g_sync
    cid_sync_bit u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(rate_gray[i]),
      .q(gray_sync[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_binary
    assign binary[i] = ^gray_sync[15:i];
  end

  // sampled every core cycle, steps summed over the gate
  assign sum_total = sum_q + {8'd0, step_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binary_q <= '0;
      binary_prev_q <= '0;
      step_q <= '0;
      sum_q <= '0;
      count <= '0;
    end else begin
      binary_q <= binary;
      binary_prev_q <= binary_q;
      step_q <= binary_q - binary_prev_q;
      if (gate_end || gate_restart) begin
        sum_q <= '0;
      end else begin
        sum_q <= sum_total;
      end
      if (gate_end) begin
        count <= sum_total;
      end
    end
  end

  // rclk cycles since the aligned set last changed, compared modulo 2^32 by the aligner.
  // the high half takes the carry a cycle late, so the low half is delayed to match and
  // span is the exact count of the previous cycle
  logic [15:0] span_low_q;
  logic [15:0] span_low_delay_q;
  logic [15:0] span_high_q;
  logic        span_carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_low_q <= '0;
      span_low_delay_q <= '0;
      span_high_q <= '0;
      span_carry_q <= 1'b0;
    end else if (span_restart) begin
      span_low_q <= '0;
      span_low_delay_q <= '0;
      span_high_q <= '0;
      span_carry_q <= 1'b0;
    end else begin
      {span_carry_q, span_low_q} <= {1'b0, span_low_q} + {1'b0, step_q};
      span_low_delay_q <= span_low_q;
      span_high_q <= span_high_q + {15'd0, span_carry_q};
    end
  end

  assign span = {span_high_q, span_low_delay_q};

  // expected count of the lane's type
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_q <= '0;
    end else begin
      expected_q <= expected[lane_type];
    end
  end

  // a gate that saw the lane out of service, and the gate after it, are not judged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty_q <= 1'b1;
      dirty_prev_q <= 1'b1;
      check_q <= 1'b0;
      masked_q <= 1'b1;
    end else begin
      check_q <= gate_end;
      if (gate_end) begin
        masked_q <= dirty_q | dirty_prev_q | ~in_service;
        dirty_prev_q <= dirty_q | ~in_service;
        dirty_q <= ~in_service;
      end else if (gate_restart) begin
        dirty_q <= 1'b1;
      end else if (!in_service) begin
        dirty_q <= 1'b1;
      end
    end
  end

  // count minus expected in two halves, then a compare against plus and minus the tolerance;
  // count and expected_q hold still for the whole gate, so the halves need no pipelined copies
  assign error = {error_high_q, error_low_q[12:0]};
  assign above = ~error[24] & (error > {9'd0, tolerance});
  assign below = error[24] & (error < tolerance_neg);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_low_q <= '0;
      error_high_q <= '0;
      high_q <= 1'b0;
      judge_q <= 1'b0;
      mismatch <= 1'b0;
      ev_mismatch <= 1'b0;
    end else begin
      high_q <= check_q;
      judge_q <= high_q;
      if (check_q) begin
        error_low_q <= {1'b0, count[12:0]} - {1'b0, expected_q[12:0]};
      end
      if (high_q) begin
        error_high_q <= {1'b0, count[23:13]} - {2'd0, expected_q[22:13]} - {11'd0, error_low_q[13]};
      end
      ev_mismatch <= 1'b0;
      if (judge_q) begin
        mismatch <= ~masked_q & (above | below);
        ev_mismatch <= ~masked_q & (above | below);
      end
    end
  end

  // gray bus check: one bit per synchronized step while the lane is in service
  logic [15:0] gray_q;
  logic [15:0] gray_prev;
  logic        service_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      service_q <= 1'b0;
    end else begin
      service_q <= in_service;
    end
  end

  assign gray_q = binary_q ^ (binary_q >> 1);
  assign gray_prev = binary_prev_q ^ (binary_prev_q >> 1);

  gray_one_bit : assert property (@(posedge clk) disable iff (!rst_n || !service_q || !in_service) $countones(gray_q ^ gray_prev) <= 1);

endmodule
