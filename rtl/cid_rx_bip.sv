module cid_rx_bip import cid_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  rate,
  input  logic [31:0] line_data,
  input  logic [31:0] clear_data,
  input  logic        line_valid,
  input  logic [13:0] line_word,
  output logic [3:0]  ev_b1,
  output logic [3:0]  ev_sm_bip,
  output logic        checked,
  output logic [3:0]  check_errors
);

  logic        otn;
  logic        first_word;
  logic        split_word;
  logic [9:0]  row_count;
  logic [9:0]  row_word;
  logic [31:0] opu_mask;
  logic [31:0] fold_word;
  logic [7:0]  parity_head;
  logic [7:0]  parity_tail;
  logic [7:0]  parity_open;
  logic [7:0]  parity_last;
  logic [7:0]  parity_before;
  logic        open_valid;
  logic        last_valid;
  logic        before_valid;
  logic [7:0]  closed;
  logic        check_word;
  logic [7:0]  received;
  logic [7:0]  expected;
  logic        check_valid;
  logic [7:0]  difference;
  logic [3:0]  errors;

  assign otn = rate == RATE_OTU1;
  assign first_word = line_word == '0;
  assign split_word = rate == RATE_STM1 && line_word == 14'd607;

  // otu1 row word, 1,020 words a row
  assign row_word = first_word ? '0 : row_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count <= '0;
    end else begin
      row_count <= (row_word == 10'd1019) ? '0 : row_word + 10'd1;
    end
  end

  // opu1 area, columns 15 to 3,824
  always_comb begin
    if (row_word == 10'd3) begin
      opu_mask = 32'h0000ffff;
    end else if (row_word >= 10'd4 && row_word <= 10'd955) begin
      opu_mask = '1;
    end else begin
      opu_mask = '0;
    end
  end

  // b1 over the scrambled frame, sm bip-8 over the descrambled opu1
  assign fold_word = otn ? (clear_data & opu_mask) : line_data;
  assign parity_head = fold_word[31:24] ^ fold_word[23:16];
  assign parity_tail = fold_word[15:8] ^ fold_word[7:0];
  assign closed = split_word ? (parity_open ^ parity_head) : parity_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_open <= '0;
      parity_last <= '0;
      parity_before <= '0;
      open_valid <= 1'b0;
      last_valid <= 1'b0;
      before_valid <= 1'b0;
    end else begin
      if (first_word) begin
        parity_open <= parity_head ^ parity_tail;
      end else if (split_word) begin
        parity_open <= parity_tail;
      end else begin
        parity_open <= parity_open ^ parity_head ^ parity_tail;
      end

      if (first_word || split_word) begin
        parity_last <= closed;
        parity_before <= parity_last;
      end

      if (!line_valid) begin
        open_valid <= 1'b0;
        last_valid <= 1'b0;
        before_valid <= 1'b0;
      end else if (first_word || split_word) begin
        open_valid <= 1'b1;
        last_valid <= open_valid;
        before_valid <= last_valid;
      end
    end
  end

  // b1 at byte 270N, sm bip-8 at row 1 column 9 of frame i+2
  always_comb begin
    check_word = 1'b0;
    received = clear_data[31:24];
    case (rate)
      RATE_STM1: begin
        check_word = line_word == 14'd67 || line_word == 14'd675;
        received = (line_word >= 14'd608) ? clear_data[31:24] : clear_data[15:8];
      end
      RATE_STM4: begin
        check_word = line_word == 14'd270;
      end
      RATE_STM16: begin
        check_word = line_word == 14'd1080;
      end
      default: begin
        check_word = line_word == 14'd2;
      end
    endcase
  end

  assign expected = otn ? parity_before : parity_last;
  assign check_valid = line_valid && check_word && (otn ? before_valid : last_valid);
  assign difference = received ^ expected;

  always_comb begin
    errors = '0;
    for (int i = 0; i < 8; i++) begin
      errors = errors + {3'd0, difference[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_b1 <= '0;
      ev_sm_bip <= '0;
      checked <= 1'b0;
      check_errors <= '0;
    end else begin
      ev_b1 <= (check_valid && !otn) ? errors : '0;
      ev_sm_bip <= (check_valid && otn) ? errors : '0;
      checked <= check_valid;
      check_errors <= errors;
    end
  end

endmodule
