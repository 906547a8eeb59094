module cid_pi_path #(
  parameter int WIDTH = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               run_end,
  input  logic [1:0]         concat,
  input  logic [8*WIDTH-1:0] data,
  input  logic [WIDTH-1:0]   payload,
  input  logic [WIDTH-1:0]   h3,
  input  logic [WIDTH-1:0]   stuff,
  input  logic [WIDTH-1:0]   start,
  input  logic [WIDTH-1:0]   second,
  input  logic [9:0]         offset,
  input  logic [9:0]         offset_next,
  input  logic [9:0]         pointer,
  input  logic               increment,
  input  logic               decrement,
  input  logic [7:0]         c2_expect,
  output logic [3:0]         b3_errors,
  output logic               c2_mismatch,
  output logic               j1_unstable
);

  // a VC-4-16c row is 4,176 bytes, a VC-4 row 261
  localparam int CW = (WIDTH > 1) ? 13 : 9;

  logic [CW-1:0] column_q;
  logic [3:0]    row_q;
  logic          synced_q;
  logic          bip_valid_q;
  logic [7:0]    bip_q;
  logic [7:0]    bip_prev_q;
  logic          event_valid_q;
  logic [1:0]    event_row_q;
  logic [7:0]    event_byte_q;
  logic          running_q;
  logic [3:0]    b3_errors_q;
  logic [7:0]    c2_last_q;
  logic [2:0]    c2_count_q;
  logic [7:0]    c2_accepted_q;
  logic          c2_valid_q;
  logic          c2_mismatch_q;
  logic          j1_unstable_q;

  logic [7:0]       lane_byte [WIDTH];
  logic [WIDTH-1:0] carried;
  logic             match_first;
  logic             match_second;
  logic [WIDTH-1:0] forced;
  logic [2:0]       carried_before [WIDTH];
  logic [2:0]       total;
  logic [CW-1:0]    row_length;
  logic [CW-1:0]    remaining;
  logic [WIDTH-1:0] row_start;
  logic [3:0]       start_row;
  logic             force_any;
  logic             natural_any;
  logic             natural_first;
  logic             natural_h3;
  logic             j1_event;
  logic             lost;
  logic             agree;
  logic [WIDTH-1:0] j1_lane;
  logic [WIDTH-1:0] event_lane;
  logic             event_valid_d;
  logic [1:0]       event_row_d;
  logic [7:0]       event_byte_d;
  logic [WIDTH-1:0] lane_before_j1;
  logic [7:0]       xor_all;
  logic [7:0]       xor_before;
  logic [2:0]       before_j1;
  logic [CW-1:0]    column_sum;
  logic [CW-1:0]    column_d;
  logic [3:0]       row_d;
  logic [7:0]       bip_mismatch;
  logic [3:0]       b3_count;
  logic             trace_strobe;
  logic             trace_unstable;
  logic             has_byte;
  logic             near_row_start;
  logic             start_match;
  logic             event_held;
  logic             check_due;
  logic             c2_mismatch_d;
  logic             j1_unstable_d;
  logic             position_clk;
  logic             event_clk;
  logic             check_clk;

  always_comb begin
    for (int lane = 0; lane < WIDTH; lane++) begin
      lane_byte[lane] = data[8*(WIDTH-1-lane) +: 8];
    end
  end

  // the single-byte monitors only see plain VC-4s
  always_comb begin
    if ((WIDTH == 1) || (concat == 2'd0)) begin
      row_length = CW'(261);
    end else if (concat == 2'd1) begin
      row_length = CW'(1044);
    end else begin
      row_length = CW'(4176);
    end
  end

  // bytes of the VC-4, with justification opportunities as the pointer says
  assign carried = (payload & ~({WIDTH{increment}} & stuff)) | ({WIDTH{decrement}} & h3);

  // J1 where the active offset points
  assign match_first = offset == pointer;
  assign match_second = offset_next == pointer;
  assign forced = carried & start & ((second & {WIDTH{match_second}}) | (~second & {WIDTH{match_first}}));

  // position of each carried byte in the VC-4 row
  always_comb begin
    carried_before[0] = 3'd0;
    for (int lane = 1; lane < WIDTH; lane++) begin
      carried_before[lane] = carried_before[lane - 1] + 3'(carried[lane - 1]);
    end
    total = carried_before[WIDTH - 1] + 3'(carried[WIDTH - 1]);
  end

  assign remaining = row_length - column_q;

  always_comb begin
    for (int lane = 0; lane < WIDTH; lane++) begin
      if (column_q == '0) begin
        row_start[lane] = carried[lane] && (carried_before[lane] == 3'd0);
      end else begin
        row_start[lane] = carried[lane] && (remaining == CW'(carried_before[lane]));
      end
    end
  end

  always_comb begin
    if (column_q == '0) begin
      start_row = row_q;
    end else if (row_q == 4'd8) begin
      start_row = 4'd0;
    end else begin
      start_row = row_q + 4'd1;
    end
  end

  // J1 events and loss of alignment
  assign force_any = |forced;
  assign natural_any = |row_start;
  assign natural_first = natural_any && (start_row == 4'd0);
  assign natural_h3 = |(row_start & h3 & {WIDTH{decrement}});
  assign j1_event = force_any || (natural_first && natural_h3);
  assign lost = natural_first && !force_any && !natural_h3;
  assign agree = !force_any || ((|(forced & row_start)) && (start_row == 4'd0));
  assign j1_lane = force_any ? forced : row_start;

  // path overhead byte of this word: J1, B3 or C2
  always_comb begin
    event_valid_d = 1'b0;
    event_row_d = 2'd0;
    event_lane = j1_lane;
    if (j1_event) begin
      event_valid_d = 1'b1;
    end else if (natural_any && !force_any && synced_q && ((start_row == 4'd1) || (start_row == 4'd2))) begin
      event_valid_d = 1'b1;
      event_row_d = start_row[1:0];
      event_lane = row_start;
    end
  end

  always_comb begin
    event_byte_d = 8'd0;
    for (int lane = 0; lane < WIDTH; lane++) begin
      if (event_lane[lane]) begin
        event_byte_d = event_byte_d | lane_byte[lane];
      end
    end
  end

  // BIP-8 split at the J1 byte
  always_comb begin
    xor_all = 8'd0;
    xor_before = 8'd0;
    before_j1 = 3'd0;
    for (int lane = 0; lane < WIDTH; lane++) begin
      lane_before_j1[lane] = 1'b0;
      for (int later = lane + 1; later < WIDTH; later++) begin
        if (j1_lane[later]) begin
          lane_before_j1[lane] = 1'b1;
        end
      end
      if (carried[lane]) begin
        xor_all = xor_all ^ lane_byte[lane];
        if (lane_before_j1[lane]) begin
          xor_before = xor_before ^ lane_byte[lane];
        end
      end
      if (j1_lane[lane]) begin
        before_j1 = before_j1 | carried_before[lane];
      end
    end
  end

  // VC-4 row and column of the next carried byte
  assign column_sum = column_q + CW'(total);

  always_comb begin
    if (j1_event) begin
      column_d = CW'(total - before_j1);
      row_d = 4'd0;
    end else if (column_sum >= row_length) begin
      column_d = column_sum - row_length;
      row_d = (row_q == 4'd8) ? 4'd0 : row_q + 4'd1;
    end else begin
      column_d = column_sum;
      row_d = row_q;
    end
  end

  // Each group is clocked only in cycles in which it can change, and in the
  // cycle after the run ends to clear it.
  assign has_byte = |(payload | h3);
  assign near_row_start = (column_q == '0) || (remaining < CW'(WIDTH));
  assign start_match = |(start & ((second & {WIDTH{match_second}}) | (~second & {WIDTH{match_first}})));
  assign event_held = event_valid_q || (event_byte_q != 8'd0);

  cid_clock_gate u_position_gate (
    .clk(clk),
    .enable(run_end || (!clear && has_byte)),
    .test_enable(scan_en),
    .gated_clk(position_clk)
  );

  // a byte that starts a row or may be J1, and the cycle after to empty the stage
  cid_clock_gate u_event_gate (
    .clk(clk),
    .enable(run_end || (!clear && ((has_byte && near_row_start) || start_match || event_held))),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= '0;
      row_q <= '0;
      synced_q <= 1'b0;
      bip_valid_q <= 1'b0;
      bip_q <= '0;
    end else if (clear) begin
      column_q <= '0;
      row_q <= '0;
      synced_q <= 1'b0;
      bip_valid_q <= 1'b0;
      bip_q <= '0;
    end else begin
      column_q <= column_d;
      row_q <= row_d;
      if (j1_event) begin
        synced_q <= 1'b1;
        bip_valid_q <= synced_q && agree;
        bip_q <= xor_all ^ xor_before;
      end else begin
        bip_q <= bip_q ^ xor_all;
        if (lost) begin
          synced_q <= 1'b0;
          bip_valid_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      bip_prev_q <= '0;
      event_valid_q <= 1'b0;
      event_row_q <= '0;
      event_byte_q <= '0;
    end else if (clear) begin
      bip_prev_q <= '0;
      event_valid_q <= 1'b0;
      event_row_q <= '0;
      event_byte_q <= '0;
    end else begin
      event_valid_q <= event_valid_d;
      event_row_q <= event_row_d;
      event_byte_q <= event_byte_d;
      if (j1_event) begin
        bip_prev_q <= bip_q ^ xor_before;
      end
    end
  end

  // B3 against the previous VC-4
  assign bip_mismatch = bip_prev_q ^ event_byte_q;

  always_comb begin
    b3_count = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      b3_count = b3_count + 4'(bip_mismatch[bit_index]);
    end
  end

  // C2 and J1 filters
  assign trace_strobe = event_valid_q && (event_row_q == 2'd0);
  assign c2_mismatch_d = c2_valid_q && (c2_expect != 8'd0) && (c2_accepted_q != c2_expect);
  assign j1_unstable_d = running_q && trace_unstable;
  assign check_due = !running_q || event_valid_q || (b3_errors_q != 4'd0);

  // The filters change only after an event byte, but the two flags also follow
  // c2_expect and the trace count, so their next values are compared.
  cid_clock_gate u_check_gate (
    .clk(clk),
    .enable(run_end || (!clear && (check_due || (c2_mismatch_d != c2_mismatch_q) || (j1_unstable_d != j1_unstable_q)))),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  cid_pi_trace u_trace (
    .clk(check_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .strobe(trace_strobe),
    .value(event_byte_q),
    .unstable(trace_unstable)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      b3_errors_q <= '0;
      c2_last_q <= '0;
      c2_count_q <= '0;
      c2_accepted_q <= '0;
      c2_valid_q <= 1'b0;
      c2_mismatch_q <= 1'b0;
      j1_unstable_q <= 1'b0;
    end else if (clear) begin
      running_q <= 1'b0;
      b3_errors_q <= '0;
      c2_last_q <= '0;
      c2_count_q <= '0;
      c2_accepted_q <= '0;
      c2_valid_q <= 1'b0;
      c2_mismatch_q <= 1'b0;
      j1_unstable_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
      if (event_valid_q && (event_row_q == 2'd1) && bip_valid_q) begin
        b3_errors_q <= b3_count;
      end else begin
        b3_errors_q <= '0;
      end
      if (event_valid_q && (event_row_q == 2'd2)) begin
        c2_last_q <= event_byte_q;
        if ((event_byte_q == c2_last_q) && (c2_count_q != 3'd0)) begin
          if (c2_count_q != 3'd5) begin
            c2_count_q <= c2_count_q + 3'd1;
          end
          if (c2_count_q >= 3'd4) begin
            c2_accepted_q <= event_byte_q;
            c2_valid_q <= 1'b1;
          end
        end else begin
          c2_count_q <= 3'd1;
        end
      end
      c2_mismatch_q <= c2_mismatch_d;
      j1_unstable_q <= j1_unstable_d;
    end
  end

  assign b3_errors = b3_errors_q;
  assign c2_mismatch = c2_mismatch_q;
  assign j1_unstable = j1_unstable_q;

endmodule
