module cid_lane_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  center,
  input  logic [9:0]  low_mark,
  input  logic [9:0]  end_margin,
  input  logic        restart,
  input  logic [10:0] wr_gray,
  input  logic        wr_flush,
  input  logic        wr_ack,
  input  logic        wr_live,
  input  logic        fs_req,
  input  logic [9:0]  fs_addr,
  output logic        sram_rd_en_low,
  output logic        sram_rd_en_high,
  output logic [9:0]  sram_rd_addr,
  input  logic [31:0] sram_rd_data,
  input  logic        sram_rd_changed,
  output logic        rd_request,
  output logic [10:0] rd_gray,
  output logic        fs_ack,
  output logic        aln_valid,
  output logic        aln_sof,
  output logic        aln_above_center,
  output logic        aln_above_low,
  output logic        aln_near_empty,
  output logic        aln_near_full,
  input  logic        aln_advance,
  input  logic        aln_member,
  output logic [31:0] map_data,
  output logic        map_valid,
  output logic        map_sof,
  output logic        write_live,
  output logic [10:0] fill,
  output logic        ev_discard,
  output logic [10:0] discard_count,
  output logic        ev_underflow
);

  logic        flush_sync;
  logic        ack_sync;
  logic        live_sync;
  logic        fs_req_sync;
  logic [10:0] wr_ptr;
  logic        request_q;
  logic [1:0]  ack_seen_q;
  logic [1:0]  release_q;
  logic        run_q;
  logic        started_q;
  logic        counted_q;
  logic [10:0] rd_ptr_q;
  logic [10:0] rd_gray_q;
  logic        fs_seen_q;
  logic        entry0_valid_q;
  logic [9:0]  entry0_addr_q;
  logic        entry1_valid_q;
  logic [9:0]  entry1_addr_q;
  logic        valid_q;
  logic        sof_q;
  logic        above_center_q;
  logic        above_low_q;
  logic        near_empty_q;
  logic        near_full_q;
  logic        deliver_q;
  logic        deliver_sof_q;
  logic        map_valid_q;
  logic        map_sof_q;
  logic [31:0] map_data_q;
  logic        masked;
  logic [10:0] fill_now;
  logic [10:0] fill_after;
  logic [10:0] fill_advance;
  logic [10:0] rd_ptr_next;
  logic [9:0]  head_advance;
  logic        underflow;
  logic        trigger;
  logic        rerequest;
  logic        zero;
  logic        waiting;
  logic        quiet;
  logic        go_run;
  logic [10:0] ptr_hold;
  logic [10:0] ptr_advance;
  logic [10:0] rd_addr;
  logic [10:0] full_mark;
  logic        go;
  logic        head_exposed;
  logic        read_hold;
  logic        map_clk;

  // Each flag's two candidates are kept as nets, so that aln_advance selects
  // between them in the last gate and never enters the compares.
  (* keep *) logic valid_hold;
  (* keep *) logic valid_advance;
  (* keep *) logic sof_hold;
  (* keep *) logic sof_advance;
  (* keep *) logic above_center_hold;
  (* keep *) logic above_center_advance;
  (* keep *) logic above_low_hold;
  (* keep *) logic above_low_advance;
  (* keep *) logic near_empty_hold;
  (* keep *) logic near_empty_advance;
  (* keep *) logic near_full_hold;
  (* keep *) logic near_full_advance;
  (* keep *) logic low_read_hold;
  (* keep *) logic low_read_advance;
  (* keep *) logic high_read_hold;
  (* keep *) logic high_read_advance;
  logic        fs_push;
  logic        keep0_valid;
  logic [9:0]  keep0_addr;
  logic        keep1_valid;
  logic        push0;
  logic        push1;

  // crossings from the write side
  cid_sync_bit u_flush_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(wr_flush),
    .q(flush_sync)
  );

  cid_sync_bit u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(wr_ack),
    .q(ack_sync)
  );

  cid_sync_bit u_live_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(wr_live),
    .q(live_sync)
  );

  cid_sync_bit u_fs_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fs_req),
    .q(fs_req_sync)
  );

  cid_gray_sync #(
    .WIDTH(11),
    .MAX_STEP(1)
  ) u_wr_ptr_sync (
    .clk(clk),
    .rst_n(rst_n),
    .gray_in(wr_gray),
    .hold(~live_sync),
    .check(~masked),
    .value(wr_ptr)
  );

  // fill as seen here, now and after an advance
  assign masked = ~run_q | ~live_sync;
  assign rd_ptr_next = rd_ptr_q + 11'd1;
  assign fill_now = wr_ptr - rd_ptr_q;
  assign fill_after = wr_ptr - rd_ptr_next;
  assign fill_advance = valid_q ? fill_after : fill_now;
  assign head_advance = valid_q ? rd_ptr_next[9:0] : rd_ptr_q[9:0];
  assign full_mark = 11'd1024 - {1'b0, end_margin};

  // restart, read half
  // A free lane has run empty when its buffer is empty or its head word is not stored after the start: a word
  // written in the cycle after the last delivery raises the fill before the head word is seen.
  assign underflow = started_q & ~aln_member & ((fill_now == 11'd0) | ~valid_q);
  assign trigger = run_q & (restart | underflow | flush_sync | ~live_sync);
  assign waiting = ~request_q & ~run_q;
  assign rerequest = waiting & flush_sync;
  assign zero = request_q & ack_sync & ack_seen_q[1];
  assign quiet = waiting & ~ack_sync & live_sync & ~flush_sync;
  assign go_run = quiet & release_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b1;
      ack_seen_q <= 2'b00;
      release_q <= 2'b00;
      run_q <= 1'b0;
      counted_q <= 1'b0;
    end else begin
      request_q <= (request_q | trigger | rerequest) & ~zero;
      ack_seen_q[0] <= request_q & ack_sync;
      ack_seen_q[1] <= request_q & ack_sync & ack_seen_q[0];
      release_q[0] <= quiet;
      release_q[1] <= quiet & release_q[0];
      run_q <= (run_q | go_run) & ~trigger;
      counted_q <= counted_q | zero;
    end
  end

  // words left behind, counted once the pointer view has settled
  assign ev_discard = zero & counted_q & (fill_now != 11'd0);
  assign discard_count = fill_now;
  assign ev_underflow = run_q & live_sync & underflow;

  // read address, one mux after the advance
  assign ptr_hold = zero ? 11'd0 : rd_ptr_q;
  assign ptr_advance = valid_q ? rd_ptr_next : ptr_hold;
  assign rd_addr = aln_advance ? ptr_advance : ptr_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr_q <= '0;
    end else begin
      rd_ptr_q <= rd_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_gray_q <= '0;
    end else if (zero) begin
      rd_gray_q <= '0;
    end else begin
      rd_gray_q <= rd_ptr_q ^ (rd_ptr_q >> 1);
    end
  end

  // frame start store, oldest entry first
  // An entry is taken on the rising request, never while the write side is in
  // reset, and a reset there only lowers the request.
  assign fs_push = run_q & live_sync & fs_req_sync & ~fs_seen_q;
  assign keep0_valid = deliver_sof_q ? entry1_valid_q : entry0_valid_q;
  assign keep0_addr = deliver_sof_q ? entry1_addr_q : entry0_addr_q;
  assign keep1_valid = entry1_valid_q & ~deliver_sof_q;
  assign push0 = fs_push & ~keep0_valid;
  assign push1 = fs_push & keep0_valid & ~keep1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_seen_q <= 1'b0;
    end else begin
      fs_seen_q <= fs_req_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0_valid_q <= 1'b0;
      entry1_valid_q <= 1'b0;
    end else begin
      entry0_valid_q <= run_q & (keep0_valid | push0);
      entry1_valid_q <= run_q & (keep1_valid | push1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0_addr_q <= '0;
    end else if (push0) begin
      entry0_addr_q <= fs_addr;
    end else begin
      entry0_addr_q <= keep0_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry1_addr_q <= '0;
    end else if (push1) begin
      entry1_addr_q <= fs_addr;
    end
  end

  // flag candidates for the next cycle
  assign go = started_q | (fill_now >= {1'b0, center});
  assign valid_hold = ~masked & go & (fill_now != 11'd0);
  assign valid_advance = ~masked & go & (fill_advance != 11'd0);

  // the cycle after a frame start is delivered its entry is ignored, as the next one lies a frame further on
  assign sof_hold = valid_hold & entry0_valid_q & ~deliver_sof_q & (entry0_addr_q == rd_ptr_q[9:0]);
  assign sof_advance = valid_advance & entry0_valid_q & ~deliver_sof_q & (entry0_addr_q == head_advance);

  assign above_center_hold = ~masked & (fill_now > {1'b0, center});
  assign above_center_advance = ~masked & (fill_advance > {1'b0, center});
  assign above_low_hold = ~masked & (fill_now > {1'b0, low_mark});
  assign above_low_advance = ~masked & (fill_advance > {1'b0, low_mark});
  assign near_empty_hold = masked | (fill_now <= {1'b0, end_margin});
  assign near_empty_advance = masked | (fill_advance <= {1'b0, end_margin});
  assign near_full_hold = ~masked & (fill_now >= full_mark);
  assign near_full_advance = ~masked & (fill_advance >= full_mark);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      valid_q <= 1'b0;
      sof_q <= 1'b0;
      above_center_q <= 1'b0;
      above_low_q <= 1'b0;
      near_empty_q <= 1'b1;
      near_full_q <= 1'b0;
    end else begin
      started_q <= ~masked & go;
      valid_q <= aln_advance ? valid_advance : valid_hold;
      sof_q <= aln_advance ? sof_advance : sof_hold;
      above_center_q <= aln_advance ? above_center_advance : above_center_hold;
      above_low_q <= aln_advance ? above_low_advance : above_low_hold;
      near_empty_q <= aln_advance ? near_empty_advance : near_empty_hold;
      near_full_q <= aln_advance ? near_full_advance : near_full_hold;
    end
  end

  // buffer read enables, one per half
  // A held head word is read again only while the last read may be stale. That
  // is the case before the word is stored, and while the write side of a group
  // member, which ignores the fill, may overwrite it. The fill is then 1,008 or
  // more, or 0 after a wrap.
  assign head_exposed = (fill_now >= 11'd1008) | (fill_now == 11'd0);
  assign read_hold = run_q & (~valid_q | head_exposed);
  assign low_read_hold = read_hold & ~ptr_hold[9];
  assign high_read_hold = read_hold & ptr_hold[9];
  assign low_read_advance = run_q & ~ptr_advance[9];
  assign high_read_advance = run_q & ptr_advance[9];
  assign sram_rd_en_low = aln_advance ? low_read_advance : low_read_hold;
  assign sram_rd_en_high = aln_advance ? high_read_advance : high_read_hold;

  // mapper outputs, two cycles after the advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver_q <= 1'b0;
      deliver_sof_q <= 1'b0;
      map_valid_q <= 1'b0;
      map_sof_q <= 1'b0;
    end else begin
      deliver_q <= aln_advance & valid_q;
      deliver_sof_q <= aln_advance & sof_q;
      map_valid_q <= deliver_q;
      map_sof_q <= deliver_sof_q;
    end
  end

  // map data, clocked only when the buffer output may have changed
  cid_clock_gate u_map_gate (
    .clk(clk),
    .enable(sram_rd_changed),
    .test_enable(scan_en),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_data_q <= '0;
    end else begin
      map_data_q <= sram_rd_data;
    end
  end

  assign sram_rd_addr = rd_addr[9:0];
  assign rd_request = request_q;
  assign rd_gray = rd_gray_q;
  assign fs_ack = fs_seen_q;
  assign aln_valid = valid_q;
  assign aln_sof = sof_q;
  assign aln_above_center = above_center_q;
  assign aln_above_low = above_low_q;
  assign aln_near_empty = near_empty_q;
  assign aln_near_full = near_full_q;
  assign map_data = map_data_q;
  assign map_valid = map_valid_q;
  assign map_sof = map_sof_q;
  assign write_live = live_sync;
  assign fill = masked ? 11'd0 : fill_now;

endmodule
