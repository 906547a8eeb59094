module cid_config_decoder
  import cid_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  // lane register bus, answered two cycles after the request
  output logic        lane_req_valid,
  output logic [1:0]  lane_req_lane,
  output logic        lane_req_write,
  output logic [5:0]  lane_req_addr,
  output logic [31:0] lane_req_wdata,
  input  logic [31:0] lane_resp_data,

  output logic        top_write,
  output logic [7:0]  top_addr,
  output logic [15:0] top_wdata,
  input  logic [31:0] top_rdata,

  output logic        count_req_valid,
  output logic        count_req_clear,
  output logic        count_req_write,
  output logic [7:0]  count_req_index,
  output logic [63:0] count_req_wdata,
  input  logic        count_req_taken,
  input  logic        count_resp_valid,
  input  logic [63:0] count_resp,
  input  logic        count_ready
);

  typedef enum logic [3:0] {
    DEC_HEADER,
    DEC_DATA,
    DEC_DATA_HIGH,
    DEC_EXECUTE,
    DEC_LANE_WAIT,
    DEC_LANE_TAKE,
    DEC_COUNT_ISSUE,
    DEC_COUNT_WAIT,
    DEC_SEND
  } dec_state_t;

  dec_state_t  state_q;
  logic [3:0]  op_q;
  logic [3:0]  target_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;
  logic [31:0] data_high_q;
  logic [31:0] read_q;
  logic [7:0]  status_q;
  logic [1:0]  words_q;
  logic [1:0]  sent_q;
  logic        from_counter_q;

  logic [3:0]  op;
  logic [3:0]  target;
  logic [7:0]  address;
  logic        op_known;
  logic        target_known;
  logic        counter_op;
  logic        counter_target;
  logic        lane_target;
  logic        top_target;
  logic [7:0]  status;
  logic        accept_in;
  logic        accept_out;
  logic        last_word;

  assign op = op_q;
  assign target = target_q;
  assign address = address_q;
  assign op_known = (op == OP_WRITE) | (op == OP_READ) | (op == OP_COUNT_READ) | (op == OP_COUNT_CLEAR)
                  | (op == OP_COUNT_WRITE);
  assign target_known = target <= TARGET_COUNTERS;
  assign counter_op = (op == OP_COUNT_READ) | (op == OP_COUNT_CLEAR) | (op == OP_COUNT_WRITE);
  assign counter_target = target == TARGET_COUNTERS;
  assign lane_target = target < TARGET_TOP;
  assign top_target = target == TARGET_TOP;

  always_comb begin
    if (!op_known) begin
      status = STATUS_BAD_OP;
    end else if (!target_known) begin
      status = STATUS_BAD_TARGET;
    end else if (counter_op != counter_target) begin
      status = STATUS_BAD_OP;
    end else begin
      status = STATUS_OK;
    end
  end

  assign accept_in = cfg_in_valid & cfg_in_ready;
  assign accept_out = cfg_out_valid & cfg_out_ready;

  // requests to the lanes, the top registers and the counters
  assign lane_req_valid = (state_q == DEC_EXECUTE) & (status == STATUS_OK) & lane_target;
  assign lane_req_lane = target[1:0];
  assign lane_req_write = op == OP_WRITE;
  assign lane_req_addr = address[5:0];
  assign lane_req_wdata = data_q;

  assign top_write = (state_q == DEC_EXECUTE) & (status == STATUS_OK) & top_target & (op == OP_WRITE);
  assign top_addr = address;
  assign top_wdata = data_q[15:0];

  assign count_req_valid = (state_q == DEC_COUNT_ISSUE) & count_ready;
  assign count_req_clear = op == OP_COUNT_CLEAR;
  assign count_req_write = op == OP_COUNT_WRITE;
  assign count_req_index = address;
  assign count_req_wdata = {data_high_q, data_q};

  dec_state_t state_next;

  always_comb begin
    state_next = state_q;
    case (state_q)
      DEC_HEADER: begin
        if (accept_in) begin
          if (cfg_in_data[31:28] == OP_WRITE || cfg_in_data[31:28] == OP_COUNT_WRITE) begin
            state_next = DEC_DATA;
          end else begin
            state_next = DEC_EXECUTE;
          end
        end
      end
      DEC_DATA: begin
        if (accept_in) begin
          state_next = (op == OP_COUNT_WRITE) ? DEC_DATA_HIGH : DEC_EXECUTE;
        end
      end
      DEC_DATA_HIGH: begin
        if (accept_in) begin
          state_next = DEC_EXECUTE;
        end
      end
      DEC_EXECUTE: begin
        if (status != STATUS_OK || (op == OP_WRITE && !counter_target) || top_target) begin
          state_next = DEC_SEND;
        end else if (counter_target) begin
          state_next = DEC_COUNT_ISSUE;
        end else begin
          state_next = DEC_LANE_WAIT;
        end
      end
      DEC_LANE_WAIT: begin
        state_next = DEC_LANE_TAKE;
      end
      DEC_LANE_TAKE: begin
        state_next = DEC_SEND;
      end
      DEC_COUNT_ISSUE: begin
        if (count_req_taken) begin
          state_next = DEC_COUNT_WAIT;
        end
      end
      DEC_COUNT_WAIT: begin
        if (count_resp_valid) begin
          state_next = DEC_SEND;
        end
      end
      default: begin
        if (accept_out && last_word) begin
          state_next = DEC_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= DEC_HEADER;
      op_q <= '0;
      target_q <= '0;
      address_q <= '0;
      data_q <= '0;
      data_high_q <= '0;
      read_q <= '0;
      status_q <= '0;
      words_q <= '0;
      sent_q <= '0;
      from_counter_q <= 1'b0;
      cfg_in_ready <= 1'b0;
    end else begin
      state_q <= state_next;
      cfg_in_ready <= (state_next == DEC_HEADER) | (state_next == DEC_DATA) | (state_next == DEC_DATA_HIGH);
      if (state_q == DEC_HEADER && accept_in) begin
        op_q <= cfg_in_data[31:28];
        target_q <= cfg_in_data[27:24];
        address_q <= cfg_in_data[7:0];
      end
      if (state_q == DEC_DATA && accept_in) begin
        data_q <= cfg_in_data;
      end
      if (state_q == DEC_DATA_HIGH && accept_in) begin
        data_high_q <= cfg_in_data;
      end
      if (state_q == DEC_EXECUTE) begin
        status_q <= status;
        from_counter_q <= counter_target & (status == STATUS_OK);
        if (status != STATUS_OK || op == OP_WRITE || op == OP_COUNT_WRITE) begin
          words_q <= 2'd0;
        end else if (counter_target) begin
          words_q <= 2'd2;
        end else begin
          words_q <= 2'd1;
        end
        if (top_target) begin
          read_q <= top_rdata;
        end
      end
      if (state_q == DEC_LANE_TAKE) begin
        read_q <= lane_resp_data;
      end
      if (state_q != DEC_SEND) begin
        sent_q <= '0;
      end else if (accept_out) begin
        sent_q <= sent_q + 2'd1;
      end
    end
  end

  // response words: header, then the register data or both counter halves
  logic [31:0] response_header;
  logic [31:0] next_word;
  logic        load_header;

  // cfg_out_ready only selects between holding and the next word
  assign load_header = ((state_q == DEC_EXECUTE) && (status != STATUS_OK || (op == OP_WRITE && !counter_target) || top_target))
                     | (state_q == DEC_LANE_TAKE)
                     | ((state_q == DEC_COUNT_WAIT) && count_resp_valid);
  assign last_word = sent_q == words_q;
  assign next_word = (sent_q == 2'd0) ? (from_counter_q ? count_resp[31:0] : read_q) : count_resp[63:32];

  assign response_header = {op, target, (state_q == DEC_EXECUTE) ? status : status_q, 8'd0, address};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data <= '0;
    end else begin
      if (load_header) begin
        cfg_out_valid <= 1'b1;
        cfg_out_data <= response_header;
      end else if (accept_out) begin
        if (last_word) begin
          cfg_out_valid <= 1'b0;
        end else begin
          cfg_out_data <= next_word;
        end
      end
    end
  end

endmodule
