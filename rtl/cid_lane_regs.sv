module cid_lane_regs import cid_pkg::*; #(
  parameter int STATUS_BITS = 13 + 5 * PI_COUNT
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   csr_valid,
  input  logic                   csr_write,
  input  logic [5:0]             csr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   csr_rvalid,
  output logic [31:0]            csr_rdata,
  output logic [9:0]             center,
  output logic [9:0]             low_mark,
  output logic [9:0]             end_margin,
  output logic                   restart,
  output logic                   cfg_req,
  output logic [2:0]             cfg_addr,
  output logic [29:0]            cfg_data,
  output logic                   cfg_done,
  input  logic                   cfg_ack,
  output logic                   cfg_up,
  input  logic                   cfg_echo,
  input  logic                   status_req,
  input  logic [STATUS_BITS-1:0] status_data,
  output logic                   status_ack,
  input  logic                   write_live,
  input  logic [10:0]            fill,
  input  logic                   member,
  output logic [1:0]             map_type
);

  localparam int BANK = 6;

  logic [BANK-1:0]        write_reg;
  logic [BANK-1:0]        reg_clk;
  logic [9:0]             center_value;
  logic [3:0]             ctrl_q;
  logic [11:0]            hunt_q;
  logic [23:0]            dwell_q;
  logic [23:0]            confirm_q;
  logic [29:0]            buffer_q;
  logic [7:0]             path_q;
  logic                   restart_q;
  logic                   enable_drop_q;
  logic                   enable_drop_next;
  logic [29:0]            bank_value [BANK];
  logic [BANK-1:0]        dirty_q;
  logic [BANK-1:0]        dirty_next;
  logic [BANK-1:0]        pick;
  logic [2:0]             pick_index;
  logic                   cfg_ack_sync;
  logic                   cfg_echo_sync;
  logic                   cfg_up_q;
  logic                   cfg_free_q;
  logic                   cfg_req_next;
  logic                   busy;
  logic                   load;
  logic                   hold_clk;
  logic                   cfg_req_q;
  logic [2:0]             cfg_addr_q;
  logic [29:0]            cfg_data_q;
  logic                   cfg_done_q;
  logic                   copy_done;
  logic                   status_req_sync;
  logic                   status_req_late_q;
  logic                   status_capture;
  logic                   status_ack_q;
  logic                   status_clk;
  logic [STATUS_BITS-1:0] status_q;
  logic [1:0]             hunt_state;
  logic [1:0]             rate;
  logic                   confirmed;
  logic                   in_service;
  logic [1:0]             concat;
  logic [3*PI_COUNT-1:0]  pi_state;
  logic [PI_COUNT-1:0]    c2_mismatch;
  logic [PI_COUNT-1:0]    j1_unstable;
  logic [4:0]             offset;
  logic [1:0]             map_type_q;
  logic [31:0]            register_value [16];
  logic [31:0]            read_value;
  logic [31:0]            held_value;
  logic [5:0]             read_addr_q;
  logic                   rvalid_q;
  logic [31:0]            rdata_q;
  logic                   read_clk;

  // register writes, one clock gate per register
  for (genvar i = 0; i < BANK; i++) begin : g_write
    assign write_reg[i] = csr_valid & csr_write & (csr_addr == 6'(i));

    cid_clock_gate u_gate (
      .clk(clk),
      .enable(write_reg[i]),
      .test_enable(scan_en),
      .gated_clk(reg_clk[i])
    );
  end

  always_ff @(posedge reg_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= 4'b0011;
    end else begin
      ctrl_q <= csr_wdata[3:0];
    end
  end

  always_ff @(posedge reg_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      hunt_q <= {4'd5, 4'd4, 4'd2};
    end else begin
      hunt_q <= csr_wdata[11:0];
    end
  end

  always_ff @(posedge reg_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      dwell_q <= 24'd1048575;
    end else begin
      dwell_q <= csr_wdata[23:0];
    end
  end

  always_ff @(posedge reg_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      confirm_q <= {8'd32, 8'd2, 8'd8};
    end else begin
      confirm_q <= csr_wdata[23:0];
    end
  end

  // center below 16 is stored as 16
  assign center_value = (csr_wdata[9:4] == 6'd0) ? 10'd16 : csr_wdata[9:0];

  always_ff @(posedge reg_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      buffer_q <= {10'd32, 10'd64, 10'd512};
    end else begin
      buffer_q <= {csr_wdata[29:10], center_value};
    end
  end

  always_ff @(posedge reg_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      path_q <= 8'h02;
    end else begin
      path_q <= csr_wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
    end else begin
      restart_q <= write_reg[0] & csr_wdata[4];
    end
  end

  assign center = buffer_q[9:0];
  assign low_mark = buffer_q[19:10];
  assign end_margin = buffer_q[29:20];
  assign restart = restart_q;

  assign bank_value[0] = {25'd0, enable_drop_q, ctrl_q};
  assign bank_value[1] = {18'd0, hunt_q};
  assign bank_value[2] = {6'd0, dwell_q};
  assign bank_value[3] = {6'd0, confirm_q};
  assign bank_value[4] = buffer_q;
  assign bank_value[5] = {22'd0, path_q};

  // copy into rclk, one register per handshake, lowest dirty first
  cid_sync_bit u_cfg_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_ack),
    .q(cfg_ack_sync)
  );

  cid_sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_cfg_echo_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_echo),
    .q(cfg_echo_sync)
  );

  // After a reset here cfg_up stays low until the rclk side has echoed it low,
  // so that side drops the request toggle that the reset made. Copies resume
  // once the echo is high again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_up_q <= 1'b0;
    end else begin
      cfg_up_q <= cfg_up_q | ~cfg_echo_sync;
    end
  end

  assign busy = cfg_req_q ^ cfg_ack_sync;
  assign load = cfg_free_q & cfg_up_q & cfg_echo_sync & write_live & (dirty_q != '0);
  assign cfg_req_next = cfg_req_q ^ load;
  assign pick = dirty_q & (~dirty_q + BANK'(1));

  always_comb begin
    pick_index = 3'd0;
    for (int i = BANK - 1; i >= 0; i--) begin
      if (dirty_q[i]) begin
        pick_index = 3'(i);
      end
    end
  end

  // a reset of the write side loses its copy, so the whole bank is sent again
  assign dirty_next = (dirty_q & ~(load ? pick : '0)) | write_reg | {BANK{~write_live}};

  // Writes to one register can merge before its transfer, so an enable
  // written low is remembered and sent with the next CTRL transfer. The rclk
  // side then holds the hunt for one cycle and restarts it at start_rate.
  assign enable_drop_next = (enable_drop_q & ~(load & (pick_index == 3'd0))) | (write_reg[0] & ~csr_wdata[0]);

  // The free flag is a register, so a reset can only clear it. The hold
  // register's clock then never opens while the rclk side may capture it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty_q <= '1;
      cfg_req_q <= 1'b0;
      cfg_free_q <= 1'b0;
      enable_drop_q <= 1'b0;
    end else begin
      dirty_q <= dirty_next;
      cfg_req_q <= cfg_req_next;
      cfg_free_q <= cfg_req_next == cfg_ack_sync;
      enable_drop_q <= enable_drop_next;
    end
  end

  cid_clock_gate u_hold_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  // no reset: the rclk side captures these while a reset may be asserted here
  always_ff @(posedge hold_clk) begin
    cfg_addr_q <= pick_index;
    cfg_data_q <= bank_value[pick_index];
    cfg_done_q <= dirty_next == '0;
  end

  assign copy_done = (dirty_q == '0) & ~busy;
  assign cfg_req = cfg_req_q;
  assign cfg_up = cfg_up_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;
  assign cfg_done = cfg_done_q;

  // status from rclk, held at reset values while the write side is in reset
  cid_sync_bit u_status_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_req),
    .q(status_req_sync)
  );

  // The request passes a third stage, so write_live, which passes two, falls
  // no later than a request toggle made by an rclk reset.
  assign status_capture = status_req_late_q ^ status_ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req_late_q <= 1'b0;
      status_ack_q <= 1'b0;
    end else begin
      status_req_late_q <= status_req_sync;
      status_ack_q <= status_req_late_q;
    end
  end

  cid_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_capture | ~write_live),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= status_data & {STATUS_BITS{write_live}};
    end
  end

  assign status_ack = status_ack_q;
  assign hunt_state = status_q[1:0];
  assign rate = status_q[3:2];
  assign confirmed = status_q[4];
  assign in_service = status_q[5];
  assign concat = status_q[7:6];
  assign pi_state = status_q[8 +: 3 * PI_COUNT];
  assign c2_mismatch = status_q[8 + 3 * PI_COUNT +: PI_COUNT];
  assign j1_unstable = status_q[8 + 4 * PI_COUNT +: PI_COUNT];
  assign offset = status_q[8 + 5 * PI_COUNT +: 5];

  // confirmed type for the mapper, from whole snapshots only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_type_q <= 2'd0;
    end else if (confirmed) begin
      map_type_q <= rate;
    end
  end

  assign map_type = map_type_q;

  // register reads
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      register_value[index] = '0;
    end
    register_value[LREG_CTRL[3:0]] = {28'd0, ctrl_q};
    register_value[LREG_HUNT[3:0]] = {20'd0, hunt_q};
    register_value[LREG_DWELL[3:0]] = {8'd0, dwell_q};
    register_value[LREG_CONFIRM[3:0]] = {8'd0, confirm_q};
    register_value[LREG_BUFFER[3:0]] = {2'd0, buffer_q};
    register_value[LREG_PATH[3:0]] = {24'd0, path_q};
    register_value[LREG_STATUS[3:0]] = {22'd0, concat, member, copy_done, in_service, confirmed, rate, hunt_state};
    register_value[LREG_PI_STATE[3:0]] = 32'(pi_state);
    register_value[LREG_PI_PATH[3:0]] = {16'd0, 8'(j1_unstable), 8'(c2_mismatch)};
    register_value[LREG_FILL[3:0]] = {21'd0, fill};
    register_value[LREG_FRAMER[3:0]] = {27'd0, offset};
  end

  assign read_value = (csr_addr[5:4] == 2'd0) ? register_value[csr_addr[3:0]] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= csr_valid & ~csr_write;
    end
  end

  // The read data follows the addressed register in every cycle, not only on
  // reads, so its clock opens when the address moves or the register at the
  // held address no longer matches. That keeps the address port off the long
  // read multiplexer in front of the gate's enable.
  assign held_value = (read_addr_q[5:4] == 2'd0) ? register_value[read_addr_q[3:0]] : '0;

  cid_clock_gate u_read_gate (
    .clk(clk),
    .enable((csr_addr != read_addr_q) | (held_value != rdata_q)),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr_q <= '0;
      rdata_q <= '0;
    end else begin
      read_addr_q <= csr_addr;
      rdata_q <= read_value;
    end
  end

  assign csr_rvalid = rvalid_q;
  assign csr_rdata = rdata_q;

endmodule
