module cid_rx_descrambler import cid_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  rate,
  input  logic [31:0] line_data,
  input  logic        line_valid,
  input  logic [13:0] line_word,
  output logic [31:0] clear_data,
  output logic [31:0] ds_data,
  output logic        ds_valid,
  output logic [15:0] ds_pos,
  output logic        ds_fstart,
  output logic        ds_split
);

  localparam logic [1:0] KEY_OFF = 2'd0;
  localparam logic [1:0] KEY_RUN = 2'd1;
  localparam logic [1:0] KEY_HEAD = 2'd2;
  localparam logic [1:0] KEY_RESTART = 2'd3;

  // sdh x^7+x^6+1, bit 6 is the output stage
  // bits 38:7 are the key of one word, bits 6:0 the state after it
  function automatic logic [38:0] sdh_sequence(input logic [6:0] seed);
    logic [6:0] state;
    state = seed;
    for (int i = 38; i >= 0; i--) begin
      sdh_sequence[i] = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
  endfunction

  // otn x^16+x^12+x^3+x+1, bit 15 is the output stage
  // bits 47:16 are the key of one word, bits 15:0 the state after it
  function automatic logic [47:0] otn_sequence(input logic [15:0] seed);
    logic [15:0] state;
    state = seed;
    for (int i = 47; i >= 0; i--) begin
      otn_sequence[i] = state[15];
      state = {state[14:0], state[15] ^ state[11] ^ state[2] ^ state[0]};
    end
  endfunction

  // each sequence bit as a flat sum of state bits, to avoid a 32-step xor chain
  function automatic logic [38:0][6:0] sdh_taps();
    logic [38:0] column;
    for (int j = 0; j < 7; j++) begin
      column = sdh_sequence(7'(1) << j);
      for (int i = 0; i < 39; i++) begin
        sdh_taps[i][j] = column[i];
      end
    end
  endfunction

  function automatic logic [47:0][15:0] otn_taps();
    logic [47:0] column;
    for (int j = 0; j < 16; j++) begin
      column = otn_sequence(16'(1) << j);
      for (int i = 0; i < 48; i++) begin
        otn_taps[i][j] = column[i];
      end
    end
  endfunction

  localparam logic [38:0][6:0] SDH_TAPS = sdh_taps();
  localparam logic [47:0][15:0] OTN_TAPS = otn_taps();

  // restart words, the sequence starts at byte 1, 3 (STM-1), 0 (STM-4, STM-16) or 2 (OTU1)
  localparam logic [38:0] SDH_FIRST = sdh_sequence(7'h7f);
  localparam logic [47:0] OTN_FIRST = otn_sequence(16'hffff);

  logic [6:0]  sdh_state;
  logic [15:0] otn_state;
  logic [1:0]  key_mode;
  logic [31:0] key;
  logic [38:0] sdh_run;
  logic [47:0] otn_run;
  logic [6:0]  sdh_next;
  logic [15:0] otn_next;
  logic        odd_half;
  logic [15:1] pos_high;

  // key schedule by word of the frame
  always_comb begin
    key_mode = KEY_RUN;
    case (rate)
      RATE_STM1: begin
        if (line_word <= 14'd1 || line_word == 14'd608) begin
          key_mode = KEY_OFF;
        end else if (line_word == 14'd2 || line_word == 14'd609) begin
          key_mode = KEY_RESTART;
        end else if (line_word == 14'd607) begin
          key_mode = KEY_HEAD;
        end
      end
      RATE_STM4: begin
        if (line_word <= 14'd8) begin
          key_mode = KEY_OFF;
        end else if (line_word == 14'd9) begin
          key_mode = KEY_RESTART;
        end
      end
      RATE_STM16: begin
        if (line_word <= 14'd35) begin
          key_mode = KEY_OFF;
        end else if (line_word == 14'd36) begin
          key_mode = KEY_RESTART;
        end
      end
      default: begin
        if (line_word == 14'd0) begin
          key_mode = KEY_OFF;
        end else if (line_word == 14'd1) begin
          key_mode = KEY_RESTART;
        end
      end
    endcase
  end

  always_comb begin
    for (int i = 0; i < 39; i++) begin
      sdh_run[i] = ^(sdh_state & SDH_TAPS[i]);
    end
    for (int i = 0; i < 48; i++) begin
      otn_run[i] = ^(otn_state & OTN_TAPS[i]);
    end
  end

  always_comb begin
    key = '0;
    sdh_next = sdh_state;
    otn_next = otn_state;
    case (key_mode)
      KEY_RUN: begin
        key = (rate == RATE_OTU1) ? otn_run[47:16] : sdh_run[38:7];
        sdh_next = sdh_run[6:0];
        otn_next = otn_run[15:0];
      end
      KEY_HEAD: begin
        key = {sdh_run[38:23], 16'h0000};
      end
      KEY_RESTART: begin
        if (rate == RATE_OTU1) begin
          key = {16'h0000, OTN_FIRST[47:32]};
          otn_next = OTN_FIRST[31:16];
        end else if (odd_half) begin
          key = {24'h000000, SDH_FIRST[38:31]};
          sdh_next = SDH_FIRST[30:24];
        end else if (rate == RATE_STM1) begin
          key = {8'h00, SDH_FIRST[38:15]};
          sdh_next = SDH_FIRST[14:8];
        end else begin
          key = SDH_FIRST[38:7];
          sdh_next = SDH_FIRST[6:0];
        end
      end
      default: begin
        key = '0;
      end
    endcase
  end

  assign clear_data = line_data ^ key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sdh_state <= '1;
      otn_state <= '1;
    end else begin
      sdh_state <= sdh_next;
      otn_state <= otn_next;
    end
  end

  // byte position, the STM-1 odd frame starts at byte 2 of word 607
  assign odd_half = rate == RATE_STM1 && line_word >= 14'd608;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_data <= '0;
      ds_valid <= 1'b0;
      pos_high <= '0;
      ds_fstart <= 1'b0;
      ds_split <= 1'b0;
    end else begin
      ds_data <= clear_data;
      ds_valid <= line_valid;
      pos_high <= odd_half ? {line_word, 1'b0} - 15'd1215 : {line_word, 1'b0};
      ds_fstart <= line_valid && line_word == '0;
      ds_split <= line_valid && rate == RATE_STM1 && line_word == 14'd607;
    end
  end

  // byte 0 of a word is always an even byte of the frame
  assign ds_pos = {pos_high, 1'b0};

endmodule
