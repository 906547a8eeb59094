module cid_lane_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] line_data,
  input  logic        line_valid,
  input  logic        line_sof,
  input  logic        confirmed,
  input  logic        pi0_settled,
  input  logic        cfg_ready,
  input  logic        aln_member,
  input  logic        rd_request,
  input  logic [10:0] rd_gray,
  input  logic        fs_ack,
  output logic        sram_wr_en,
  output logic [9:0]  sram_wr_addr,
  output logic [31:0] sram_wr_data,
  output logic [10:0] wr_gray,
  output logic        wr_flush,
  output logic        wr_ack,
  output logic        wr_live,
  output logic        fs_req,
  output logic [9:0]  fs_addr,
  output logic        in_service,
  output logic        ev_overflow,
  output logic [15:0] rate_gray
);

  logic        member_sync;
  logic        request_sync;
  logic        fs_ack_sync;
  logic [10:0] rd_ptr;
  logic        stop_q;
  logic        ack_q;
  logic        flush_q;
  logic        live_q;
  logic [1:0]  settle_q;
  logic        writing_q;
  logic [10:0] wr_ptr_q;
  logic [10:0] wr_gray_q;
  logic        fs_req_q;
  logic        fs_req_next;
  logic        fs_free_q;
  logic [9:0]  fs_addr_q;
  logic [15:0] rate_count_q;
  logic [15:0] rate_gray_q;
  logic        quiet;
  logic        released;
  logic        zero;
  logic        serve_ok;
  logic        full;
  logic        start;
  logic        write;
  logic        leave;
  logic        fs_send;
  logic        port_en_q;
  logic [9:0]  port_addr_q;
  logic [31:0] port_data_q;
  logic        port_open_q;

  // crossings from the read side
  cid_sync_bit u_member_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(aln_member),
    .q(member_sync)
  );

  cid_sync_bit u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rd_request),
    .q(request_sync)
  );

  cid_sync_bit u_fs_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fs_ack),
    .q(fs_ack_sync)
  );

  // the read pointer can move up to 24 times in one rclk cycle at STM-1
  cid_gray_sync #(
    .WIDTH(11),
    .MAX_STEP(25)
  ) u_rd_ptr_sync (
    .clk(clk),
    .rst_n(rst_n),
    .gray_in(rd_gray),
    .hold(1'b0),
    .check(released),
    .value(rd_ptr)
  );

  // restart, write half
  assign quiet = live_q & ~flush_q & ~ack_q & ~request_sync;
  assign released = quiet & settle_q[1];
  assign zero = ack_q & ~request_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_q <= 1'b0;
      ack_q <= 1'b0;
      flush_q <= 1'b1;
      live_q <= 1'b0;
      settle_q <= 2'b00;
    end else begin
      stop_q <= request_sync;
      ack_q <= request_sync & stop_q;
      flush_q <= (flush_q | leave) & ~request_sync;
      live_q <= live_q | zero;
      settle_q[0] <= quiet;
      settle_q[1] <= quiet & settle_q[0];
    end
  end

  // service and buffer write
  assign serve_ok = line_valid & confirmed & pi0_settled & cfg_ready;
  assign full = ((wr_ptr_q - rd_ptr) >= 11'd1024) & ~member_sync & ~request_sync;
  assign start = released & serve_ok & line_sof & ~writing_q;
  assign write = start | (writing_q & serve_ok & ~full);
  assign leave = writing_q & (~serve_ok | full);
  assign ev_overflow = writing_q & serve_ok & full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing_q <= 1'b0;
    end else begin
      writing_q <= (writing_q | start) & ~leave & ~request_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
    end else if (zero) begin
      wr_ptr_q <= '0;
    end else if (write) begin
      wr_ptr_q <= wr_ptr_q + 11'd1;
    end
  end

  // The Gray copy trails the pointer by one cycle, so a frame start's address
  // always reaches the read side before its word counts as stored. It changes
  // on the edge at which the port writes the word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gray_q <= '0;
    end else if (zero) begin
      wr_gray_q <= '0;
    end else begin
      wr_gray_q <= wr_ptr_q ^ (wr_ptr_q >> 1);
    end
  end

  // frame start hand-off, four-phase
  assign fs_send = write & line_sof & fs_free_q;

  always_comb begin
    fs_req_next = fs_req_q;
    if (zero) begin
      fs_req_next = 1'b0;
    end else if (fs_send) begin
      fs_req_next = 1'b1;
    end else if (fs_ack_sync) begin
      fs_req_next = 1'b0;
    end
  end

  // The free flag is a register, so a reset can only clear it and never opens
  // a load of the address while the read side may be taking it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_req_q <= 1'b0;
      fs_free_q <= 1'b0;
    end else begin
      fs_req_q <= fs_req_next;
      fs_free_q <= ~fs_req_next & ~fs_ack_sync;
    end
  end

  // no reset: the read side takes this while a reset may be asserted here
  always_ff @(posedge clk) begin
    if (fs_send) begin
      fs_addr_q <= wr_ptr_q[9:0];
    end
  end

  // SRAM write port
  // The port registers have no reset, so an rclk reset can never move the
  // enable or the address between two edges. The falling-edge flop closes the
  // enable half a cycle after the reset is asserted, before a port register
  // that may have taken a half-cleared pointer reaches the macro.
  always_ff @(posedge clk) begin
    port_en_q <= write;
    port_addr_q <= wr_ptr_q[9:0];
    port_data_q <= line_data;
  end

  always_ff @(negedge clk) begin
    port_open_q <= rst_n;
  end

  // rclk count for the rate meter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_count_q <= '0;
      rate_gray_q <= '0;
    end else if (zero) begin
      rate_count_q <= '0;
      rate_gray_q <= '0;
    end else begin
      rate_count_q <= rate_count_q + 16'd1;
      rate_gray_q <= rate_count_q ^ (rate_count_q >> 1);
    end
  end

  assign sram_wr_en = port_en_q & port_open_q;
  assign sram_wr_addr = port_addr_q;
  assign sram_wr_data = port_data_q;
  assign wr_gray = wr_gray_q;
  assign wr_flush = flush_q;
  assign wr_ack = ack_q;
  assign wr_live = live_q;
  assign fs_req = fs_req_q;
  assign fs_addr = fs_addr_q;
  assign in_service = writing_q;
  assign rate_gray = rate_gray_q;

endmodule
