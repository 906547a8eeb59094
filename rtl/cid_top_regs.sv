module cid_top_regs
  import cid_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             write,
  input  logic [7:0]       addr,
  input  logic [15:0]      wdata,
  output logic [31:0]      rdata,

  input  logic [3:0]       set_leave,
  input  logic [3:0]       set_refused,
  input  logic [3:0]       set_rate,
  input  logic [3:0]       set_removed,
  input  logic [3:0]       aligned,
  input  logic [3:0]       joining,
  input  logic [3:0][23:0] rate_count,
  input  logic [3:0][13:0] phase,

  output logic [3:0]       group_select,
  output logic [15:0]      rate_gate,
  output logic [15:0]      rate_tolerance,
  output logic [3:0]       join_block,
  output logic             gate_written
);

  logic [15:0] alarm;
  logic [15:0] alarm_set;
  logic [15:0] alarm_clear;

  assign alarm_set = {set_removed, set_rate, set_refused, set_leave};
  assign alarm_clear = (write && addr == TREG_ALARM) ? wdata : 16'd0;

  // a lane with a group alarm stays out of the group until it is cleared
  assign join_block = alarm[3:0] | alarm[7:4] | alarm[15:12];

  // a set in the cycle of a clearing write wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_select <= '0;
      rate_gate <= 16'd100;
      rate_tolerance <= 16'd16;
      alarm <= '0;
      gate_written <= 1'b0;
    end else begin
      alarm <= (alarm & ~alarm_clear) | alarm_set;
      gate_written <= write && addr == TREG_RATE_GATE;
      if (write) begin
        case (addr)
          TREG_GROUP: group_select <= wdata[3:0];
          TREG_RATE_GATE: rate_gate <= wdata;
          TREG_RATE_TOL: rate_tolerance <= wdata;
          default: ;
        endcase
      end
    end
  end

  always_comb begin
    rdata = '0;
    case (addr)
      TREG_ID: rdata = CID_ID;
      TREG_GROUP: rdata = {28'd0, group_select};
      TREG_RATE_GATE: rdata = {16'd0, rate_gate};
      TREG_RATE_TOL: rdata = {16'd0, rate_tolerance};
      TREG_ALARM: rdata = {16'd0, alarm};
      TREG_ALIGN: rdata = {24'd0, joining, aligned};
      8'h08, 8'h09, 8'h0A, 8'h0B: rdata = {8'd0, rate_count[addr[1:0]]};
      8'h0C, 8'h0D, 8'h0E, 8'h0F: rdata = {18'd0, phase[addr[1:0]]};
      default: rdata = '0;
    endcase
  end

endmodule
