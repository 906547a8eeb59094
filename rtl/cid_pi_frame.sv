module cid_pi_frame import cid_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic [31:0] ds_data,
  input  logic        ds_valid,
  input  logic        ds_fstart,
  input  logic [1:0]  ds_rate,
  output logic        synced,
  output logic        valid,
  output logic [31:0] data,
  output logic [1:0]  rate,
  output logic [3:0]  row,
  output logic [12:0] column,
  output logic [1:0]  group,
  output logic [3:0]  lane_payload,
  output logic [3:0]  lane_h1,
  output logic [3:0]  lane_h2,
  output logic [3:0]  lane_h3,
  output logic [3:0]  lane_stuff,
  output logic [3:0]  lane_start,
  output logic [3:0]  lane_second,
  output logic [9:0]  offset,
  output logic [9:0]  offset_next
);

  logic        synced_q;
  logic        valid_q;
  logic [31:0] data_q;
  logic [1:0]  rate_q;
  logic [3:0]  row_q;
  logic [12:0] column_q;
  logic [1:0]  mod3_q;
  logic [9:0]  next_offset_q;

  logic        synced_d;
  logic [12:0] row_length;
  logic [3:0]  last_row;
  logic [12:0] column_step;
  logic        row_end;
  logic [12:0] column_d;
  logic [3:0]  row_d;
  logic        unit_step;
  logic [1:0]  mod3_d;
  logic [9:0]  next_offset_d;
  logic        unit_done;
  logic        offset_load;
  logic        offset_clk;

  logic [8:0]  lane_sum [4];
  logic [8:0]  lane_column [4];
  logic        lane_row3 [4];
  logic [2:0]  lane_mod3_sum [4];
  logic [1:0]  lane_mod3 [4];
  logic        sdh;
  logic        offset_reset;
  logic [3:0]  start_seen;

  // sync on the frame start, drop on a rate change
  assign synced_d = active && (ds_rate == rate_q) && (synced_q || (ds_valid && ds_fstart));

  always_comb begin
    case (rate_q)
      RATE_STM1: row_length = 13'd270;
      RATE_STM4: row_length = 13'd1080;
      RATE_STM16: row_length = 13'd4320;
      default: row_length = 13'd4080;
    endcase
  end

  assign last_row = (rate_q == RATE_OTU1) ? 4'd3 : 4'd8;
  assign column_step = column_q + 13'd4;
  assign row_end = column_step >= row_length;

  // next word position
  always_comb begin
    if (ds_fstart) begin
      column_d = '0;
      row_d = '0;
    end else if (row_end) begin
      column_d = column_step - row_length;
      row_d = (row_q == last_row) ? 4'd0 : row_q + 4'd1;
    end else begin
      column_d = column_step;
      row_d = row_q;
    end
  end

  // AU column modulo 3 of byte 0, for the offset triplets
  assign unit_step = (rate_q != RATE_STM16) || (column_q[3:2] == 2'd3);

  always_comb begin
    if (ds_fstart) begin
      mod3_d = '0;
    end else if (unit_step) begin
      mod3_d = (mod3_q == 2'd2) ? 2'd0 : mod3_q + 2'd1;
    end else begin
      mod3_d = mod3_q;
    end
  end

  // byte lanes of the current word
  assign sdh = rate_q != RATE_OTU1;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_sum[lane] = column_q[8:0] + 9'(lane);
      lane_mod3_sum[lane] = {1'b0, mod3_q} + 3'(lane);
      if (rate_q == RATE_STM1) begin
        if (lane_sum[lane] >= 9'd270) begin
          lane_column[lane] = lane_sum[lane] - 9'd270;
          lane_row3[lane] = row_q == 4'd2;
        end else begin
          lane_column[lane] = lane_sum[lane];
          lane_row3[lane] = row_q == 4'd3;
        end
        if (lane_mod3_sum[lane] >= 3'd3) begin
          lane_mod3[lane] = 2'(lane_mod3_sum[lane] - 3'd3);
        end else begin
          lane_mod3[lane] = lane_mod3_sum[lane][1:0];
        end
      end else begin
        if (rate_q == RATE_STM4) begin
          lane_column[lane] = column_q[10:2];
        end else begin
          lane_column[lane] = column_q[12:4];
        end
        lane_row3[lane] = row_q == 4'd3;
        lane_mod3[lane] = mod3_q;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_payload[lane] = valid_q && sdh && (lane_column[lane] >= 9'd9);
      lane_h1[lane] = valid_q && sdh && lane_row3[lane] && (lane_column[lane] == 9'd0);
      lane_h2[lane] = valid_q && sdh && lane_row3[lane] && (lane_column[lane] == 9'd3);
      lane_h3[lane] = valid_q && sdh && lane_row3[lane] && (lane_column[lane] >= 9'd6) && (lane_column[lane] <= 9'd8);
      lane_stuff[lane] = valid_q && sdh && lane_row3[lane] && (lane_column[lane] >= 9'd9) && (lane_column[lane] <= 9'd11);
      lane_start[lane] = lane_payload[lane] && (lane_mod3[lane] == 2'd0);
    end
  end

  // offset of the triplets that start in this word
  // two triplets can start in one STM-1 word, never in one word of the wider rates
  assign start_seen[0] = 1'b0;
  assign start_seen[1] = lane_start[0];
  assign start_seen[2] = lane_start[0] || lane_start[1];
  assign start_seen[3] = lane_start[0] || lane_start[1] || lane_start[2];
  assign lane_second = (rate_q == RATE_STM1) ? (lane_start & start_seen) : 4'd0;

  always_comb begin
    offset_reset = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_start[lane] && lane_row3[lane] && (lane_column[lane] == 9'd9)) begin
        offset_reset = 1'b1;
      end
    end
  end

  assign offset = offset_reset ? 10'd0 : next_offset_q;
  assign offset_next = offset + 10'd1;

  // at STM-16 the four words of one AU column share an offset
  assign unit_done = (rate_q != RATE_STM16) || (column_q[3:2] == 2'd3);

  assign offset_load = (ds_valid && ds_fstart) || ((|lane_start) && unit_done);

  always_comb begin
    if (ds_valid && ds_fstart) begin
      next_offset_d = 10'd522;
    end else if (|lane_second) begin
      next_offset_d = offset + 10'd2;
    end else begin
      next_offset_d = offset_next;
    end
  end

  cid_clock_gate u_offset_gate (
    .clk(clk),
    .enable(offset_load),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_offset_q <= '0;
    end else begin
      next_offset_q <= next_offset_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_q <= RATE_STM1;
      synced_q <= 1'b0;
      valid_q <= 1'b0;
      data_q <= '0;
      row_q <= '0;
      column_q <= '0;
      mod3_q <= '0;
    end else begin
      rate_q <= ds_rate;
      synced_q <= synced_d;
      valid_q <= synced_d && ds_valid;
      data_q <= ds_data;
      if (ds_valid) begin
        row_q <= row_d;
        column_q <= column_d;
        mod3_q <= mod3_d;
      end
    end
  end

  assign synced = synced_q;
  assign valid = valid_q;
  assign data = data_q;
  assign rate = rate_q;
  assign row = row_q;
  assign column = column_q;
  assign group = (rate_q == RATE_STM16) ? column_q[3:2] : 2'd0;

endmodule
