module cid_aligner
  import cid_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lane_sof,
  input  logic [3:0]       lane_above_center,
  input  logic [3:0]       lane_above_low,
  input  logic [3:0]       lane_near_full,
  input  logic [3:0][1:0]  lane_type,
  output logic [3:0]       lane_advance,
  output logic [3:0]       lane_member,
  output logic             frame_pulse,

  input  logic [3:0]       group_select,
  input  logic [3:0]       join_block,
  input  logic [3:0][31:0] span,
  input  logic [3:0]       rate_mismatch,
  output logic             span_restart,
  output logic [3:0][13:0] phase,
  output logic [3:0]       joining,
  output logic [3:0]       ev_leave,
  output logic [3:0]       ev_refused,
  output logic [3:0]       ev_removed,

  output logic             fill_req_valid,
  output logic [1:0]       fill_req_lane,
  output logic [5:0]       fill_req_addr,
  input  logic             fill_req_grant,
  input  logic             fill_resp_valid,
  input  logic [9:0]       fill_resp_margin,
  input  logic [10:0]      fill_resp_fill
);

  // words kept free above a holding lane's fill on top of its end margin
  // a guard of 27 words lets a 20 ppm slow member be found before a member held above it fills
  localparam int GUARD = 27;

  // largest difference in rclk cycles between members of one rate
  localparam int DRIFT_LIMIT = 16;

  typedef enum logic [2:0] {
    JOIN_IDLE,
    JOIN_DRAIN,
    JOIN_START,
    JOIN_MEASURE,
    JOIN_DECIDE,
    JOIN_HOLD_GROUP,
    JOIN_HOLD_LANE
  } join_state_t;

  join_state_t      state_q;
  join_state_t      state_next;

  logic [3:0]       member_q;
  logic [3:0]       member_next;
  logic [3:0]       joining_q;
  logic [3:0]       joining_next;
  logic [3:0]       free_q;
  logic             has_members_q;
  logic [1:0]       group_type_q;
  logic [1:0]       group_type_next;
  logic [13:0]      frame_len_q;
  logic [13:0]      frame_last_q;

  logic             join_run_q;
  logic             join_catch_q;
  logic             decide_q;
  logic             group_hold_q;
  logic             group_catch_q;

  logic [13:0]      distance_q;
  logic [13:0]      distance_next;
  logic             distance_zero_q;
  logic             distance_zero_next;

  logic [3:0][13:0] phase_q;
  logic [3:0]       member_ok;
  logic             group_go;
  logic             join_go;
  logic [3:0]       delivered;
  logic             join_delivered;
  logic [1:0]       frame_stage_q;

  // advance decision, from registered flags and registered roles only
  // Membership is granted from the registered distance, so in every state that may grant it (the decision and
  // both holds) neither side moves once that distance is zero.
  assign member_ok = ~member_q | (lane_valid & lane_above_low);
  assign group_go = has_members_q & (&member_ok) & ~group_hold_q & ~((group_catch_q | decide_q) & distance_zero_q);
  assign join_go = join_run_q | ((join_catch_q | decide_q) & ~distance_zero_q);

  assign lane_advance = (member_q & {4{group_go}})
                      | (joining_q & lane_valid & lane_above_low & {4{join_go}})
                      | (free_q & lane_above_center);

  assign delivered = lane_advance & lane_valid;
  assign join_delivered = |(joining_q & delivered);
  assign lane_member = member_q;
  assign joining = joining_q;
  assign phase = phase_q;

  // frame pulse, two cycles after the group reads its frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_stage_q <= '0;
    end else begin
      frame_stage_q[0] <= group_go & (|(member_q & lane_sof));
      frame_stage_q[1] <= frame_stage_q[0];
    end
  end

  assign frame_pulse = frame_stage_q[1];

  // words delivered since each lane's last frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (!lane_valid[n]) begin
          phase_q[n] <= '0;
        end else if (delivered[n]) begin
          phase_q[n] <= lane_sof[n] ? 14'd1 : phase_q[n] + 14'd1;
        end
      end
    end
  end

  // head word index of the group and of the joining lane
  logic [3:0][13:0] head_index;
  logic [13:0]      group_index;
  logic [13:0]      join_index;
  logic [3:0]       reference;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      head_index[n] = lane_sof[n] ? 14'd0 : phase_q[n];
    end
  end

  assign reference = member_q & ~(member_q - 4'd1);

  always_comb begin
    group_index = '0;
    join_index = '0;
    for (int n = 0; n < 4; n++) begin
      if (reference[n]) begin
        group_index = group_index | head_index[n];
      end
      if (joining_q[n]) begin
        join_index = join_index | head_index[n];
      end
    end
  end

  // distance from the joining lane's head to the group's head, modulo the frame
  logic [14:0] start_raw;
  logic [13:0] start_base;
  logic [13:0] start_base_inc;
  logic [13:0] distance_inc;
  logic [13:0] distance_dec;

  assign start_raw = {1'b0, group_index} - {1'b0, join_index};
  assign start_base = start_raw[14] ? start_raw[13:0] + frame_len_q : start_raw[13:0];
  assign start_base_inc = (start_base == frame_last_q) ? 14'd0 : start_base + 14'd1;
  assign distance_inc = (distance_q == frame_last_q) ? 14'd0 : distance_q + 14'd1;
  assign distance_dec = (distance_q == 14'd0) ? frame_last_q : distance_q - 14'd1;

  always_comb begin
    if (state_q == JOIN_START) begin
      distance_next = group_go ? start_base_inc : start_base;
      distance_zero_next = group_go ? (start_base == frame_last_q) : (start_base == 14'd0);
    end else if (group_go && !join_delivered) begin
      distance_next = distance_inc;
      distance_zero_next = distance_q == frame_last_q;
    end else if (join_delivered && !group_go) begin
      distance_next = distance_dec;
      distance_zero_next = distance_q == 14'd1;
    end else begin
      distance_next = distance_q;
      distance_zero_next = distance_q == 14'd0;
    end
  end

  // pairwise agreement of the counts, one pair every three cycles
  logic [2:0]  pair_q;
  logic [1:0]  pair_step_q;
  logic [5:0]  agree_q;
  logic [1:0]  pair_a;
  logic [1:0]  pair_b;
  logic [31:0] span_a_q;
  logic [31:0] span_b_q;
  logic [16:0] diff_low_q;
  logic [15:0] diff_high_q;
  logic        borrow;
  logic        set_change;
  logic        close;

  always_comb begin
    case (pair_q)
      3'd0: begin
        pair_a = 2'd0;
        pair_b = 2'd1;
      end
      3'd1: begin
        pair_a = 2'd0;
        pair_b = 2'd2;
      end
      3'd2: begin
        pair_a = 2'd0;
        pair_b = 2'd3;
      end
      3'd3: begin
        pair_a = 2'd1;
        pair_b = 2'd2;
      end
      3'd4: begin
        pair_a = 2'd1;
        pair_b = 2'd3;
      end
      default: begin
        pair_a = 2'd2;
        pair_b = 2'd3;
      end
    endcase
  end

  // the low half's borrow is folded into the range check
  assign borrow = diff_low_q[16];
  assign close = (diff_high_q == {15'd0, borrow} && diff_low_q[15:0] <= 16'(DRIFT_LIMIT))
               | (diff_high_q == (borrow ? 16'd0 : 16'hFFFF) && diff_low_q[15:0] >= 16'(-DRIFT_LIMIT));

  // the meters clear their counts one cycle after the set changes and the sweep restarts with them.
  // every pair then agrees until it is measured again, and no member differs in the cycle between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= '0;
      pair_step_q <= '0;
      span_a_q <= '0;
      span_b_q <= '0;
      diff_low_q <= '0;
      diff_high_q <= '0;
      agree_q <= '1;
      span_restart <= 1'b0;
    end else begin
      span_restart <= set_change;
      if (span_restart) begin
        pair_q <= '0;
        pair_step_q <= '0;
        agree_q <= '1;
      end else if (pair_step_q == 2'd0) begin
        span_a_q <= span[pair_a];
        span_b_q <= span[pair_b];
        pair_step_q <= 2'd1;
      end else if (pair_step_q == 2'd1) begin
        diff_low_q <= {1'b0, span_a_q[15:0]} - {1'b0, span_b_q[15:0]};
        diff_high_q <= span_a_q[31:16] - span_b_q[31:16];
        pair_step_q <= 2'd2;
      end else begin
        agree_q[pair_q] <= close;
        pair_q <= (pair_q == 3'd5) ? 3'd0 : pair_q + 3'd1;
        pair_step_q <= 2'd0;
      end
    end
  end

  // member whose rate differs from the others
  logic [3:0][3:0] agree_with;
  logic [3:0]      odd;
  logic [3:0]      odd_pick;

  always_comb begin
    agree_with = '0;
    agree_with[0][1] = agree_q[0];
    agree_with[0][2] = agree_q[1];
    agree_with[0][3] = agree_q[2];
    agree_with[1][2] = agree_q[3];
    agree_with[1][3] = agree_q[4];
    agree_with[2][3] = agree_q[5];
    agree_with[1][0] = agree_q[0];
    agree_with[2][0] = agree_q[1];
    agree_with[3][0] = agree_q[2];
    agree_with[2][1] = agree_q[3];
    agree_with[3][1] = agree_q[4];
    agree_with[3][2] = agree_q[5];
  end

  logic [3:0][3:0] others;
  logic [3:0][2:0] others_count;
  logic [3:0]      apart;
  logic [3:0]      others_agree;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      others[i] = member_q & ~(4'd1 << i);
      others_count[i] = 3'(others[i][0]) + 3'(others[i][1]) + 3'(others[i][2]) + 3'(others[i][3]);
      apart[i] = ~|(others[i] & agree_with[i]);
      others_agree[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (others[i][j] && (others[i] & ~(4'd1 << j) & ~agree_with[j]) != 4'd0) begin
          others_agree[i] = 1'b0;
        end
      end
      if (others_count[i] >= 3'd2) begin
        odd[i] = member_q[i] & apart[i] & others_agree[i];
      end else begin
        odd[i] = member_q[i] & (others_count[i] == 3'd1) & rate_mismatch[i] & ~|(others[i] & rate_mismatch);
      end
    end
  end

  assign odd_pick = span_restart ? 4'd0 : odd & ~(odd - 4'd1);

  // members leaving the group
  logic [3:0] member_drop;
  logic [3:0] at_low;
  logic [3:0] near_full;
  logic [3:0] held_by_other;
  logic       slow_member;
  logic [3:0] leave;
  logic [3:0] removed;

  assign member_drop = member_q & (~lane_valid | ~group_select);
  assign at_low = member_q & lane_valid & ~lane_above_low;
  assign near_full = member_q & lane_valid & lane_near_full;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      held_by_other[n] = |(at_low & ~(4'd1 << n));
    end
  end

  assign slow_member = |(near_full & held_by_other) & (|odd_pick);
  assign removed = slow_member ? odd_pick : 4'd0;
  assign leave = slow_member ? 4'd0 : (near_full & (held_by_other | {4{group_hold_q}}));

  // lanes that may join
  logic [3:0] recent_alarm_q;
  logic [3:0] candidate;
  logic [3:0] candidate_pick;
  logic [3:0] type_match;
  logic       join_lost;
  logic       join_full;
  logic [1:0] pick_lane;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      type_match[n] = (lane_type[n] == group_type_q) | ~has_members_q;
    end
  end

  assign candidate = group_select & lane_valid & ~member_q & ~join_block & ~recent_alarm_q & type_match;
  assign candidate_pick = candidate & ~(candidate - 4'd1);
  assign join_lost = |(joining_q & ~(lane_valid & group_select & type_match)) | ~has_members_q;
  assign join_full = |(joining_q & lane_valid & lane_near_full);

  always_comb begin
    pick_lane = 2'd0;
    for (int n = 0; n < 4; n++) begin
      if (candidate_pick[n]) begin
        pick_lane = 2'(n);
      end
    end
  end

  // lane fills and margins read over the register bus
  logic [1:0]       measure_lane_q;
  logic             measure_fill_q;
  logic             measure_wait_q;
  logic [9:0]       margin_q;
  logic [3:0][11:0] room_q;
  logic [11:0]      room_value;
  logic             measure_done;

  assign fill_req_valid = (state_q == JOIN_MEASURE) & ~measure_wait_q;
  assign fill_req_lane = measure_lane_q;
  assign fill_req_addr = measure_fill_q ? LREG_FILL : LREG_BUFFER;
  assign room_value = 12'd1024 - {2'd0, margin_q} - {1'b0, fill_resp_fill};
  assign measure_done = fill_resp_valid & measure_fill_q & (measure_lane_q == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_lane_q <= '0;
      measure_fill_q <= 1'b0;
      measure_wait_q <= 1'b0;
      margin_q <= '0;
      room_q <= '0;
    end else if (state_q != JOIN_MEASURE) begin
      measure_lane_q <= '0;
      measure_fill_q <= 1'b0;
      measure_wait_q <= 1'b0;
    end else begin
      if (fill_req_valid && fill_req_grant) begin
        measure_wait_q <= 1'b1;
      end
      if (fill_resp_valid) begin
        measure_wait_q <= 1'b0;
        measure_fill_q <= ~measure_fill_q;
        if (measure_fill_q) begin
          room_q[measure_lane_q] <= room_value;
          measure_lane_q <= measure_lane_q + 2'd1;
        end else begin
          margin_q <= fill_resp_margin;
        end
      end
    end
  end

  // direction of the join
  logic [14:0] need_group;
  logic [14:0] need_lane;
  logic [11:0] join_room;
  logic        fits_group;
  logic        fits_lane;
  logic        short_group;

  assign need_group = {1'b0, distance_q} + 15'(GUARD);
  assign need_lane = {1'b0, frame_len_q} - {1'b0, distance_q} + 15'(GUARD);
  assign short_group = {distance_q, 1'b0} <= {1'b0, frame_len_q};

  always_comb begin
    fits_group = 1'b1;
    join_room = '0;
    for (int n = 0; n < 4; n++) begin
      if (member_q[n] && (room_q[n][11] || {3'd0, room_q[n]} < need_group)) begin
        fits_group = 1'b0;
      end
      if (joining_q[n]) begin
        join_room = room_q[n];
      end
    end
  end

  assign fits_lane = ~join_room[11] & ({3'd0, join_room} >= need_lane);

  // join sequence
  logic [3:0] ev_leave_next;
  logic [3:0] ev_refused_next;

  always_comb begin
    state_next = state_q;
    joining_next = joining_q;
    member_next = member_q & ~member_drop & ~leave & ~removed;
    group_type_next = group_type_q;
    ev_leave_next = leave;
    ev_refused_next = '0;

    case (state_q)
      JOIN_IDLE: begin
        if (|candidate_pick) begin
          if (has_members_q) begin
            joining_next = candidate_pick;
            state_next = JOIN_DRAIN;
          end else begin
            member_next = candidate_pick;
            group_type_next = lane_type[pick_lane];
          end
        end
      end
      JOIN_DRAIN: begin
        if (|(joining_q & lane_valid & ~lane_above_low)) begin
          state_next = JOIN_START;
        end
      end
      JOIN_START: begin
        state_next = JOIN_MEASURE;
      end
      JOIN_MEASURE: begin
        if (measure_done) begin
          state_next = JOIN_DECIDE;
        end
      end
      JOIN_DECIDE: begin
        if (distance_zero_q) begin
          member_next = member_next | joining_q;
          joining_next = '0;
          state_next = JOIN_IDLE;
        end else if (fits_group && (short_group || !fits_lane)) begin
          state_next = JOIN_HOLD_GROUP;
        end else if (fits_lane) begin
          state_next = JOIN_HOLD_LANE;
        end else begin
          ev_refused_next = joining_q;
          joining_next = '0;
          state_next = JOIN_IDLE;
        end
      end
      JOIN_HOLD_GROUP, JOIN_HOLD_LANE: begin
        if (distance_zero_q) begin
          member_next = member_next | joining_q;
          joining_next = '0;
          state_next = JOIN_IDLE;
        end
      end
      default: begin
        state_next = JOIN_IDLE;
      end
    endcase

    // a joining lane that is lost or fills up goes back to free
    if (state_q != JOIN_IDLE && (join_lost || join_full)) begin
      member_next = member_q & ~member_drop & ~leave & ~removed;
      ev_leave_next = leave | (join_full ? joining_q : 4'd0);
      ev_refused_next = '0;
      joining_next = '0;
      state_next = JOIN_IDLE;
    end
  end

  assign set_change = member_next != member_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= JOIN_IDLE;
      member_q <= '0;
      joining_q <= '0;
      free_q <= 4'hF;
      has_members_q <= 1'b0;
      group_type_q <= RATE_STM1;
      join_run_q <= 1'b0;
      join_catch_q <= 1'b0;
      decide_q <= 1'b0;
      group_hold_q <= 1'b0;
      group_catch_q <= 1'b0;
      distance_q <= '0;
      distance_zero_q <= 1'b1;
      ev_leave <= '0;
      ev_refused <= '0;
      ev_removed <= '0;
      recent_alarm_q <= '0;
    end else begin
      state_q <= state_next;
      member_q <= member_next;
      joining_q <= joining_next;
      free_q <= ~member_next & ~joining_next;
      has_members_q <= |member_next;
      group_type_q <= group_type_next;
      join_run_q <= (state_next == JOIN_DRAIN) | (state_next == JOIN_MEASURE);
      join_catch_q <= state_next == JOIN_HOLD_GROUP;
      decide_q <= state_next == JOIN_DECIDE;
      group_hold_q <= state_next == JOIN_HOLD_GROUP;
      group_catch_q <= state_next == JOIN_HOLD_LANE;
      distance_q <= distance_next;
      distance_zero_q <= distance_zero_next;
      ev_leave <= ev_leave_next;
      ev_refused <= ev_refused_next;
      ev_removed <= removed;
      recent_alarm_q <= ev_leave_next | ev_refused_next | removed;
    end
  end

  // frame length of the group's type
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_len_q <= 14'(WORDS_STM1_DOUBLE);
      frame_last_q <= 14'(WORDS_STM1_DOUBLE - 1);
    end else begin
      case (group_type_q)
        RATE_STM1: begin
          frame_len_q <= 14'(WORDS_STM1_DOUBLE);
          frame_last_q <= 14'(WORDS_STM1_DOUBLE - 1);
        end
        RATE_STM4: begin
          frame_len_q <= 14'(WORDS_STM4);
          frame_last_q <= 14'(WORDS_STM4 - 1);
        end
        RATE_STM16: begin
          frame_len_q <= 14'(WORDS_STM16);
          frame_last_q <= 14'(WORDS_STM16 - 1);
        end
        default: begin
          frame_len_q <= 14'(WORDS_OTU1);
          frame_last_q <= 14'(WORDS_OTU1 - 1);
        end
      endcase
    end
  end

endmodule
