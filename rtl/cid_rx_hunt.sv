module cid_rx_hunt import cid_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] match,
  input  logic        enable,
  input  logic        auto_step,
  input  logic [1:0]  start_rate,
  input  logic [3:0]  lock_frames,
  input  logic [3:0]  miss_frames,
  input  logic [3:0]  otu_miss_frames,
  input  logic [23:0] dwell,
  input  logic [7:0]  reject_frames,
  input  logic        cfg_ready,
  input  logic        confirmed,
  output logic [1:0]  rate,
  output logic [1:0]  state,
  output logic [4:0]  offset,
  output logic [13:0] word_index,
  output logic        ev_lof,
  output logic        ev_rate_step,
  output logic        ev_reject
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] LOCK = 2'd2;

  logic        check_due;
  logic        check_odd;
  logic [3:0]  verify_count;
  logic [3:0]  miss_count;
  logic [3:0]  miss_limit;
  logic [7:0]  lock_count;
  logic [23:0] dwell_count;
  logic [23:0] dwell_next;
  logic        expired;

  logic [4:0]  match_offset;
  logic [13:0] last_word;
  logic [3:0]  lag;
  logic [13:0] odd_word;
  logic [13:0] word_step;
  logic        held;
  logic        step;
  logic [4:0]  expect_offset;
  logic        hit;
  logic        checking;
  logic        verify_hit;
  logic        verify_done;
  logic        verify_fail;
  logic        lock_miss;
  logic        frame_lost;
  logic        rejected;
  logic        drop;
  logic [31:0] search_mask;
  logic [31:0] candidates;
  logic        found;
  logic [4:0]  first_offset;
  logic [3:0]  first_lag;
  logic [4:0]  first_select;

  // words from the frame start's word to the word that holds the match
  function automatic logic [3:0] start_lag(input logic [1:0] r, input logic [4:3] o);
    case (r)
      RATE_STM4: start_lag = o[4] ? 4'd2 : 4'd3;
      RATE_STM16: start_lag = o[4] ? 4'd11 : 4'd12;
      default: start_lag = (o[4:3] == 2'b00) ? 4'd1 : 4'd0;
    endcase
  endfunction

  // frame length by rate, STM-1 as a double frame
  always_comb begin
    case (rate)
      RATE_STM1: last_word = 14'(WORDS_STM1_DOUBLE - 1);
      RATE_STM4: last_word = 14'(WORDS_STM4 - 1);
      RATE_STM16: last_word = 14'(WORDS_STM16 - 1);
      default: last_word = 14'(WORDS_OTU1 - 1);
    endcase
  end

  // expected match positions within the frame
  assign match_offset = (rate == RATE_STM4 || rate == RATE_STM16) ? offset + 5'd16 : offset + 5'd8;
  assign lag = start_lag(rate, match_offset[4:3]);
  assign odd_word = 14'(WORDS_STM1_EVEN) + {10'd0, lag} + {13'd0, match_offset[4]};
  assign word_step = (word_index >= last_word) ? '0 : word_index + 14'd1;

  // dwell at one rate
  assign held = !enable || !cfg_ready;
  assign step = !held && !confirmed && expired && auto_step;

  // verify and lock checks
  assign expect_offset = {match_offset[4] ^ check_odd, match_offset[3:0]};
  assign hit = match[expect_offset];
  assign checking = check_due && state != HUNT;
  assign verify_hit = checking && state == VERIFY && hit;
  assign verify_done = verify_hit && ({1'b0, verify_count} + 5'd1 >= {1'b0, lock_frames});
  assign verify_fail = checking && state == VERIFY && !hit;
  assign lock_miss = checking && state == LOCK && !hit;
  assign frame_lost = lock_miss && ({1'b0, miss_count} + 5'd1 >= {1'b0, miss_limit});
  assign rejected = checking && state == LOCK && !frame_lost && !confirmed && reject_frames != '0 && ({1'b0, lock_count} + 9'd1 >= {1'b0, reject_frames});
  assign drop = verify_fail || frame_lost || rejected;

  // search, resumed just past the expected position after a drop
  assign search_mask = (state == HUNT) ? '1 : ('1 << ({1'b0, expect_offset} + 6'd1));
  assign candidates = match & search_mask;
  assign found = !held && !step && (state == HUNT || drop) && candidates != '0;

  always_comb begin
    first_offset = '0;
    for (int i = 31; i >= 0; i--) begin
      if (candidates[i]) begin
        first_offset = 5'(i);
      end
    end
  end

  // frame-start correction, the match lies 3N-2 bytes after the frame start
  assign first_lag = start_lag(rate, first_offset[4:3]);
  assign first_select = (rate == RATE_STM4 || rate == RATE_STM16) ? first_offset + 5'd16 : first_offset + 5'd24;

  // state and rate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      rate <= RATE_STM1;
    end else if (held) begin
      state <= HUNT;
      rate <= start_rate;
    end else if (step) begin
      state <= HUNT;
      rate <= rate + 2'd1;
    end else if (found) begin
      state <= VERIFY;
    end else if (drop) begin
      state <= HUNT;
    end else if (verify_done) begin
      state <= LOCK;
    end
  end

  // offset select and frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      word_index <= '0;
      check_due <= 1'b0;
      check_odd <= 1'b0;
    end else if (found) begin
      offset <= first_select;
      word_index <= {10'd0, first_lag} + 14'd1;
      check_due <= 1'b0;
      check_odd <= 1'b0;
    end else begin
      word_index <= word_step;
      check_due <= word_step == {10'd0, lag} || (rate == RATE_STM1 && word_step == odd_word);
      check_odd <= rate == RATE_STM1 && word_step == odd_word;
    end
  end

  // frame counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verify_count <= '0;
      miss_count <= '0;
      lock_count <= '0;
    end else begin
      if (found) begin
        verify_count <= '0;
      end else if (verify_hit) begin
        verify_count <= verify_count + 4'd1;
      end

      if (verify_done) begin
        miss_count <= '0;
      end else if (lock_miss) begin
        miss_count <= miss_count + 4'd1;
      end else if (checking && state == LOCK) begin
        miss_count <= '0;
      end

      if (verify_done) begin
        lock_count <= '0;
      end else if (checking && state == LOCK && lock_count != '1) begin
        lock_count <= lock_count + 8'd1;
      end
    end
  end

  // The miss limit of the rate in use is registered to keep the choice out of
  // the search loop. It lags a rate step or a HUNT commit by one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_limit <= 4'd4;
    end else if (rate == RATE_OTU1) begin
      miss_limit <= otu_miss_frames;
    end else begin
      miss_limit <= miss_frames;
    end
  end

  // dwell timer, cleared while held or confirmed
  // the compare is registered to keep it out of the search loop
  assign dwell_next = (held || confirmed || expired) ? 24'd1 : dwell_count + 24'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_count <= 24'd1;
      expired <= 1'b0;
    end else begin
      dwell_count <= dwell_next;
      expired <= !held && dwell_next >= dwell;
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_lof <= 1'b0;
      ev_rate_step <= 1'b0;
      ev_reject <= 1'b0;
    end else begin
      ev_lof <= !held && !step && frame_lost;
      ev_rate_step <= step;
      ev_reject <= !held && !step && rejected;
    end
  end

endmodule
