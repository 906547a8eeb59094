module cid_counter_engine
  import cid_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       evt_valid,
  input  logic [3:0][5:0]  evt_id,
  input  logic [3:0][15:0] evt_count,
  output logic [3:0]       evt_ready,

  // top events, bit 4n+k is lane n, event 56+k
  input  logic [15:0]      top_event,

  input  logic             req_valid,
  input  logic             req_clear,
  input  logic             req_write,
  input  logic [7:0]       req_index,
  input  logic [63:0]      req_wdata,
  output logic             req_taken,
  output logic             resp_valid,
  output logic [63:0]      resp_count,
  output logic             swept
);

  localparam logic [1:0] KIND_ADD = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;
  localparam logic [1:0] KIND_WRITE = 2'd3;

  logic        gated_clk;
  logic        busy;

  logic [8:0]  sweep_q;
  logic [15:0] pending_q;
  logic [1:0]  turn_q;

  logic        p1_valid_q;
  logic [7:0]  p1_index_q;
  logic [15:0] p1_amount_q;
  logic [1:0]  p1_kind_q;
  logic        p2_valid_q;
  logic [7:0]  p2_index_q;
  logic [15:0] p2_amount_q;
  logic [1:0]  p2_kind_q;
  logic        p3_valid_q;
  logic [7:0]  p3_index_q;
  logic [63:0] p3_value_q;
  logic        forward_q;
  logic        last_valid_q;
  logic [7:0]  last_index_q;
  logic [63:0] last_value_q;

  logic        sram_en;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  // the engine clock runs only while there is work
  assign busy = ~swept | p1_valid_q | p2_valid_q | p3_valid_q | req_valid
              | (|evt_valid) | (|pending_q) | (|top_event);

  cid_clock_gate u_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign swept = sweep_q[8];

  // a read may start when neither the SRAM write slot nor the cycle after a read is taken
  logic        slot_free;
  logic        take_request;
  logic        take_top;
  logic        take_lane;
  logic [15:0] top_pick;
  logic [3:0]  top_bit;
  logic [3:0]  lane_order;
  logic [3:0]  lane_pick;
  logic [1:0]  lane_sel;
  logic [7:0]  sel_index;
  logic [15:0] sel_amount;
  logic [1:0]  sel_kind;

  assign slot_free = swept & ~p1_valid_q & ~p3_valid_q;
  assign take_request = slot_free & req_valid;
  assign take_top = slot_free & ~req_valid & (|pending_q);
  assign take_lane = slot_free & ~req_valid & ~(|pending_q) & (|evt_valid);
  assign top_pick = pending_q & ~(pending_q - 16'd1);

  always_comb begin
    top_bit = '0;
    for (int i = 0; i < 16; i++) begin
      if (top_pick[i]) begin
        top_bit = 4'(i);
      end
    end
  end

  // lanes in turn, starting after the last one served
  always_comb begin
    lane_order = '0;
    lane_sel = '0;
    for (int k = 3; k >= 0; k--) begin
      if (evt_valid[2'(turn_q + 2'(k))]) begin
        lane_sel = 2'(turn_q + 2'(k));
      end
    end
    lane_order[lane_sel] = |evt_valid;
  end

  assign lane_pick = lane_order & {4{take_lane}};
  assign evt_ready = lane_pick;
  assign req_taken = take_request;

  always_comb begin
    if (req_valid) begin
      sel_index = req_index;
      sel_amount = '0;
      sel_kind = req_write ? KIND_WRITE : req_clear ? KIND_CLEAR : KIND_READ;
    end else if (|pending_q) begin
      sel_index = {top_bit[3:2], EVT_GROUP_LEAVE[5:2], top_bit[1:0]};
      sel_amount = 16'd1;
      sel_kind = KIND_ADD;
    end else begin
      sel_index = {lane_sel, evt_id[lane_sel]};
      sel_amount = evt_count[lane_sel];
      sel_kind = KIND_ADD;
    end
  end

  // read, wait, add, write back
  logic [63:0] base;
  logic [63:0] updated;

  // the match is taken one stage early: no op is in P2 while another is in P1, so last holds still
  assign base = forward_q ? last_value_q : sram_rdata;

  always_comb begin
    case (p2_kind_q)
      KIND_ADD: updated = base + {48'd0, p2_amount_q};
      KIND_CLEAR: updated = '0;
      KIND_WRITE: updated = req_wdata;
      default: updated = base;
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= '0;
      pending_q <= '0;
      turn_q <= '0;
      p1_valid_q <= 1'b0;
      p1_index_q <= '0;
      p1_amount_q <= '0;
      p1_kind_q <= KIND_ADD;
      forward_q <= 1'b0;
      p2_valid_q <= 1'b0;
      p2_index_q <= '0;
      p2_amount_q <= '0;
      p2_kind_q <= KIND_ADD;
      p3_valid_q <= 1'b0;
      p3_index_q <= '0;
      p3_value_q <= '0;
      last_valid_q <= 1'b0;
      last_index_q <= '0;
      last_value_q <= '0;
      resp_valid <= 1'b0;
      resp_count <= '0;
    end else begin
      if (!swept) begin
        sweep_q <= sweep_q + 9'd1;
      end
      pending_q <= (pending_q & ~(take_top ? top_pick : 16'd0)) | top_event;
      if (take_lane) begin
        turn_q <= lane_sel + 2'd1;
      end

      p1_valid_q <= take_request | take_top | take_lane;
      p1_index_q <= sel_index;
      p1_amount_q <= sel_amount;
      p1_kind_q <= sel_kind;
      forward_q <= last_valid_q & (last_index_q == p1_index_q);
      p2_valid_q <= p1_valid_q;
      p2_index_q <= p1_index_q;
      p2_amount_q <= p1_amount_q;
      p2_kind_q <= p1_kind_q;
      p3_valid_q <= p2_valid_q;

      resp_valid <= 1'b0;
      if (p2_valid_q) begin
        p3_index_q <= p2_index_q;
        p3_value_q <= updated;
        last_valid_q <= 1'b1;
        last_index_q <= p2_index_q;
        last_value_q <= updated;
        if (p2_kind_q != KIND_ADD) begin
          resp_valid <= 1'b1;
          resp_count <= base;
        end
      end
    end
  end

  // one SRAM access a cycle: clear sweep, write back, or read
  always_comb begin
    sram_en = 1'b0;
    sram_write = 1'b0;
    sram_addr = sel_index;
    sram_wdata = p3_value_q;
    if (!swept) begin
      sram_en = 1'b1;
      sram_write = 1'b1;
      sram_addr = sweep_q[7:0];
      sram_wdata = '0;
    end else if (p3_valid_q) begin
      sram_en = 1'b1;
      sram_write = 1'b1;
      sram_addr = p3_index_q;
    end else if (take_request || take_top || take_lane) begin
      sram_en = 1'b1;
    end
  end

  cid_sram_1p_256x64 u_counters (
    .clk(gated_clk),
    .rst_n(rst_n),
    .en(sram_en),
    .write(sram_write),
    .addr(sram_addr),
    .wr_data(sram_wdata),
    .rd_data(sram_rdata)
  );

endmodule
