`timescale 1ns/1ps

module cid_lane_tb;
  import cid_pkg::*;
  import cid_tb_pkg::*;

  localparam int FREE = 0;
  localparam int MEMBER = 1;
  localparam int HOLD = 2;
  localparam int DRAIN = 3;

  logic        cclk = 1'b0;
  logic        rclk;
  logic        cclk_rst_n = 1'b1;
  logic        rclk_rst_n = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] sd_data;
  logic [1:0]  sd_rate;
  logic [31:0] map_data;
  logic        map_valid;
  logic        map_sof;
  logic [1:0]  map_type;
  logic        aln_valid;
  logic        aln_sof;
  logic        aln_above_center;
  logic        aln_above_low;
  logic        aln_near_empty;
  logic        aln_near_full;
  logic        aln_advance = 1'b0;
  logic        aln_member = 1'b0;
  logic [15:0] rate_gray;
  logic        csr_valid = 1'b0;
  logic        csr_write = 1'b0;
  logic [5:0]  csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_rvalid;
  logic [31:0] csr_rdata;
  logic        evt_valid;
  logic [5:0]  evt_id;
  logic [15:0] evt_count;
  logic        evt_ready = 1'b1;
  logic [7:0]  scan_out;

  cid_lane dut (
    .rclk(rclk),
    .rclk_rst_n(rclk_rst_n),
    .sd_data(sd_data),
    .sd_rate(sd_rate),
    .cclk(cclk),
    .cclk_rst_n(cclk_rst_n),
    .map_data(map_data),
    .map_valid(map_valid),
    .map_sof(map_sof),
    .map_type(map_type),
    .aln_valid(aln_valid),
    .aln_sof(aln_sof),
    .aln_above_center(aln_above_center),
    .aln_above_low(aln_above_low),
    .aln_near_empty(aln_near_empty),
    .aln_near_full(aln_near_full),
    .aln_advance(aln_advance),
    .aln_member(aln_member),
    .rate_gray(rate_gray),
    .csr_valid(csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rvalid(csr_rvalid),
    .csr_rdata(csr_rdata),
    .evt_valid(evt_valid),
    .evt_id(evt_id),
    .evt_count(evt_count),
    .evt_ready(evt_ready),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // SerDes and client, with the check of every delivered word against the line
  cid_tb_client u_client (.cclk(cclk), .rclk(rclk), .sd_data(sd_data), .sd_rate(sd_rate), .map_data(map_data),
                          .map_valid(map_valid), .map_sof(map_sof), .map_type(map_type));

  string test_name = "";
  real cclk_period = 8.573;
  longint cycle = 0;
  int clients[0:255];
  logic [31:0] false_rows[0:3];
  int center_setting = 512;
  int low_setting = 64;
  real core_released = 0.0;

  // core clock
  initial begin
    real next_edge;
    if (!$value$plusargs("period_ns=%f", cclk_period)) cclk_period = 8.573;
    core_period = cclk_period;
    next_edge = 1.7;
    forever begin
      #(next_edge - $realtime);
      cclk = ~cclk;
      next_edge += cclk_period / 2.0;
    end
  end

  always @(posedge cclk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %.3f ns, core cycle %0d: %s", test_name, $realtime, cycle, message);
    $finish;
  endfunction

  initial begin
    #(25_000_000);
    fail("watchdog: the run did not finish in 25 ms of simulated time");
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge cclk);
  endtask

  // aligner as the top drives it: a free lane advances above CENTER, a member with its group above
  // LOW_MARK, and a joiner that catches up holds
  int policy = HOLD;
  bit partner_busy = 0;
  bit group_held = 0;
  bit stray_advance = 0;
  int leaves = 0;

  always @(posedge cclk) begin
    bit hold;
    #(1);
    hold = group_held || (partner_busy && $urandom_range(0, 7) == 0);
    if (cclk_rst_n !== 1'b1) begin
      aln_advance = 1'b0;
      aln_member = 1'b0;
    end else begin
      case (policy)
        FREE: begin
          aln_member = 1'b0;
          aln_advance = aln_valid && aln_above_center;
        end
        DRAIN: begin
          aln_member = 1'b0;
          aln_advance = 1'b1;
        end
        MEMBER: begin
          if (aln_member && !aln_valid) aln_member = 1'b0;
          else if (!aln_member && aln_valid) aln_member = 1'b1;
          if (aln_member && aln_near_full && group_held) begin
            aln_member = 1'b0;
            policy = FREE;
            leaves++;
          end
          aln_advance = aln_member && aln_valid && aln_above_low && !hold;
        end
        default: begin
          aln_member = 1'b0;
          aln_advance = 1'b0;
        end
      endcase

      // an advance while aln_valid is low must be ignored
      if (stray_advance && !aln_valid) aln_advance = 1'($urandom_range(0, 1));
    end
  end

  // a delivered word follows its advance by two cycles, with the head's frame-start flag
  bit took[2] = '{0, 0};
  bit took_sof[2] = '{0, 0};
  longint advances = 0;

  always @(negedge cclk) begin
    if (cclk_rst_n !== 1'b1) begin
      took = '{0, 0};
      took_sof = '{0, 0};
      if (map_valid !== 1'b0 || aln_valid !== 1'b0) fail("map_valid or aln_valid high while cclk_rst_n is low");
    end else if (aln_valid !== 1'bx) begin
      if (map_valid !== took[1]) fail($sformatf("map_valid %b two cycles after an advance of %b", map_valid, took[1]));
      if (took[1] && map_sof !== took_sof[1]) fail($sformatf("map_sof %b for a head word with aln_sof %b", map_sof, took_sof[1]));
      if (aln_valid) begin
        if (aln_above_center && !aln_above_low && center_setting > low_setting) fail("aln_above_center without aln_above_low");
        if (aln_near_full && !aln_above_center) fail("aln_near_full with the fill at or below CENTER");
        if (aln_near_empty && aln_above_low) fail("aln_near_empty with the fill above LOW_MARK");
      end
      took[1] = took[0];
      took_sof[1] = took_sof[0];
      took[0] = aln_advance && aln_valid;
      took_sof[0] = aln_sof;
      if (took[0]) advances++;
    end
  end

  // A free lane that ran empty shows no head word again until its fill is back at CENTER. The flags
  // of the cycle in which it ran empty are real, so one word that arrived then may still show next.
  bit refill_check = 0;
  bit valid_before = 0;
  bit just_emptied = 0;
  bit late_word_seen = 0;
  int refills = 0;

  always @(negedge cclk) begin
    bit valid;
    valid = aln_valid === 1'b1;
    if (cclk_rst_n === 1'b1 && refill_check && valid && !valid_before) begin
      if (aln_above_low) begin
        refills++;
        late_word_seen = 0;
      end else if (just_emptied && !late_word_seen) begin
        late_word_seen = 1;
      end else begin
        fail("aln_valid high again at or below LOW_MARK after a free lane ran empty, before the fill was back at CENTER");
      end
    end
    just_emptied = valid_before && !valid;
    valid_before = valid;
  end

  // map_type shows only a confirmed type, the last one, whatever the hunt tries meanwhile
  int confirmed_type = -1;

  always @(negedge cclk) begin
    if (cclk_rst_n !== 1'b1) confirmed_type = -1;
    else if (confirmed_type >= 0 && map_type !== 2'(confirmed_type))
      fail($sformatf("map_type %0d, the type last confirmed is %0d", map_type, confirmed_type));
  end

  // event port as the counter engine takes it: every count is added to the counter of its id
  longint events[64];
  bit evt_stall = 0;
  bit evt_held = 0;
  logic [5:0] held_id;
  logic [15:0] held_count;
  longint transfers = 0;

  task automatic clear_events();
    for (int id = 0; id < 64; id++) events[id] = 0;
  endtask

  always @(negedge cclk) begin
    evt_ready = evt_stall ? 1'($urandom_range(0, 2) == 0) : 1'b1;
    if (cclk_rst_n !== 1'b1) begin
      clear_events();
      evt_held = 0;
      if (evt_valid !== 1'b0) fail("evt_valid high while cclk_rst_n is low");
    end else begin
      if (evt_held && (evt_valid !== 1'b1 || evt_id !== held_id || evt_count !== held_count))
        fail($sformatf("event offer %b %0d %0d withdrawn or changed before it was taken (%0d %0d)", evt_valid, evt_id,
                       evt_count, held_id, held_count));
      evt_held = 0;
      if (evt_valid === 1'b1) begin
        if (evt_count == 0) fail($sformatf("event %0d offered with a count of 0", evt_id));
        if ((evt_id > 10 && evt_id < 16) || evt_id >= 16 + 5 * PI_COUNT)
          fail($sformatf("event id %0d offered, which a lane never counts", evt_id));
        if (evt_ready) begin
          events[evt_id] += evt_count;
          transfers++;
        end else begin
          evt_held = 1;
          held_id = evt_id;
          held_count = evt_count;
        end
      end
    end
  end

  task automatic expect_event(input int id, input longint value);
    if (events[id] != value) fail($sformatf("event %0d counted %0d times, expected %0d", id, events[id], value));
  endtask

  // counts of one lane of a run of the model's plan
  task automatic expect_plan(input string name, input int lane);
    logic [31:0] rows[0:63];
    for (int row = 0; row < 64; row++) rows[row] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/expect_", name, ".hex"}, rows);
    for (int row = 0; row < 64; row++) begin
      if (rows[row] === 32'hFFFF_FFFF || $isunknown(rows[row])) break;
      if (int'(rows[row][31:28]) == lane) expect_event(int'(rows[row][27:20]), longint'(rows[row][19:0]));
    end
  endtask

  // rate_gray counts every rclk cycle in Gray code, and restarts only from zero
  logic [15:0] gray_last = '0;
  bit gray_known = 0;
  int gray_restarts = 0;

  function automatic logic [15:0] gray_next(input logic [15:0] gray);
    logic [15:0] binary;
    binary = gray;
    for (int shift = 1; shift < 16; shift <<= 1) binary ^= binary >> shift;
    binary += 16'd1;
    return binary ^ (binary >> 1);
  endfunction

  always @(negedge rclk) begin
    if (rclk_rst_n !== 1'b1) begin
      if (gray_known && rate_gray !== 16'd0) fail($sformatf("rate_gray %04h while rclk_rst_n is low", rate_gray));
    end else if (gray_known) begin
      if (rate_gray !== gray_next(gray_last) && rate_gray !== 16'd0)
        fail($sformatf("rate_gray steps from %04h to %04h in one rclk cycle", gray_last, rate_gray));
      if (rate_gray === 16'd0 && gray_last !== 16'd0) gray_restarts++;
    end
    gray_last = rate_gray;
  end

  // register bus as the top issues it: one cycle per access, in any cycle, data in the next
  bit bus_busy = 0;
  bit bus_check = 0;
  bit read_pending = 0;

  always @(posedge cclk) read_pending <= csr_valid && !csr_write;

  always @(negedge cclk) begin
    if (bus_check && csr_rvalid !== read_pending)
      fail($sformatf("csr_rvalid %b in the cycle after %s", csr_rvalid, read_pending ? "a read" : "no read"));
  end

  task automatic csr_drive(input bit valid, input bit write, input logic [5:0] address, input logic [31:0] data);
    csr_valid = valid;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
  endtask

  // accesses in consecutive cycles; values[i] is the answer to a read i
  task automatic csr_burst(input int count, input bit write[8], input logic [5:0] address[8], input logic [31:0] data[8],
                           output logic [31:0] values[8]);
    while (bus_busy) @(posedge cclk);
    bus_busy = 1;
    @(posedge cclk);
    #(1);
    for (int index = 0; index <= count; index++) begin
      if (index > 0) begin
        if (!write[index - 1]) begin
          if (csr_rvalid !== 1'b1) fail($sformatf("no csr_rvalid for a read of address %02h", address[index - 1]));
          values[index - 1] = csr_rdata;
        end
      end
      if (index < count) csr_drive(1'b1, write[index], address[index], data[index]);
      else csr_drive(1'b0, 1'b0, '0, '0);
      if (index < count) begin
        @(posedge cclk);
        #(1);
      end
    end
    bus_busy = 0;
  endtask

  task automatic csr_write_reg(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] values[8];
    csr_burst(1, '{1, 0, 0, 0, 0, 0, 0, 0}, '{address, 0, 0, 0, 0, 0, 0, 0}, '{data, 0, 0, 0, 0, 0, 0, 0}, values);
  endtask

  task automatic csr_read_reg(input logic [5:0] address, output logic [31:0] value);
    logic [31:0] values[8];
    csr_burst(1, '{0, 0, 0, 0, 0, 0, 0, 0}, '{address, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}, values);
    value = values[0];
  endtask

  // resets start high so that their falling edge reaches every flop, and clock gates are held open
  // meanwhile, because a flop behind a closed gate is cleared only by a reset edge
  task automatic power_on();
    #(1);
    cclk_rst_n = 1'b0;
    rclk_rst_n = 1'b0;
    scan_en = 1'b1;
    #(200);
    scan_en = 1'b0;
    gray_known = 1;
    #(10);
    rclk_rst_n = 1'b1;
    #(3.1);
    cclk_rst_n = 1'b1;
    core_released = $realtime;
    repeat (4) @(posedge cclk);
    bus_check = 1;
  endtask

  task automatic wait_copy();
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      csr_read_reg(LREG_STATUS, status);
      if (status[6]) break;
      cycles(20);
      waited += 20;
      if (waited > 4000) fail($sformatf("STATUS %08h, the register copy is not complete", status));
    end
  endtask

  // fast hunt settings; dwell in rclk cycles of the rate being tried
  task automatic program_lane(input int rate, input int center, input int dwell, input bit auto_step);
    csr_write_reg(LREG_CTRL, {28'd0, 2'(rate), auto_step, 1'b0});
    csr_write_reg(LREG_HUNT, {20'd0, 4'd2, 4'd2, 4'd1});
    csr_write_reg(LREG_DWELL, 32'(dwell));
    csr_write_reg(LREG_CONFIRM, {8'd0, 8'd6, 8'd2, 8'd1});
    csr_write_reg(LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'(center)});
    csr_write_reg(LREG_CTRL, {27'd0, 1'b0, 2'(rate), auto_step, 1'b1});
    center_setting = center;
    low_setting = 64;
  endtask

  // the client's first frame start follows within a few words
  task automatic start_client(input int number, input int offset);
    int row[8];
    for (int index = 0; index < 8; index++) row[index] = clients[8 * number + index];
    u_client.start(0, row, offset, modulo(-48, words_per_sof(row[0])), 0.0);
  endtask

  task automatic wait_service(input int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      csr_read_reg(LREG_STATUS, status);
      if (status[5] && status[4]) begin
        confirmed_type = int'(status[3:2]);
        break;
      end
      cycles(250);
      waited += 250;
      if (waited > limit) begin
        logic [31:0] framer;
        csr_read_reg(LREG_FRAMER, framer);
        fail($sformatf("not in service after %0d core cycles, STATUS %08h, LOF %0d, REJECT %0d, offset %0d", limit,
                       status, events[EVT_LOF], events[EVT_REJECT], framer[4:0]));
      end
    end
    $display("in service at core cycle %0d", cycle);
  endtask

  task automatic expect_status(input int rate);
    logic [31:0] status;
    csr_read_reg(LREG_STATUS, status);
    if (status[3:2] != 2'(rate) || status[1:0] != 2'd2 || !status[4] || !status[5] || !status[6])
      fail($sformatf("STATUS %08h, expected lock at rate %0d, confirmed, in service and copy done", status, rate));
  endtask

  task automatic wait_delivery(input longint words, input int limit);
    longint target;
    int waited;
    target = u_client.delivered + words;
    waited = 0;
    while (u_client.delivered < target) begin
      cycles(100);
      waited += 100;
      if (waited > limit) fail($sformatf("%0d of %0d words delivered in %0d core cycles", u_client.delivered - target + words,
                                         words, limit));
    end
  endtask

  task automatic check_fill(input int low, input int high, input string what);
    logic [31:0] fill;
    csr_read_reg(LREG_FILL, fill);
    if (int'(fill[10:0]) < low || int'(fill[10:0]) > high)
      fail($sformatf("%s: the lane holds %0d words, expected %0d to %0d", what, fill[10:0], low, high));
  endtask

  task automatic check_fill_center();
    wait_delivery(1, 40000);
    cycles(200);
    check_fill(center_setting - 8, center_setting + 8, "free lane");
  endtask

  function automatic logic [2:0] pi_state_of(input logic [31:0] states, input int k);
    return states[3 * k +: 3];
  endfunction

  function automatic int frame_cycles(input int rate);
    return int'(real'(words_per_sof(rate)) * word_period_of(rate) / cclk_period);
  endfunction

  function automatic real word_period_of(input int rate);
    return (u_client.line_period > 0.0) ? u_client.line_period : word_period(rate);
  endfunction

  // the generator builds a frame ahead of the line, so an injection shows a frame or two later
  task automatic frames_out(input int count);
    int target;
    target = u_client.client.frame_count + count;
    while (u_client.client.frame_count < target) cycles(100);
  endtask

  // the event sweep has passed every id
  task automatic settle_events();
    cycles(evt_stall ? 6000 : 2500);
  endtask

  task automatic wait_rerun(input longint old_runs, input int limit);
    int waited;
    waited = 0;
    while (u_client.runs == old_runs) begin
      cycles(200);
      waited += 200;
      if (waited > limit) fail($sformatf("no delivery again within %0d core cycles", limit));
    end
  endtask

  task automatic expect_pi_states(input logic [2:0] expected[8], input int count, input string what);
    logic [31:0] states;
    csr_read_reg(LREG_PI_STATE, states);
    for (int k = 0; k < count; k++)
      if (pi_state_of(states, k) != expected[k])
        fail($sformatf("%s: interpreter %0d in state %0d, expected %0d (PI_STATE %08h)", what, k, pi_state_of(states, k),
                       expected[k], states));
  endtask

  task automatic expect_pi_counts(input int k, input int b3, input int inc, input int dec, input int ndf, input int alarm);
    int base;
    base = EVT_PI_BASE + EVT_PER_PI * k;
    if (b3 >= 0) expect_event(base + PI_EVT_B3, b3);
    expect_event(base + PI_EVT_INC, inc);
    expect_event(base + PI_EVT_DEC, dec);
    expect_event(base + PI_EVT_NDF, ndf);
    expect_event(base + PI_EVT_ALARM, alarm);
  endtask

  // Every interpreter starts at the same frame and decides on the same row, so all leave their
  // start state within one poll.
  task automatic settle_together();
    logic [31:0] states;
    longint left[PI_COUNT];
    bit started[PI_COUNT];
    bit pending;
    longint first;
    longint last;
    for (int k = 0; k < PI_COUNT; k++) begin
      left[k] = 0;
      started[k] = 0;
    end
    do begin
      cycles(1000);
      csr_read_reg(LREG_PI_STATE, states);
      pending = 0;
      for (int k = 0; k < PI_COUNT; k++) begin
        if (pi_state_of(states, k) == PI_START) begin
          started[k] = 1;
          pending = 1;
        end else if (started[k] && left[k] == 0) begin
          left[k] = cycle;
        end
      end
    end while (pending || left[0] == 0);
    first = left[0];
    last = left[0];
    for (int k = 1; k < PI_COUNT; k++) begin
      if (left[k] != 0 && left[k] < first) first = left[k];
      if (left[k] > last) last = left[k];
    end
    if (last - first > 3000) fail($sformatf("interpreters left their start state from core cycle %0d to %0d", first, last));
  endtask

  // a lane whose client changes hunts again from its start rate
  task automatic new_client(input int number, input int offset, input int rate);
    confirmed_type = -1;
    u_client.allow_restart();
    csr_write_reg(LREG_CTRL, {28'd0, 2'(rate), 1'b0, 1'b0});
    cycles(300);
    start_client(number, offset);
    u_client.allow_restart();
    clear_events();
    csr_write_reg(LREG_CTRL, {28'd0, 2'(rate), 1'b0, 1'b1});
  endtask

  task automatic two_misses(input int words);
    logic [31:0] status;
    for (int miss = 0; miss < 2; miss++) begin
      u_client.frame_start();
      u_client.lose_frame(words);
      u_client.frame_start();
      cycles(1000);
      csr_read_reg(LREG_STATUS, status);
      if (status[1:0] != 2'd2) fail($sformatf("STATUS %08h after single missed check %0d", status, miss + 1));
    end
  endtask

  // the errored groups send their pointer word with the error bits inverted, with or without a command
  task automatic apply_pointer(input int kind, input int value, input logic [15:0] groups = 16'h0001,
                               input logic [15:0] errored = '0, input logic [9:0] error = '0);
    line_client client;
    bit waiting;
    client = u_client.client;
    for (int group = 0; group < 16; group++) begin
      if (groups[group]) begin
        client.command[group] = kind;
        client.command_value[group] = value;
      end
      if (errored[group]) client.pointer_error[group] = error;
    end
    do begin
      cycles(50);
      waiting = 0;
      for (int group = 0; group < 16; group++) begin
        if (groups[group] && client.command[group] != PTR_NONE) waiting = 1;
        if (errored[group] && client.pointer_error[group] != '0) waiting = 1;
      end
    end while (waiting);
  endtask

  task automatic flip_b3(input int group, input byte unsigned masks[3]);
    vc_stream stream;
    stream = u_client.client.streams[group];
    foreach (masks[index]) begin
      stream.b3_flip = masks[index];
      while (stream.b3_flip != 0) cycles(50);
    end
  endtask

  task automatic lose_and_count(input int words, input int interpreters);
    logic [31:0] states;
    longint old_runs;
    old_runs = u_client.runs;
    u_client.allow_restart();
    u_client.lose_frame(words);
    frames_out(2);
    cycles(3000);
    csr_read_reg(LREG_PI_STATE, states);
    for (int k = 0; k < interpreters; k++)
      if (pi_state_of(states, k) != PI_START) fail($sformatf("PI_STATE %08h after a loss of frame", states));
    settle_events();
    expect_event(EVT_LOF, 1);
    if (events[EVT_DISCARD] < center_setting - 16 || events[EVT_DISCARD] > 1024)
      fail($sformatf("%0d words discarded after a loss of frame", events[EVT_DISCARD]));
    wait_rerun(old_runs, 200000);
  endtask

  // A free lane read in every core cycle runs dry within a few hundred cycles at STM-16 or OTU1. It
  // must restart and count UNDERFLOW once, and deliver again from CENTER, even though a word often
  // arrives in the cycle after the last one was read.
  task automatic drain_free_lane(input int rate);
    int restarts;
    int waited;
    longint old_runs;
    clear_events();
    old_runs = u_client.runs;
    restarts = gray_restarts;
    refills = 0;
    late_word_seen = 0;
    refill_check = 1;
    u_client.allow_restart();
    policy = DRAIN;

    waited = 0;
    while (aln_valid) begin
      cycles(1);
      waited++;
      if (waited > 6 * center_setting + 200) fail("a free lane advanced in every core cycle did not run empty");
    end
    waited = 0;
    while (refills == 0) begin
      cycles(10);
      waited += 10;
      if (waited > frame_cycles(rate) + 3 * center_setting + 1000) fail("no head word again after a free lane ran empty");
    end
    policy = FREE;
    refill_check = 0;
    check_fill(center_setting - 2, center_setting + 4, "a free lane delivering again after it ran empty");
    wait_rerun(old_runs, 20000);
    check_fill_center();

    settle_events();
    if (gray_restarts - restarts != 1) fail($sformatf("%0d buffer restarts after a free lane ran empty once", gray_restarts - restarts));
    expect_event(EVT_UNDERFLOW, 1);
    expect_event(EVT_OVERFLOW, 0);
    expect_event(EVT_LOF, 0);
    if (events[EVT_DISCARD] > 16) fail($sformatf("%0d words discarded after a free lane ran empty", events[EVT_DISCARD]));
    expect_status(rate);
  endtask

  // STM-16 with sixteen VC-4s on every interpreter, a member of a group held now and then by another
  // member, with monitor and pointer events throughout; the window between the figures gives power
  task automatic test_workload();
    longint start_cycle;
    longint start_words;
    longint words;
    real gbps;
    logic [31:0] value;
    int waited;
    // the recovered clock runs at the OTU1 word period, the sign-off period of rclk, so that the run gives
    // the lane's power at its fastest line clock
    u_client.line_period = word_period(OTU1);
    power_on();
    wait_copy();
    program_lane(STM16, 128, 1000000, 0);
    policy = MEMBER;
    partner_busy = 1;
    start_client(4, 22);
    wait_service(250000);
    wait_delivery(1, 40000);
    cycles(600);
    check_fill(low_setting - 2, low_setting + 8, "member");
    if (aln_member !== 1'b1) fail("the lane is not a member of the group");
    $display("FIGURE busy_start_ns %.1f", $realtime);
    start_cycle = cycle;
    start_words = u_client.delivered;

    // B3 in each VC-4 and a wrong expected C2 on every interpreter
    clear_events();
    csr_read_reg(LREG_PI_PATH, value);
    if (value[PI_COUNT-1:0] != '0) fail($sformatf("PI_PATH %08h with the expected C2", value));
    csr_write_reg(LREG_PATH, 32'h03);
    for (int k = 0; k < PI_COUNT; k++) u_client.client.streams[k].b3_flip = 8'(1 << (k % 8));
    frames_out(3);
    settle_events();
    expect_pi_states('{PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM}, PI_COUNT, "STM-16");
    for (int k = 0; k < PI_COUNT; k++) expect_pi_counts(k, 1, 0, 0, 0, 0);
    waited = 0;
    forever begin
      csr_read_reg(LREG_PI_PATH, value);
      if (value[PI_COUNT-1:0] == '1) break;
      cycles(500);
      waited += 500;
      if (waited > 4 * frame_cycles(STM16)) fail($sformatf("PI_PATH %08h with a wrong expected C2", value));
    end
    csr_write_reg(LREG_PATH, 32'h02);
    cycles(500);
    csr_read_reg(LREG_PI_PATH, value);
    if (value[PI_COUNT-1:0] != '0) fail($sformatf("PI_PATH %08h with C2 expected again", value));

    // AU-4s #3 and #4 take their decrement with two D bits not inverted and their increment with two I
    // bits not inverted and two D bits inverted, which are still justifications. In place of their
    // new data flag AU-4s #3 and #5 get a pointer with three I and three D bits inverted, which is
    // neither. B3 errors in the VC-4s of AU-4 #3 around all three are counted, since none is cut short.
    clear_events();
    fork
      begin
        apply_pointer(PTR_DEC, 0, 16'h007F, 16'h000C, 10'h110);
        apply_pointer(PTR_INC, 0, 16'h007F, 16'h000C, 10'h330);
        apply_pointer(PTR_NDF, 200, 16'h006B, 16'h0014, 10'h2F4);
      end
      flip_b3(2, '{8'h01, 8'h06, 8'h70});
    join
    cycles(7000);
    for (int k = 0; k < PI_COUNT; k++) expect_pi_counts(k, (k == 2) ? 6 : 0, 1, 1, (k == 2 || k == 4) ? 0 : 1, 0);
    expect_pi_states('{PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM}, PI_COUNT, "STM-16");

    // full rate, no loss
    words = u_client.delivered - start_words;
    gbps = real'(words) * 32.0 / (real'(cycle - start_cycle) * cclk_period);
    $display("FIGURE busy_end_ns %.1f", $realtime);
    $display("FIGURE throughput_gbps %.3f", gbps);
    if (gbps < 2.45) fail($sformatf("the lane delivered %.3f Gb/s of an STM-16 client", gbps));
    if (leaves != 0 || u_client.runs != 1) fail($sformatf("%0d leaves and %0d delivery runs", leaves, u_client.runs));
    for (int id = 0; id < 11; id++) expect_event(id, 0);
    expect_status(STM16);
    check_fill(low_setting - 2, low_setting + 8, "member");
  endtask

  // every SDH structure of STM-16, one after another, with BIP errors counted once
  task automatic test_stm16_types();
    logic [31:0] value;
    bit settled;
    power_on();
    wait_copy();
    program_lane(STM16, 128, 1000000, 0);
    policy = FREE;
    evt_stall = 1;
    start_client(17, 17);
    settled = 0;
    fork
      begin
        settle_together();
        settled = 1;
      end
    join_none
    wait_service(250000);
    while (!settled) cycles(100);
    check_fill_center();

    // four VC-4-4c show four heads in NORM
    csr_read_reg(LREG_STATUS, value);
    if (value[9:8] != 2'd1) fail($sformatf("STM-16 with four VC-4-4c: STATUS.concat %0d", value[9:8]));
    expect_pi_states('{PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_CONC, PI_CONC, PI_CONC, 0}, PI_COUNT, "four VC-4-4c");
    clear_events();
    u_client.client.b1_flip = 8'h01;
    u_client.client.streams[0].b3_flip = 8'h08;
    frames_out(2);
    settle_events();
    expect_plan("types", 0);
    for (int k = 1; k < PI_COUNT; k++) expect_pi_counts(k, 0, 0, 0, 0, 0);
    expect_event(EVT_LOF, 0);
    expect_event(EVT_REJECT, 0);

    // VC-4-16c
    new_client(16, 9, STM16);
    wait_service(250000);
    csr_read_reg(LREG_STATUS, value);
    if (value[9:8] != 2'd2) fail($sformatf("VC-4-16c: STATUS.concat %0d", value[9:8]));
    expect_pi_states('{PI_NORM, PI_CONC, PI_CONC, PI_CONC, PI_CONC, PI_CONC, PI_CONC, 0}, PI_COUNT, "VC-4-16c");
    clear_events();
    u_client.client.streams[0].b3_flip = 8'h20;
    frames_out(3);
    settle_events();
    expect_plan("stm16", 3);
    expect_event(EVT_B1, 0);
    for (int k = 0; k < PI_COUNT; k++) expect_pi_counts(k, (k == 0) ? 1 : 0, 0, 0, 0, 0);
    expect_event(EVT_LOF, 0);

    // read empty while free
    drain_free_lane(STM16);
  endtask

  // STM-4, STM-4c with AIS, and an STM-4c that becomes four VC-4s without loss of frame
  task automatic test_stm4_types();
    logic [31:0] value;
    int reprovisioned;
    int waited;
    u_client.line_period = word_period(OTU1);
    power_on();
    wait_copy();
    program_lane(STM4, 96, 1000000, 0);
    policy = FREE;
    start_client(9, 3);
    wait_service(250000);
    check_fill_center();
    expect_status(STM4);
    expect_pi_states('{PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_OFF, PI_OFF, PI_OFF, 0}, PI_COUNT, "STM-4");
    clear_events();
    u_client.client.b1_flip = 8'h10;
    frames_out(2);
    settle_events();
    expect_plan("types", 1);
    expect_event(EVT_PI_BASE, 0);

    // STM-4c: one head and three in CONC, then AIS on the whole VC-4-4c
    new_client(15, 30, STM4);
    wait_service(250000);
    csr_read_reg(LREG_STATUS, value);
    if (value[9:8] != 2'd1) fail($sformatf("STM-4c: STATUS.concat %0d", value[9:8]));
    expect_pi_states('{PI_NORM, PI_CONC, PI_CONC, PI_CONC, PI_OFF, PI_OFF, PI_OFF, 0}, PI_COUNT, "STM-4c");
    clear_events();
    u_client.client.streams[0].b3_flip = 8'h04;
    frames_out(3);
    settle_events();
    expect_plan("types", 3);
    expect_event(EVT_B1, 0);
    clear_events();
    apply_pointer(PTR_AIS, 5, 16'h0001);
    frames_out(3);
    cycles(frame_cycles(STM4));
    expect_pi_states('{PI_AIS, PI_AISC, PI_AISC, PI_AISC, PI_OFF, PI_OFF, PI_OFF, 0}, PI_COUNT, "STM-4c in AIS");
    apply_pointer(PTR_NDF, 300, 16'h0001);
    frames_out(3);
    settle_events();
    expect_pi_states('{PI_NORM, PI_CONC, PI_CONC, PI_CONC, PI_OFF, PI_OFF, PI_OFF, 0}, PI_COUNT, "STM-4c after AIS");
    for (int k = 0; k < 4; k++) expect_pi_counts(k, (k == 0) ? -1 : 0, 0, 0, (k == 0) ? 1 : 0, 1);
    expect_event(EVT_LOF, 0);
    expect_event(EVT_DISCARD, 0);

    // STM-4c becomes four VC-4s; the interpreters follow and B3 stays clean once they settle
    new_client(19, 20, STM4);
    waited = 0;
    do begin
      cycles(500);
      waited += 500;
      csr_read_reg(LREG_PI_STATE, value);
      if (waited > 200000) fail($sformatf("STM-4c interpreters in states %08h", value));
    end while (pi_state_of(value, 1) != PI_CONC || pi_state_of(value, 2) != PI_CONC || pi_state_of(value, 3) != PI_CONC);
    u_client.client.reprovision_plain();
    reprovisioned = u_client.client.frame_count;
    forever begin
      csr_read_reg(LREG_PI_STATE, value);
      if (value[11:0] == {PI_NORM, PI_NORM, PI_NORM, PI_NORM}) break;
      if (u_client.client.frame_count > reprovisioned + 7) fail($sformatf("reprovisioned interpreters in states %08h", value));
      cycles(500);
    end
    wait_service(100000);
    csr_read_reg(LREG_STATUS, value);
    if (value[9:8] != 2'd0) fail($sformatf("reprovisioned lane STATUS.concat %0d", value[9:8]));
    frames_out(2);
    settle_events();
    clear_events();
    frames_out(2);
    settle_events();
    for (int k = 0; k < PI_COUNT; k++) expect_event(EVT_PI_BASE + EVT_PER_PI * k, 0);
    expect_event(EVT_LOF, 0);
  endtask

  // OTU1 found after a rate step, its BIP-8 and justification, the group's rules, and the framer
  task automatic test_otu();
    logic [31:0] value;
    int waited;
    longint old_runs;
    power_on();
    wait_copy();
    program_lane(STM16, 128, 4000, 1);
    policy = FREE;
    stray_advance = 1;
    evt_stall = 1;
    clear_events();
    start_client(2, 24);

    // a short dwell steps the lane on to OTU1, where a long one lets it confirm
    waited = 0;
    do begin
      cycles(50);
      waited += 50;
      if (waited > 20000) fail("the lane did not step from STM-16 to OTU1");
      csr_read_reg(LREG_STATUS, value);
    end while (value[3:2] != 2'(OTU1));
    csr_write_reg(LREG_DWELL, 32'd1000000);
    wait_service(150000);
    stray_advance = 0;
    expect_status(OTU1);
    expect_event(EVT_RATE_STEP, 1);
    expect_pi_states('{PI_NORM, PI_OFF, PI_OFF, PI_OFF, PI_OFF, PI_OFF, PI_OFF, 0}, PI_COUNT, "OTU1");
    check_fill_center();

    // one SM and one PM error, then two single missed checks; two lost words take the whole pattern
    clear_events();
    u_client.client.sm_flip = 8'h01;
    u_client.client.pm_flip = 8'h80;
    frames_out(1);
    two_misses(2);
    settle_events();
    expect_plan("types", 2);
    expect_event(EVT_LOF, 0);

    // one justification each way, with PM errors in four frames in a row, five bits in all
    clear_events();
    fork
      begin
        byte unsigned masks[4];
        masks = '{8'h01, 8'h06, 8'h80, 8'h10};
        foreach (masks[index]) begin
          u_client.client.pm_flip = masks[index];
          while (u_client.client.pm_flip != 0) cycles(50);
        end
      end
    join_none
    u_client.client.justification = JUST_POS;
    frames_out(2);
    u_client.client.justification = JUST_NEG;
    frames_out(2);
    settle_events();
    expect_event(EVT_JUST_POS, 1);
    expect_event(EVT_JUST_NEG, 1);
    expect_event(EVT_PM_BIP, 5);
    for (int id = 0; id < 64; id++) if (id != EVT_JUST_POS && id != EVT_JUST_NEG && id != EVT_PM_BIP) expect_event(id, 0);

    // the group forms at once and drains the lane to LOW_MARK; held by another member it fills until
    // it is near full and leaves, with no restart of its own, and then returns to CENTER
    old_runs = u_client.runs;
    policy = MEMBER;
    cycles(1000);
    if (aln_member !== 1'b1) fail("the lane did not form the group");
    check_fill(low_setting - 2, low_setting + 4, "member");
    group_held = 1;
    waited = 0;
    while (aln_member) begin
      cycles(50);
      waited += 50;
      if (waited > 3000) fail("a held member did not reach near-full");
    end
    check_fill(1024 - 32 - 40, 1024 - 32 + 8, "member leaving near full");
    group_held = 0;
    cycles(4000);
    check_fill_center();
    if (u_client.runs != old_runs) fail("the member restarted its buffer");

    // a joiner that holds too long overflows and restarts, and its words are discarded
    clear_events();
    u_client.allow_restart();
    policy = HOLD;
    waited = 0;
    while (!aln_near_full) begin
      cycles(50);
      waited += 50;
      if (waited > 3000) fail("a held lane did not reach near-full");
    end
    cycles(400);
    policy = FREE;
    wait_rerun(old_runs, 40000);
    settle_events();
    expect_event(EVT_OVERFLOW, 1);
    if (events[EVT_DISCARD] < 1000 || events[EVT_DISCARD] > 1024)
      fail($sformatf("%0d words discarded at an overflow", events[EVT_DISCARD]));
    check_fill_center();

    // read empty while free
    drain_free_lane(OTU1);

    // enable written 0 and 1 in consecutive cycles: the hunt restarts at start_rate, with no LOF
    clear_events();
    old_runs = u_client.runs;
    u_client.allow_restart();
    begin
      logic [31:0] values[8];
      csr_burst(2, '{1, 1, 0, 0, 0, 0, 0, 0}, '{LREG_CTRL, LREG_CTRL, 0, 0, 0, 0, 0, 0},
                '{{28'd0, 2'(OTU1), 1'b0, 1'b0}, {28'd0, 2'(OTU1), 1'b0, 1'b1}, 0, 0, 0, 0, 0, 0}, values);
    end
    waited = 0;
    do begin
      csr_read_reg(LREG_STATUS, value);
      waited++;
      if (waited > 200) fail($sformatf("STATUS %08h, the hunt did not restart after enable 0 and 1", value));
    end while (value[5]);
    wait_service(150000);
    wait_rerun(old_runs, 20000);
    settle_events();
    expect_event(EVT_LOF, 0);

    // a loss of frame
    clear_events();
    lose_and_count(2 * 4080 + 16, 1);
    expect_status(OTU1);
    hold_and_offsets();
  endtask

  // miss-limit runs of the model's plan
  logic [31:0] miss_rows[0:4 * MISS_ROWS];
  int miss_plans = 0;

  task automatic read_miss_plans();
    for (int row = 0; row <= 4 * MISS_ROWS; row++) miss_rows[row] = 32'hFFFF_FFFF;
    $readmemh(MISS_CASES, miss_rows);
    while (miss_plans < MISS_ROWS && miss_rows[4 * miss_plans] !== 32'hFFFF_FFFF) miss_plans++;
    if (miss_plans == 0 || $isunknown(miss_rows[0])) fail({"no miss-limit plan read from ", MISS_CASES});
  endtask

  task automatic wait_lock(input int rate, input string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      cycles(200);
      waited += 200;
      csr_read_reg(LREG_STATUS, status);
      if (waited > 4 * frame_cycles(rate)) fail($sformatf("%s: STATUS %08h, no lock at rate %0d", what, status, rate));
    end while (status[1:0] != 2'd2 || status[3:2] != 2'(rate));
  endtask

  // the check at the next frame start misses; STATUS is read well before the check after it
  task automatic miss_check(input int rate, input int number, input bit locked, input string what);
    logic [31:0] status;
    u_client.frame_start();
    u_client.lose_frame(lost_words(rate));
    cycles(600);
    csr_read_reg(LREG_STATUS, status);
    if (locked && status[1:0] != 2'd2) fail($sformatf("%s: STATUS %08h, lock lost at missed check %0d", what, status, number));
    if (!locked && status[1:0] == 2'd2) fail($sformatf("%s: STATUS %08h, still locked after missed check %0d", what, status, number));
  endtask

  task automatic miss_settings(input int rate, input logic [11:0] hunt, input bit step);
    csr_write_reg(LREG_CTRL, {28'd0, 2'(rate), step, 1'b0});
    csr_write_reg(LREG_HUNT, 32'(hunt));
    csr_write_reg(LREG_DWELL, step ? 32'(8 * words_per_sof(rate)) : 32'd1000000);
    csr_write_reg(LREG_CONFIRM, {8'd0, 8'd0, 8'd2, step ? 8'd255 : 8'd1});
  endtask

  // Reject is off, so that only missed checks end lock. The rate step comes from the dwell of a lock
  // that cannot confirm, with misses at every check until then.
  task automatic miss_run(input miss_plan plan, input int offset);
    int rate;
    int misses;
    logic [31:0] status;
    string what;
    rate = clients[8 * plan.client];
    what = $sformatf("client %0d, HUNT %03h, action %0d after %0d misses, HUNT %03h", plan.client, plan.hunt, plan.action,
                     plan.pending, plan.hunt_after);
    confirmed_type = -1;
    u_client.allow_restart();
    miss_settings(rate, plan.hunt, plan.action == RATE_STEP);
    cycles(300);
    start_client(plan.client, offset);
    u_client.allow_restart();
    clear_events();
    csr_write_reg(LREG_CTRL, {28'd0, 2'(rate), plan.action == RATE_STEP, 1'b1});
    wait_lock(rate, what);
    for (int miss = 1; miss <= plan.pending; miss++) miss_check(rate, miss, 1'b1, what);

    case (plan.action)
      HUNT_WRITE: csr_write_reg(LREG_HUNT, 32'(plan.hunt_after));
      RATE_STEP: begin
        misses = plan.pending;
        forever begin
          u_client.frame_start();
          u_client.lose_frame(lost_words(rate));
          misses++;
          cycles(600);
          csr_read_reg(LREG_STATUS, status);
          if (status[3:2] != 2'(rate)) break;
          if (status[1:0] != 2'd2 || misses >= 14) fail($sformatf("%s: STATUS %08h after missed check %0d", what, status, misses));
        end
        if (misses <= plan.pending) fail($sformatf("%s: the rate stepped after %0d missed checks", what, misses - 1));
        if (status[1:0] != 2'd0) fail($sformatf("%s: STATUS %08h, not in hunt after the rate step", what, status));
      end
      RCLK_RESET: begin
        u_client.allow_restart();
        #(0.3 * word_period(rate));
        rclk_rst_n = 1'b0;
        cycles(20);
        rclk_rst_n = 1'b1;
      end
      ENABLE_LOW: begin
        u_client.allow_restart();
        csr_write_reg(LREG_CTRL, {28'd0, 2'(rate), 1'b0, 1'b0});
        cycles(300);
        csr_read_reg(LREG_STATUS, status);
        if (status[1:0] != 2'd0) fail($sformatf("%s: STATUS %08h, not in hunt with enable low", what, status));
      end
      CCLK_RESET: begin
        u_client.allow_restart();
        assert_cclk();
        cycles(30);
        cclk_rst_n = 1'b1;
        cycles(4);
        bus_check = 1;
        center_setting = 512;
        wait_copy();
        csr_read_reg(LREG_HUNT, status);
        if (status != HUNT_RESET) fail($sformatf("%s: HUNT reads %08h after a cclk reset", what, status));
        csr_read_reg(LREG_STATUS, status);
        if (status[1:0] != 2'd2) fail($sformatf("%s: STATUS %08h, lock lost at a cclk reset", what, status));
      end
      default: ;
    endcase

    // a leave counts no LOF, and the lane locks again with the misses dropped
    if (plan.action == RATE_STEP || plan.action == RCLK_RESET || plan.action == ENABLE_LOW) begin
      settle_events();
      expect_event(EVT_LOF, 0);
      u_client.allow_restart();
      miss_settings(rate, plan.hunt_after, 1'b0);
      csr_write_reg(LREG_CTRL, {28'd0, 2'(rate), 1'b0, 1'b1});
      wait_lock(rate, what);
      if (plan.action == RATE_STEP) expect_event(EVT_RATE_STEP, 1);
    end

    u_client.allow_restart();
    for (int miss = 1; miss <= plan.lost_at; miss++) miss_check(rate, miss, miss < plan.lost_at, what);
    settle_events();
    if (events[EVT_LOF] != plan.lof) fail($sformatf("%s: LOF counted %0d times, the model gives %0d", what, events[EVT_LOF], plan.lof));
  endtask

  // the plan's limits and HUNT writes, or its leaves and resets; STM-16 runs at the OTU1 word period
  task automatic test_miss_limit(input bit leaves);
    miss_plan plan;
    u_client.line_period = word_period(OTU1);
    read_miss_plans();
    power_on();
    wait_copy();
    policy = FREE;
    csr_write_reg(LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'd128});
    center_setting = 128;
    for (int index = 0; index < miss_plans; index++) begin
      plan = miss_plan_of(miss_rows, index);
      if ((plan.action != NO_ACTION && plan.action != HUNT_WRITE) == leaves)
        miss_run(plan, (7 * index + 3) % 32);
    end
  endtask

  // enable low with a new start rate, while map_type keeps the type last confirmed; then the pattern at
  // each of the 32 compare offsets on a quiet line, with an enable written 0 and 1 after each find
  task automatic hold_and_offsets();
    logic [31:0] status;
    logic [31:0] framer;
    int waited;
    u_client.allow_restart();
    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b0});
    cycles(300);
    csr_read_reg(LREG_STATUS, status);
    if (status[5:2] != {2'b00, 2'(STM1)}) fail($sformatf("STATUS %08h with enable low", status));
    if (map_type != 2'(OTU1)) fail($sformatf("map_type %0d with enable low, the type last confirmed is OTU1", map_type));
    u_client.stop();
    csr_write_reg(LREG_CTRL, {28'd0, 2'(OTU1), 1'b0, 1'b1});
    for (int offset = 0; offset < 32; offset++) begin
      waited = 0;
      do begin
        csr_read_reg(LREG_STATUS, status);
        waited++;
        if (waited > 100) fail($sformatf("STATUS %08h, not hunting at OTU1 before compare offset %0d", status, offset));
      end while (status[3:0] != {2'(OTU1), 2'd0} || !status[6]);
      u_client.send_pattern(offset);
      waited = 0;
      do begin
        csr_read_reg(LREG_STATUS, status);
        waited++;
        if (waited > 100) fail($sformatf("STATUS %08h after the pattern at compare offset %0d", status, offset));
      end while (status[1:0] != 2'd1);
      csr_read_reg(LREG_FRAMER, framer);
      if (framer[4:0] != 5'(offset - 8)) fail($sformatf("FRAMER %08h for the pattern at compare offset %0d", framer, offset));
      csr_write_reg(LREG_CTRL, {28'd0, 2'(OTU1), 1'b0, 1'b0});
      csr_write_reg(LREG_CTRL, {28'd0, 2'(OTU1), 1'b0, 1'b1});
    end
  endtask

  // STM-1 at bit offset 16 needs three good B1 checks, and the first falls in the second frame after
  // lock. Its AU-4 then carries the 16-byte J1 trace through the 48 bytes that the filter needs, and
  // then one changed byte. The recovered clock runs at the OTU1 word period, so that a double frame
  // takes 1,701 core cycles. PI_STATE and PI_PATH are read 200 core cycles after each J1 byte, about
  // 140 words before the next H1 and H2, so each pair of reads shows what exactly that byte left.
  task automatic test_stm1_j1();
    logic [31:0] state;
    logic [31:0] path;
    logic [31:0] value;
    vc_stream stream;
    longint first;
    longint changed;
    longint lock_cycle;
    longint confirm_cycle;
    longint sof_start;
    longint words_start;
    longint old_runs;
    bit expected;
    u_client.line_period = word_period(OTU1);
    power_on();
    wait_copy();
    program_lane(STM1, 128, 1000000, 0);
    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b0});
    csr_write_reg(LREG_CONFIRM, {8'd0, 8'd6, 8'd2, 8'd3});
    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b1});
    policy = FREE;
    start_client(14, 16);
    stream = u_client.client.streams[0];

    fork
      begin
        logic [31:0] status;
        lock_cycle = 0;
        do begin
          cycles(100);
          csr_read_reg(LREG_STATUS, status);
          if (status[1:0] == 2'd2 && lock_cycle == 0) lock_cycle = cycle;
        end while (!status[4]);
        confirm_cycle = cycle;
      end
    join_none

    first = 0;
    changed = 0;
    for (longint j1 = 1; changed == 0 || j1 <= changed; j1++) begin
      wait (u_client.j1_sent >= j1);
      cycles(200);
      csr_read_reg(LREG_PI_STATE, state);
      csr_read_reg(LREG_PI_PATH, path);

      // the filter starts with the first J1 byte after the pointer that enters NORM
      if (first == 0) begin
        if (pi_state_of(state, 0) != PI_NORM) begin
          if (path[8]) fail($sformatf("PI_PATH %08h after J1 byte %0d, with interpreter 0 in state %0d", path, j1,
                                      pi_state_of(state, 0)));
          if (j1 > 16) fail($sformatf("interpreter 0 in state %0d after %0d J1 bytes", pi_state_of(state, 0), j1));
          continue;
        end
        first = j1;
        changed = first + 48;
        stream.j1_change = 8'h04;
        stream.j1_changed = int'(changed);
        for (int k = 1; k < PI_COUNT; k++)
          if (pi_state_of(state, k) != PI_OFF) fail($sformatf("STM-1 interpreter %0d in state %0d", k, pi_state_of(state, k)));
      end

      // stable from the 48th byte, unstable again from the changed byte
      if (pi_state_of(state, 0) != PI_NORM) fail($sformatf("interpreter 0 in state %0d after J1 byte %0d", pi_state_of(state, 0), j1));
      expected = j1 != first + 47;
      if (path[8] != expected)
        fail($sformatf("PI_PATH %08h after J1 byte %0d, the filter's byte %0d (changed byte %0d)", path, j1, j1 - first + 1,
                       changed - first + 1));
    end
    if (lock_cycle == 0 || confirm_cycle - lock_cycle < 5 * frame_cycles(STM1) / 4 || confirm_cycle - lock_cycle > 3 * frame_cycles(STM1))
      fail($sformatf("locked at core cycle %0d and confirmed at %0d with confirm_frames 3", lock_cycle, confirm_cycle));

    // the offset select follows the bit offset, and a frame start comes every 1,215 words
    expect_status(STM1);
    csr_read_reg(LREG_FRAMER, value);
    if (value[4:0] != 5'd16) fail($sformatf("FRAMER %08h at bit offset 16", value));
    sof_start = u_client.sof_seen;
    words_start = u_client.delivered;
    cycles(8 * frame_cycles(STM1));
    if ((u_client.sof_seen - sof_start) < (u_client.delivered - words_start) / 1215 - 1
        || (u_client.sof_seen - sof_start) > (u_client.delivered - words_start) / 1215 + 1)
      fail($sformatf("%0d frame starts in %0d words", u_client.sof_seen - sof_start, u_client.delivered - words_start));
    check_fill_center();
    expect_event(EVT_LOF, 0);
    expect_event(EVT_B1, 0);
    expect_event(EVT_DISCARD, 0);

    // Holds of the confirmed lane with another start rate. Confirmation clears on the edge at which
    // the hunt moves, so no status snapshot, taken about every 6 rclk cycles, pairs the two.
    csr_write_reg(LREG_CONFIRM, {8'd0, 8'd6, 8'd2, 8'd1});
    for (int round = 0; round < 16; round++) begin
      int waited;
      old_runs = u_client.runs;
      u_client.allow_restart();
      cycles(round);
      csr_write_reg(LREG_CTRL, {28'd0, 2'(STM4), 1'b0, 1'b0});
      waited = 0;
      do begin
        csr_read_reg(LREG_STATUS, value);
        waited++;
        if (waited > 100) fail($sformatf("STATUS %08h with enable low and start_rate STM-4", value));
      end while (value[5:2] != {2'b00, 2'(STM4)});
      csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b1});
      wait_service(40000);
      wait_rerun(old_runs, 20000);
    end
    expect_event(EVT_LOF, 0);
  endtask

  // pointer events, AIS and loss of pointer on an STM-4 at the OTU1 word period, then a loss of frame
  task automatic test_pointer();
    u_client.line_period = word_period(OTU1);
    power_on();
    wait_copy();
    program_lane(STM4, 128, 1000000, 0);
    policy = MEMBER;
    start_client(9, 25);
    wait_service(250000);
    clear_events();
    fork
      begin
        apply_pointer(PTR_INC, 0, 16'h0007);
        apply_pointer(PTR_DEC, 0, 16'h0007);
        apply_pointer(PTR_NDF, 100, 16'h0007);
        apply_pointer(PTR_AIS, 3, 16'h0007);
        frames_out(2);
        apply_pointer(PTR_NDF, 150, 16'h0007);
      end
      begin
        apply_pointer(PTR_LOP, 8, 16'h0008);
        frames_out(7 + 3);
      end
    join
    cycles(7000);
    // the AIS frames before AIS is declared are still checked for B3
    for (int k = 0; k < 3; k++) expect_pi_counts(k, -1, 1, 1, 2, 1);
    expect_pi_counts(3, 0, 0, 0, 0, 1);
    expect_event(EVT_LOF, 0);
    expect_event(EVT_DISCARD, 0);
    expect_pi_states('{PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_OFF, PI_OFF, PI_OFF, 0}, PI_COUNT, "STM-4 after the events");
    clear_events();
    policy = FREE;
    lose_and_count(2 * 2430 + 16, 4);
  endtask

  // a false frame pattern in a repeating payload, ahead of the true one: locked once, rejected, passed
  task automatic test_false_lock();
    longint b1_errors;
    longint b3_errors[PI_COUNT];
    power_on();
    wait_copy();
    policy = FREE;
    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM16), 1'b0, 1'b0});
    csr_write_reg(LREG_HUNT, {24'd0, 4'd2, 4'd1});
    csr_write_reg(LREG_CONFIRM, {8'd0, 8'd3, 8'd2, 8'd1});
    csr_write_reg(LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'd128});
    center_setting = 128;
    start_client(20, 23);

    // the hunt starts shortly before the false pattern
    wait (u_client.head_offset >= 35600 && u_client.head_offset < 36000);
    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM16), 1'b0, 1'b1});
    while (events[EVT_REJECT] == 0) begin
      cycles(1000);
      if (cycle > 400000) fail("no REJECT counted");
    end

    // AU-4 #3 carries pointer 0, so three pointers are needed after the restart even where the value is 0
    settle_together();
    wait_service(300000);
    expect_status(STM16);

    // B1 errors are counted only in the false lock
    b1_errors = events[EVT_B1];
    frames_out(2);
    settle_events();
    expect_event(EVT_REJECT, int'(false_rows[1]));
    expect_event(EVT_LOF, 0);
    expect_event(EVT_B1, b1_errors);
    expect_pi_states('{PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM}, PI_COUNT, "STM-16");
    check_fill_center();

    // an enabled NDF with a value beyond 782 is invalid, never a new data flag
    clear_events();
    u_client.client.ndf_mask[1] = 1'b1;
    u_client.client.pointer_error[1] = 10'h100;
    while (u_client.client.ndf_mask[1]) cycles(50);
    frames_out(2);
    settle_events();
    expect_pi_counts(1, 0, 0, 0, 0, 0);

    // AIS on every interpreter, left by a new data flag in the frame after the last AIS. The B3 errors
    // of the AIS frames before AIS is declared are counted by then, and none may follow.
    clear_events();
    apply_pointer(PTR_AIS, 5, 16'h007F);
    while (u_client.client.ais_frames[0] > 0) cycles(50);
    for (int k = 0; k < PI_COUNT; k++) b3_errors[k] = events[EVT_PI_BASE + EVT_PER_PI * k];
    apply_pointer(PTR_NDF, 300, 16'h007F);
    frames_out(3);
    settle_events();
    expect_pi_states('{PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM, PI_NORM}, PI_COUNT, "STM-16 after AIS");
    for (int k = 0; k < PI_COUNT; k++) expect_pi_counts(k, int'(b3_errors[k]), 0, 0, 1, 1);
    expect_event(EVT_LOF, 0);
  endtask

  // the core side is quiet from the assertion of cclk_rst_n until its domain acts
  task automatic expect_core_quiet(input string when);
    if (csr_rvalid !== 1'b0 || map_valid !== 1'b0 || aln_valid !== 1'b0 || evt_valid !== 1'b0)
      fail($sformatf("%s: csr_rvalid %b map_valid %b aln_valid %b evt_valid %b", when, csr_rvalid, map_valid,
                     aln_valid, evt_valid));
  endtask

  task automatic expect_read(input string when, input logic [31:0] value);
    if (csr_rvalid !== 1'b1 || csr_rdata !== value)
      fail($sformatf("%s: csr_rvalid %b csr_rdata %08h, expected %08h", when, csr_rvalid, csr_rdata, value));
  endtask

  // A release is placed relative to edge 0, a rising edge of its clock: after it, or before the next
  // one when negative. The edge that follows the release is edge 1.
  task automatic schedule_release(input bit core, input real where, input real period);
    fork
      begin
        #((where < 0.0) ? period + where : where);
        if (core) cclk_rst_n = 1'b1;
        else rclk_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic assert_cclk();
    bus_check = 0;
    @(negedge cclk);
    #(0.3 * cclk_period);
    cclk_rst_n = 1'b0;
    #(0.01);
    expect_core_quiet("at the assertion of cclk_rst_n");
    repeat (3) @(posedge cclk);
  endtask

  // reads of HUNT at every edge from edge 0: only those from the first edge at which the domain acts
  // are answered
  task automatic cclk_reads(input real where, input int first);
    assert_cclk();
    #(1);
    csr_drive(1'b1, 1'b0, LREG_HUNT, 32'd0);
    @(posedge cclk);
    schedule_release(1'b1, where, cclk_period);
    for (int edge_number = 1; edge_number <= first; edge_number++) begin
      @(posedge cclk);
      #(1);
      if (edge_number < first)
        expect_core_quiet($sformatf("after edge %0d of a release %.2f ns from edge 0", edge_number, where));
      else
        expect_read($sformatf("read at edge %0d of a release %.2f ns from edge 0", edge_number, where), HUNT_RESET);
    end
    csr_drive(1'b0, 1'b0, '0, '0);
    @(posedge cclk);
    #(1);
    if (csr_rvalid !== 1'b0) fail("csr_rvalid high without a read");
    bus_check = 1;
  endtask

  // a write at the edge before the domain acts is ignored, one at that edge takes effect
  task automatic cclk_writes(input real where, input int first);
    assert_cclk();
    #(1);
    if (first == 1) csr_drive(1'b1, 1'b1, LREG_HUNT, 32'h0000_0A37);
    @(posedge cclk);
    schedule_release(1'b1, where, cclk_period);
    for (int edge_number = 1; edge_number <= first + 3; edge_number++) begin
      #(1);
      if (edge_number - 1 == first + 1)
        expect_read($sformatf("HUNT written at edge %0d of a release %.2f ns from edge 0", first - 1, where), HUNT_RESET);
      if (edge_number - 1 == first + 2)
        expect_read($sformatf("DWELL written at edge %0d of a release %.2f ns from edge 0", first, where), 32'h0012_3456);
      if (edge_number == first - 1) csr_drive(1'b1, 1'b1, LREG_HUNT, 32'h0000_0A37);
      else if (edge_number == first) csr_drive(1'b1, 1'b1, LREG_DWELL, 32'h0012_3456);
      else if (edge_number == first + 1) csr_drive(1'b1, 1'b0, LREG_HUNT, '0);
      else if (edge_number == first + 2) csr_drive(1'b1, 1'b0, LREG_DWELL, '0);
      else csr_drive(1'b0, 1'b0, '0, '0);
      @(posedge cclk);
    end
    #(1);
    csr_drive(1'b0, 1'b0, '0, '0);
    bus_check = 1;
  endtask

  // rate_gray reads 0 until the domain acts, then counts rclk edges one edge late
  task automatic rclk_release(input real where, input int first);
    logic [15:0] expected;
    real period;
    period = word_period(int'(sd_rate));
    @(negedge rclk);
    #(0.3 * period);
    rclk_rst_n = 1'b0;
    #(0.01);
    if (rate_gray !== 16'd0) fail($sformatf("rate_gray %04h at the assertion of rclk_rst_n", rate_gray));
    if (sd_rate !== 2'(STM1)) fail($sformatf("sd_rate %0d at the assertion of rclk_rst_n", sd_rate));
    repeat (3) @(posedge rclk);
    period = word_period(int'(sd_rate));
    schedule_release(1'b0, (where == 0.0) ? 0.45 * period : where, period);
    for (int edge_number = 1; edge_number <= first + 2; edge_number++) begin
      @(posedge rclk);
      #(1);
      expected = (edge_number <= first) ? 16'd0 : 16'(edge_number - first) ^ 16'((edge_number - first) >> 1);
      if (rate_gray !== expected)
        fail($sformatf("rate_gray %04h after edge %0d of a release %.2f ns from edge 0, expected %04h", rate_gray,
                       edge_number, where, expected));
    end
  endtask

  // releases 0.1 ns before and after an edge, and near the middle of a cycle (given as 0)
  task automatic releases(input int first);
    real places[3];
    places = '{-0.1, 0.1, 0.45 * cclk_period};
    for (int index = 0; index < 3; index++) cclk_reads(places[index], first);
    for (int index = 0; index < 3; index++) cclk_writes(places[index], first);
    places = '{-0.1, 0.1, 0.0};
    for (int index = 0; index < 3; index++) rclk_release(places[index], first);
    wait_copy();
  endtask

  // every lane register keeps its own value; status registers and unused bits ignore writes
  task automatic expect_bank();
    logic [31:0] written[6];
    logic [31:0] values[8];
    written = '{32'h0000_0008, 32'h0000_0BA5, 32'h00C3_5A96, 32'h0011_0907, 32'h0082_4C7B, 32'h0000_0041};
    csr_write_reg(LREG_HUNT, 32'hFFFF_FFFF);
    csr_read_reg(LREG_HUNT, values[0]);
    if (values[0] != 32'h0000_0FFF) fail($sformatf("HUNT reads %08h after all ones were written", values[0]));
    for (int address = 0; address < 6; address++) csr_write_reg(6'(address), written[address] | 32'hC000_0000);
    csr_write_reg(LREG_STATUS, 32'hFFFF_FFFF);
    csr_write_reg(LREG_FILL, 32'hFFFF_FFFF);
    csr_burst(8, '{0, 0, 0, 0, 0, 0, 0, 0}, '{6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h07, 6'h0D},
              '{0, 0, 0, 0, 0, 0, 0, 0}, values);
    for (int address = 0; address < 6; address++)
      if (values[address] != written[address])
        fail($sformatf("register %0d reads %08h, written %08h", address, values[address], written[address]));
    if (values[6] != 0 || values[7] != 0) fail($sformatf("unused addresses 7 and 13 read %08h and %08h", values[6], values[7]));
  endtask

  task automatic expect_defaults();
    logic [31:0] values[8];
    logic [31:0] expected[6];
    expected = '{32'h0000_0003, HUNT_RESET, 32'h000F_FFFF, 32'h0020_0208, 32'h0201_0200, 32'h0000_0002};
    csr_burst(6, '{0, 0, 0, 0, 0, 0, 0, 0}, '{6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0},
              values);
    for (int address = 0; address < 6; address++)
      if (values[address] != expected[address])
        fail($sformatf("register %0d reads %08h after reset, expected %08h", address, values[address], expected[address]));
  endtask

  // each reset alone in mid-traffic on an OTU1 lane, with an access in the first cycle after it
  task automatic traffic_resets(input int first);
    logic [31:0] value;
    longint old_runs;
    real phases[2];
    phases = '{0.37, 0.81};
    expect_bank();
    program_lane(OTU1, 128, 1000000, 0);
    policy = FREE;
    start_client(0, 13);
    wait_service(150000);
    check_fill_center();

    for (int round = 0; round < 2; round++) begin
      // rclk reset: the bank stays writable and the lane returns with its own settings
      clear_events();
      old_runs = u_client.runs;
      u_client.allow_restart();
      @(posedge rclk);
      #(phases[round] * word_period(OTU1));
      rclk_rst_n = 1'b0;
      #(0.01);
      if (sd_rate !== 2'(STM1)) fail($sformatf("sd_rate %0d at the assertion of rclk_rst_n", sd_rate));
      cycles(3);
      csr_write_reg(LREG_HUNT, {20'd0, 4'd6, 4'd3, 4'd1});
      csr_read_reg(LREG_HUNT, value);
      if (value != 32'h631) fail($sformatf("HUNT reads %08h while in rclk reset", value));
      csr_write_reg(LREG_CTRL, {28'd0, 2'(STM16), 1'b0, 1'b1});
      cycles(20 + 17 * round);
      #(phases[1 - round] * cclk_period);
      rclk_rst_n = 1'b1;

      // the start rate written in the first cycle after the release must come through the copy
      @(posedge cclk);
      #(1);
      csr_drive(1'b1, 1'b1, LREG_CTRL, {28'd0, 2'(OTU1), 1'b0, 1'b1});
      @(posedge cclk);
      #(1);
      csr_drive(1'b1, 1'b0, LREG_STATUS, '0);
      @(posedge cclk);
      #(1);
      if (csr_rvalid !== 1'b1 || csr_rdata[5] || csr_rdata[6])
        fail($sformatf("STATUS %08h right after an rclk reset", csr_rdata));
      csr_drive(1'b1, 1'b0, LREG_CTRL, '0);
      @(posedge cclk);
      #(1);
      csr_drive(1'b0, 1'b0, '0, '0);
      expect_read("CTRL written in the first cycle after an rclk reset", {28'd0, 2'(OTU1), 1'b0, 1'b1});
      wait_copy();
      repeat (4) @(posedge rclk);
      if (sd_rate !== 2'(OTU1))
        fail($sformatf("sd_rate %0d once the copy is done, after start_rate OTU1 was written in the first cycle after an rclk reset",
                       sd_rate));
      wait_service(150000);
      wait_rerun(old_runs, 20000);
      expect_status(OTU1);
      csr_read_reg(LREG_HUNT, value);
      if (value != 32'h631) fail($sformatf("HUNT reads %08h after an rclk reset", value));
      settle_events();
      expect_event(EVT_LOF, 0);
      if (events[EVT_DISCARD] < center_setting - 12 || events[EVT_DISCARD] > center_setting + 12)
        fail($sformatf("%0d words discarded at an rclk reset with CENTER %0d", events[EVT_DISCARD], center_setting));
      check_fill_center();

      // cclk reset: the framer stays locked and the lane returns through the restart with the defaults
      old_runs = u_client.runs;
      u_client.allow_restart();
      assert_cclk();
      #(phases[round] * cclk_period);
      expect_core_quiet("in cclk reset");
      cycles(30 + 11 * round);
      #(phases[1 - round] * cclk_period);
      cclk_rst_n = 1'b1;
      repeat (first - 1) @(posedge cclk);
      #(1);
      csr_drive(1'b1, 1'b0, LREG_BUFFER, '0);
      @(posedge cclk);
      #(1);
      csr_drive(1'b0, 1'b0, '0, '0);
      expect_read("BUFFER read in the first cycle after a cclk reset", 32'h0201_0200);
      bus_check = 1;
      center_setting = 512;
      expect_defaults();
      wait_rerun(old_runs, 40000);
      expect_status(OTU1);
      settle_events();
      for (int id = 0; id < 64; id++) expect_event(id, 0);
      check_fill_center();

      // own settings again, without a rising enable, and a restart to take the new CENTER
      old_runs = u_client.runs;
      u_client.allow_restart();
      csr_write_reg(LREG_HUNT, {20'd0, 4'd2, 4'd2, 4'd1});
      csr_write_reg(LREG_DWELL, 32'd1000000);
      csr_write_reg(LREG_CONFIRM, {8'd0, 8'd6, 8'd2, 8'd1});
      csr_write_reg(LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'd128});
      csr_write_reg(LREG_CTRL, {27'd0, 1'b1, 2'(OTU1), 1'b0, 1'b1});
      center_setting = 128;
      csr_read_reg(LREG_CTRL, value);
      if (value != {28'd0, 2'(OTU1), 1'b0, 1'b1}) fail($sformatf("CTRL reads %08h after a restart was written", value));
      wait_rerun(old_runs, 20000);
      check_fill_center();
      expect_status(OTU1);
    end
  endtask

  // reads of STATUS in every core cycle until copy_done is set; the edge that takes the first such read
  task automatic poll_copy(input string what, output real taken);
    int reads;
    @(posedge cclk);
    #(1);
    csr_drive(1'b1, 1'b0, LREG_STATUS, '0);
    reads = 0;
    forever begin
      @(posedge cclk);
      taken = $realtime;
      #(1);
      if (csr_rvalid !== 1'b1) fail($sformatf("%s: no csr_rvalid for a read of STATUS", what));
      if (csr_rdata[6]) break;
      reads++;
      if (reads > 4000) fail($sformatf("%s: STATUS %08h, the register copy is not complete", what, csr_rdata));
    end
    csr_drive(1'b0, 1'b0, '0, '0);
    if (reads == 0) fail($sformatf("%s: copy_done reads 1 at once", what));
  endtask

  // a write with STATUS read in every cycle after it: the edge that takes the write, and the edge that
  // takes the first read with copy_done set
  task automatic write_copy(input logic [5:0] address, input logic [31:0] data, input string what, output real written,
                            output real taken);
    @(posedge cclk);
    #(1);
    csr_drive(1'b1, 1'b1, address, data);
    @(posedge cclk);
    written = $realtime;
    poll_copy(what, taken);
  endtask

  // core cycles from a release to the edge that takes the first read with copy_done set
  function automatic int edges_after(input real release_time, input real taken);
    return int'($ceil((taken - release_time) / cclk_period));
  endfunction

  // copy_done after power-on and after each reset alone, with rclk at the OTU1 word period throughout
  task automatic copy_latency();
    real released;
    real taken;
    real places[3];
    places = '{0.1, 0.45, 0.8};
    u_client.clock_period = word_period(OTU1);
    power_on();
    poll_copy("power-on", taken);
    $display("copy_done: %0d core cycles after power-on", edges_after(core_released, taken));

    for (int index = 0; index < 3; index++) begin
      assert_cclk();
      cycles(30);
      #(places[index] * cclk_period);
      cclk_rst_n = 1'b1;
      released = $realtime;
      repeat (3) @(posedge cclk);
      bus_check = 1;
      poll_copy("cclk reset", taken);
      $display("copy_done: %0d core cycles after cclk_rst_n", edges_after(released, taken));
    end

    for (int index = 0; index < 3; index++) begin
      @(posedge rclk);
      #(0.3 * word_period(OTU1));
      rclk_rst_n = 1'b0;
      cycles(20);
      #(places[index] * cclk_period);
      rclk_rst_n = 1'b1;
      released = $realtime;
      poll_copy("rclk reset", taken);
      $display("copy_done: %0d core cycles after rclk_rst_n", edges_after(released, taken));
    end
  endtask

  // STM-1 framing patterns, in line bits counted from the client's first word. The lane takes word
  // n - 1 at the rising edge of rclk where the client has sent n words, and the hunt decides on a
  // window one edge after it takes the window's newer word.
  longint pattern_losses[$];

  always @(posedge rclk) begin
    if (pattern_losses.size() > 0 && u_client.history_count == pattern_losses[0]) begin
      void'(pattern_losses.pop_front());
      u_client.lose_frame(lost_words(STM1));
    end
  end

  task automatic wait_words(input longint count);
    do @(posedge rclk); while (u_client.history_count < count);
    if (u_client.history_count != count) fail($sformatf("word %0d already sent, %0d were due", u_client.history_count, count));
  endtask

  // the pattern one byte after the next frame start at least lead words ahead; call at a rising edge
  function automatic longint next_pattern(input int lead);
    longint first;
    first = 32 * u_client.history_count
            + 8 * longint'(modulo(u_client.client.length - u_client.head_offset, u_client.client.length)) + 8;
    while (first < 32 * (u_client.history_count + lead)) first += 8 * u_client.client.length;
    return first;
  endfunction

  // client words sent at the rising edge that makes the check of a pattern
  function automatic longint check_words(input longint first);
    return (first + longint'(u_client.bit_offset)) / 32 + 3;
  endfunction

  function automatic longint frame_bits();
    return 8 * longint'(u_client.client.length);
  endfunction

  task automatic miss_pattern(input longint first);
    pattern_losses.push_back(first / 32);
  endtask

  task automatic read_status(output logic [31:0] status);
    csr_read_reg(LREG_STATUS, status);
  endtask

  task automatic wait_hunt_state(input int step, input int limit, input bit locked, input string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      cycles(step);
      waited += step;
      read_status(status);
      if (waited > limit) fail($sformatf("%s: STATUS %08h, %s", what, status, locked ? "no lock" : "lock not left"));
    end while ((status[1:0] == 2'd2) != locked);
  endtask

  // The third check after lock is also the reject_frames-th without confirmation. With a miss at the
  // second and third it reaches miss_frames too and counts LOF alone; with one miss it is a reject.
  task automatic reject_at_limit(input bit limit_reached);
    logic [31:0] status;
    longint first;
    longint lof;
    longint reject;
    string what;
    what = limit_reached ? "misses at the 2nd and 3rd checks" : "a miss at the 3rd check";
    lof = events[EVT_LOF];
    reject = events[EVT_REJECT];
    wait_hunt_state(20, 8 * frame_cycles(STM1), 1'b0, what);
    wait_hunt_state(20, 8 * frame_cycles(STM1), 1'b1, what);
    @(posedge rclk);
    first = next_pattern(0);
    if (first / 32 - u_client.history_count < 400) fail($sformatf("%s: lock seen too late to find the 1st check", what));
    first += frame_bits();
    if (limit_reached) miss_pattern(first);
    miss_pattern(first + frame_bits());
    wait_words(check_words(first) + 40);
    read_status(status);
    if (status[1:0] != 2'd2) fail($sformatf("%s: STATUS %08h after the 2nd check", what, status));
    wait_words(check_words(first + frame_bits()) + 40);
    read_status(status);
    if (status[1:0] == 2'd2) fail($sformatf("%s: STATUS %08h, still locked after the 3rd check, reject_frames 3", what, status));

    // held in hunt while the counts arrive, so that no further reject follows
    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b0});
    settle_events();
    if (events[EVT_LOF] - lof != (limit_reached ? 1 : 0) || events[EVT_REJECT] - reject != (limit_reached ? 0 : 1))
      fail($sformatf("%s at reject_frames 3 and miss_frames 2: LOF %0d, REJECT %0d", what, events[EVT_LOF] - lof,
                     events[EVT_REJECT] - reject));
    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b1});
  endtask

  // A lower miss_frames committed in each rclk cycle around a missed check. A check made after
  // copy_done reads 1 must compare with the new limit, and one made before the write with the old.
  task automatic commit_around_check(input int edges_ahead, input longint points, output real written, output real taken,
                                     output real check_time, output bit lost);
    logic [31:0] status;
    longint first;
    longint check;
    real word_time;
    word_time = word_period(STM1);
    wait_hunt_state(200, 4 * frame_cycles(STM1), 1'b1, "miss_frames 3");
    expect_losses(points);
    @(posedge rclk);
    first = next_pattern(edges_ahead + 8);
    check = check_words(first);
    miss_pattern(first);
    wait_words(check - edges_ahead);
    check_time = $realtime + edges_ahead * word_time;
    write_copy(LREG_HUNT, 32'h511, "miss_frames 1 written in lock", written, taken);

    // one miss against miss_frames 3 keeps lock, against 1 ends it
    #(((check_time > taken) ? check_time : taken) + 20.0 * word_time - $realtime);
    read_status(status);
    lost = status[1:0] != 2'd2;
    if (check_time > taken && !lost)
      fail($sformatf("the missed check %.1f ns after copy_done read 1 kept lock with miss_frames 1 committed: it used the old miss limit",
                     check_time - taken));
    if (check_time < written && lost)
      fail($sformatf("lock lost at a single missed check %.1f ns before miss_frames 1 was written", written - check_time));

    // the next check comes long after copy_done, and its second miss ends lock at 1 but not at 3
    if (!lost) begin
      @(posedge rclk);
      first = next_pattern(0);
      miss_pattern(first);
      wait_words(check_words(first) - 4);
      read_status(status);
      if (status[1:0] != 2'd2) fail($sformatf("STATUS %08h, lock lost before the next missed check once miss_frames 1 is in use", status));
      wait_words(check_words(first) + 20);
      read_status(status);
      if (status[1:0] == 2'd2)
        fail($sformatf("STATUS %08h, the second missed check after copy_done read 1 kept lock with miss_frames 1 committed", status));
    end
    csr_write_reg(LREG_HUNT, 32'h531);
  endtask

  // an event takes up to 271 rclk cycles to reach the port at STM-1
  task automatic expect_losses(input longint points);
    if (events[EVT_LOF] != points || events[EVT_REJECT] != 0)
      fail($sformatf("LOF %0d and REJECT %0d after %0d losses of frame", events[EVT_LOF], events[EVT_REJECT], points));
  endtask

  task automatic commit_sweep();
    real word_time;
    real written;
    real taken;
    real check_time;
    real latency;
    bit lost;
    logic [3:0] seen;
    string outcome[2];
    int steps[$];
    int last_cycle;
    word_time = word_period(STM1);

    // the copy's latency from an rclk edge sets the write times of the sweep
    wait_hunt_state(200, 4 * frame_cycles(STM1), 1'b1, "miss_frames 3");
    @(posedge rclk);
    latency = $realtime;
    write_copy(LREG_HUNT, 32'h531, "HUNT written in lock", written, taken);
    latency = taken - latency;
    last_cycle = int'($ceil(latency / word_time));
    for (int step = last_cycle - 2; step <= last_cycle + 2; step++) steps.push_back(step);
    steps.push_back(0);

    seen = '0;
    outcome = '{"kept until the next", "lost at that check"};
    foreach (steps[index]) begin
      commit_around_check(steps[index], index, written, taken, check_time, lost);
      $display("missed check %.1f ns after miss_frames 1 was written and %.1f ns after copy_done read 1: lock %s",
               check_time - written, check_time - taken, outcome[lost]);
      if (check_time < written) seen[0] = 1;
      else if (check_time < taken) seen[1] = 1;
      else if (check_time < taken + word_time) seen[2] = 1;
      else seen[3] = 1;
    end
    cycles(300 * 24);
    expect_losses(steps.size());
    if (seen != 4'hF)
      fail($sformatf("the commit sweep left cases out: check before the write %0d, before copy_done %0d, in the rclk cycle after it %0d, later %0d",
                     seen[0], seen[1], seen[2], seen[3]));
  endtask

  // copy_done latency, then a lane that never confirms, at the OTU1 word period with the reject at
  // the third check and at STM-1 clocks for the miss limit's commit
  task automatic test_copy_miss();
    copy_latency();

    u_client.line_period = word_period(OTU1);
    policy = FREE;
    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b0});
    csr_write_reg(LREG_HUNT, 32'h521);
    csr_write_reg(LREG_DWELL, 32'h00FF_FFFF);
    csr_write_reg(LREG_CONFIRM, {8'd0, 8'd3, 8'd2, 8'd255});
    start_client(13, 5);
    clear_events();
    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b1});
    reject_at_limit(1'b1);
    reject_at_limit(1'b0);

    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b0});
    u_client.clock_period = 0.0;
    u_client.line_period = 0.0;
    csr_write_reg(LREG_HUNT, 32'h531);
    csr_write_reg(LREG_CONFIRM, {8'd0, 8'd0, 8'd2, 8'd255});
    cycles(300);
    start_client(13, 5);
    clear_events();
    csr_write_reg(LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b1});
    commit_sweep();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $readmemh("tests/cases/clients.hex", clients);
    $readmemh("tests/cases/false_lock.hex", false_rows);
    case (test_name)
      "workload": test_workload();
      "stm16_types": test_stm16_types();
      "stm4_types": test_stm4_types();
      "otu": test_otu();
      "stm1_j1": test_stm1_j1();
      "pointer": test_pointer();
      "false_lock": test_false_lock();
      "resets": begin
        power_on();
        releases(3);
        traffic_resets(3);
      end
      "miss_limit": test_miss_limit(1'b0);
      "miss_leave": test_miss_limit(1'b1);
      "copy_miss": test_copy_miss();
      "scan_resets": begin
        scan_mode = 1'b1;
        power_on();
        releases(1);
        traffic_resets(1);
      end
      default: fail({"unknown test ", test_name});
    endcase
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
