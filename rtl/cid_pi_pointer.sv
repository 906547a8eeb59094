module cid_pi_pointer import cid_pkg::*; (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [7:0] h1_byte,
  input  logic [7:0] h2_byte,
  output logic [2:0] state,
  output logic [9:0] pointer,
  output logic       increment,
  output logic       decrement,
  output logic       ndf,
  output logic       alarm
);

  logic [2:0] state_q;
  logic [9:0] pointer_q;
  logic       increment_q;
  logic       decrement_q;
  logic       ndf_q;
  logic       alarm_q;
  logic [2:0] invalid_count_q;
  logic [2:0] ndf_count_q;
  logic [1:0] ais_count_q;
  logic [1:0] conc_count_q;
  logic [1:0] new_count_q;
  logic [9:0] new_value_q;

  logic [3:0] flag;
  logic [9:0] value;
  logic [3:0] flag_normal;
  logic [3:0] flag_new;
  logic       flag_disabled;
  logic       flag_enabled;
  logic       in_range;
  logic [9:0] difference;
  logic [2:0] i_inverted;
  logic [2:0] d_inverted;
  logic       i_majority;
  logic       d_majority;
  logic       in_norm;

  logic       is_ais;
  logic       is_conc;
  logic       is_norm;
  logic       is_inc;
  logic       is_dec;
  logic       is_ndf;
  logic       is_new;
  logic       counts_invalid;
  logic       ais_third;
  logic       conc_third;
  logic       new_third;
  logic       ndf_eighth;
  logic       invalid_eighth;

  logic [2:0] state_d;
  logic [9:0] pointer_d;
  logic       inc_d;
  logic       dec_d;
  logic       ndf_d;
  logic [9:0] pointer_plus;
  logic [9:0] pointer_minus;
  logic       alarm_state;

  // pointer word; the clock only runs on the H2 byte and in the clear cycle
  assign flag = h1_byte[7:4];
  assign value = {h1_byte[1:0], h2_byte};

  // NDF decode with one bit error allowed
  assign flag_normal = flag ^ 4'b0110;
  assign flag_new = flag ^ 4'b1001;
  assign flag_disabled = (flag_normal & (flag_normal - 4'd1)) == 4'd0;
  assign flag_enabled = (flag_new & (flag_new - 4'd1)) == 4'd0;
  assign in_range = value <= 10'd782;

  // I and D bits against the active offset
  assign difference = value ^ pointer_q;
  assign i_inverted = 3'(difference[9]) + 3'(difference[7]) + 3'(difference[5]) + 3'(difference[3]) + 3'(difference[1]);
  assign d_inverted = 3'(difference[8]) + 3'(difference[6]) + 3'(difference[4]) + 3'(difference[2]) + 3'(difference[0]);
  assign i_majority = i_inverted >= 3'd3;
  assign d_majority = d_inverted >= 3'd3;
  assign in_norm = state_q == PI_NORM;

  // pointer classes
  assign is_ais = (h1_byte == 8'hFF) && (h2_byte == 8'hFF);
  assign is_conc = flag_enabled && (value == 10'h3FF);
  assign is_norm = in_norm && flag_disabled && (value == pointer_q);
  assign is_inc = in_norm && flag_disabled && i_majority && !d_majority;
  assign is_dec = in_norm && flag_disabled && d_majority && !i_majority;
  assign is_ndf = flag_enabled && in_range;
  assign is_new = flag_disabled && in_range && !is_norm && !is_inc && !is_dec;

  always_comb begin
    case (state_q)
      PI_START: counts_invalid = 1'b1;
      PI_NORM: counts_invalid = !is_norm && !is_inc && !is_dec && !is_ndf && !is_ais;
      PI_AIS: counts_invalid = !is_ais;
      PI_CONC: counts_invalid = !is_conc && !is_ais;
      PI_AISC: counts_invalid = !is_ais;
      default: counts_invalid = 1'b0;
    endcase
  end

  assign ais_third = is_ais && (ais_count_q == 2'd2);
  assign conc_third = is_conc && (conc_count_q == 2'd2);
  assign new_third = is_new && (new_count_q == 2'd2) && (value == new_value_q);
  assign ndf_eighth = is_ndf && (ndf_count_q == 3'd7);
  assign invalid_eighth = counts_invalid && (invalid_count_q == 3'd7);

  assign pointer_plus = (pointer_q >= 10'd782) ? 10'd0 : pointer_q + 10'd1;
  assign pointer_minus = (pointer_q == 10'd0 || pointer_q > 10'd782) ? 10'd782 : pointer_q - 10'd1;

  // state transitions, one decision per pointer
  always_comb begin
    state_d = state_q;
    pointer_d = pointer_q;
    inc_d = 1'b0;
    dec_d = 1'b0;
    ndf_d = 1'b0;
    case (state_q)
      PI_START, PI_LOP: begin
        if (new_third) begin
          state_d = PI_NORM;
          pointer_d = value;
        end else if (ais_third) begin
          state_d = PI_AIS;
        end else if (conc_third) begin
          state_d = PI_CONC;
        end else if (invalid_eighth) begin
          state_d = PI_LOP;
        end
      end
      PI_NORM: begin
        if (is_inc) begin
          pointer_d = pointer_plus;
          inc_d = 1'b1;
        end else if (is_dec) begin
          pointer_d = pointer_minus;
          dec_d = 1'b1;
        end else if (ndf_eighth) begin
          state_d = PI_LOP;
        end else if (is_ndf) begin
          pointer_d = value;
          ndf_d = 1'b1;
        end else if (new_third) begin
          pointer_d = value;
        end else if (ais_third) begin
          state_d = PI_AIS;
        end else if (conc_third) begin
          state_d = PI_CONC;
        end else if (invalid_eighth) begin
          state_d = PI_LOP;
        end
      end
      PI_AIS: begin
        if (is_ndf) begin
          state_d = PI_NORM;
          pointer_d = value;
          ndf_d = 1'b1;
        end else if (new_third) begin
          state_d = PI_NORM;
          pointer_d = value;
        end else if (conc_third) begin
          state_d = PI_CONC;
        end else if (invalid_eighth) begin
          state_d = PI_LOP;
        end
      end
      PI_CONC: begin
        if (new_third) begin
          state_d = PI_NORM;
          pointer_d = value;
        end else if (ais_third) begin
          state_d = PI_AISC;
        end else if (invalid_eighth) begin
          state_d = PI_LOPC;
        end
      end
      PI_AISC: begin
        if (new_third) begin
          state_d = PI_NORM;
          pointer_d = value;
        end else if (conc_third) begin
          state_d = PI_CONC;
        end else if (invalid_eighth) begin
          state_d = PI_LOPC;
        end
      end
      default: begin
        if (new_third) begin
          state_d = PI_NORM;
          pointer_d = value;
        end else if (conc_third) begin
          state_d = PI_CONC;
        end else if (ais_third) begin
          state_d = PI_AISC;
        end
      end
    endcase
  end

  assign alarm_state = (state_d == PI_LOP) || (state_d == PI_AIS) || (state_d == PI_LOPC) || (state_d == PI_AISC);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= PI_START;
      pointer_q <= '0;
      increment_q <= 1'b0;
      decrement_q <= 1'b0;
      ndf_q <= 1'b0;
      alarm_q <= 1'b0;
      invalid_count_q <= '0;
      ndf_count_q <= '0;
      ais_count_q <= '0;
      conc_count_q <= '0;
      new_count_q <= '0;
      new_value_q <= '0;
    end else if (clear) begin
      state_q <= PI_START;
      pointer_q <= '0;
      increment_q <= 1'b0;
      decrement_q <= 1'b0;
      ndf_q <= 1'b0;
      alarm_q <= 1'b0;
      invalid_count_q <= '0;
      ndf_count_q <= '0;
      ais_count_q <= '0;
      conc_count_q <= '0;
      new_count_q <= '0;
      new_value_q <= '0;
    end else begin
      state_q <= state_d;
      pointer_q <= pointer_d;
      increment_q <= inc_d;
      decrement_q <= dec_d;
      ndf_q <= ndf_d;
      alarm_q <= (state_d != state_q) && alarm_state;
      if (state_d != state_q) begin
        invalid_count_q <= '0;
        ndf_count_q <= '0;
        ais_count_q <= '0;
        conc_count_q <= '0;
        new_count_q <= '0;
      end else begin
        invalid_count_q <= counts_invalid ? invalid_count_q + 3'd1 : 3'd0;
        ndf_count_q <= (in_norm && is_ndf) ? ndf_count_q + 3'd1 : 3'd0;
        ais_count_q <= is_ais ? ((ais_count_q == 2'd3) ? 2'd3 : ais_count_q + 2'd1) : 2'd0;
        conc_count_q <= is_conc ? ((conc_count_q == 2'd3) ? 2'd3 : conc_count_q + 2'd1) : 2'd0;
        if (!is_new) begin
          new_count_q <= '0;
        end else if ((value == new_value_q) && (new_count_q != 2'd0)) begin
          new_count_q <= (new_count_q == 2'd3) ? 2'd3 : new_count_q + 2'd1;
        end else begin
          new_count_q <= 2'd1;
        end
      end
      if (is_new) begin
        new_value_q <= value;
      end
    end
  end

  assign state = state_q;
  assign pointer = pointer_q;
  assign increment = increment_q;
  assign decrement = decrement_q;
  assign ndf = ndf_q;
  assign alarm = alarm_q;

endmodule
