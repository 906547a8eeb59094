`timescale 1ns/1ps

module cid_tb;
  import cid_pkg::*;
  import cid_tb_pkg::*;

  // ports of the design
  logic        cclk = 1'b0;
  logic        cclk_rst_n = 1'b1;
  logic [3:0]  rclk_rst_n = 4'b1111;
  logic        rclk0;
  logic        rclk1;
  logic        rclk2;
  logic        rclk3;
  logic [31:0] sd0_data;
  logic [31:0] sd1_data;
  logic [31:0] sd2_data;
  logic [31:0] sd3_data;
  logic [1:0]  sd0_rate;
  logic [1:0]  sd1_rate;
  logic [1:0]  sd2_rate;
  logic [1:0]  sd3_rate;
  logic [31:0] map0_data;
  logic [31:0] map1_data;
  logic [31:0] map2_data;
  logic [31:0] map3_data;
  logic        map0_valid;
  logic        map1_valid;
  logic        map2_valid;
  logic        map3_valid;
  logic        map0_sof;
  logic        map1_sof;
  logic        map2_sof;
  logic        map3_sof;
  logic [1:0]  map0_type;
  logic [1:0]  map1_type;
  logic [1:0]  map2_type;
  logic [1:0]  map3_type;
  logic        map_fp;
  logic [31:0] cfg_in_data;
  logic        cfg_in_valid;
  logic        cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic        cfg_out_valid;
  logic        cfg_out_ready;
  logic [35:0] scan_out;
  logic        scan_en = 1'b0;

  cid_top dut (
    .rclk0(rclk0),
    .rclk0_rst_n(rclk_rst_n[0]),
    .sd0_data(sd0_data),
    .sd0_rate(sd0_rate),
    .rclk1(rclk1),
    .rclk1_rst_n(rclk_rst_n[1]),
    .sd1_data(sd1_data),
    .sd1_rate(sd1_rate),
    .rclk2(rclk2),
    .rclk2_rst_n(rclk_rst_n[2]),
    .sd2_data(sd2_data),
    .sd2_rate(sd2_rate),
    .rclk3(rclk3),
    .rclk3_rst_n(rclk_rst_n[3]),
    .sd3_data(sd3_data),
    .sd3_rate(sd3_rate),
    .cclk(cclk),
    .cclk_rst_n(cclk_rst_n),
    .map0_data(map0_data),
    .map0_valid(map0_valid),
    .map0_sof(map0_sof),
    .map0_type(map0_type),
    .map1_data(map1_data),
    .map1_valid(map1_valid),
    .map1_sof(map1_sof),
    .map1_type(map1_type),
    .map2_data(map2_data),
    .map2_valid(map2_valid),
    .map2_sof(map2_sof),
    .map2_type(map2_type),
    .map3_data(map3_data),
    .map3_valid(map3_valid),
    .map3_sof(map3_sof),
    .map3_type(map3_type),
    .map_fp(map_fp),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .scan_mode(1'b0),
    .scan_en(scan_en),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // SerDes and client of each lane, with the mapper-side checks
  cid_tb_client u_client0 (.cclk(cclk), .rclk(rclk0), .sd_data(sd0_data), .sd_rate(sd0_rate),
                           .map_data(map0_data), .map_valid(map0_valid), .map_sof(map0_sof), .map_type(map0_type));
  cid_tb_client u_client1 (.cclk(cclk), .rclk(rclk1), .sd_data(sd1_data), .sd_rate(sd1_rate),
                           .map_data(map1_data), .map_valid(map1_valid), .map_sof(map1_sof), .map_type(map1_type));
  cid_tb_client u_client2 (.cclk(cclk), .rclk(rclk2), .sd_data(sd2_data), .sd_rate(sd2_rate),
                           .map_data(map2_data), .map_valid(map2_valid), .map_sof(map2_sof), .map_type(map2_type));
  cid_tb_client u_client3 (.cclk(cclk), .rclk(rclk3), .sd_data(sd3_data), .sd_rate(sd3_rate),
                           .map_data(map3_data), .map_valid(map3_valid), .map_sof(map3_sof), .map_type(map3_type));

  cid_tb_host u_host (.cclk(cclk), .cclk_rst_n(cclk_rst_n), .cfg_in_data(cfg_in_data), .cfg_in_valid(cfg_in_valid),
                      .cfg_in_ready(cfg_in_ready), .cfg_out_data(cfg_out_data), .cfg_out_valid(cfg_out_valid),
                      .cfg_out_ready(cfg_out_ready));

  string test_name;
  real cclk_period;
  longint cycle = 0;
  int clients[0:255];
  logic [31:0] expect_rows[0:63];
  logic [31:0] rate_rows[0:15];
  logic [31:0] false_rows[0:3];
  int lane_center[4];
  int seed;

  localparam int LAUNCH_LEAD = 48;

  // aligned members, as the test expects them
  logic [3:0] aligned_expect = 4'b0000;
  bit fp_check = 0;
  bit reset_check = 1;

  // core clock
  initial begin
    real half;
    real next_edge;
    if (!$value$plusargs("period_ns=%f", cclk_period)) cclk_period = 8.573;
    core_period = cclk_period;
    half = cclk_period / 2.0;
    next_edge = 1.7;
    forever begin
      #(next_edge - $realtime);
      cclk = ~cclk;
      next_edge += half;
    end
  end

  always @(posedge cclk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %.1f ns, core cycle %0d: %s", test_name, $realtime, cycle, message);
    $finish;
  endfunction

  // watchdog
  initial begin
    #(8_000_000);
    fail("watchdog: the run did not finish in 8 ms of simulated time");
  end

  // mapper valid and frame pulse stay low while the core domain is in reset
  always @(negedge cclk) begin
    if (reset_check && !cclk_rst_n) begin
      if (map0_valid || map1_valid || map2_valid || map3_valid || map_fp)
        fail("a mapper output is valid while cclk_rst_n is low");
      if (cfg_in_ready || cfg_out_valid) fail("the configuration port is active while cclk_rst_n is low");
    end
  end

  // words delivered on each mapper port since its last frame start, -1 before the first
  int map_phase[4] = '{-1, -1, -1, -1};

  // group members present their frame starts in the map_fp cycle, in lock-step and at one frame phase
  always @(negedge cclk) begin
    logic [3:0] valid;
    logic [3:0] sof;
    int first;
    valid = {map3_valid, map2_valid, map1_valid, map0_valid};
    sof = {map3_sof, map2_sof, map1_sof, map0_sof};
    for (int lane = 0; lane < 4; lane++)
      if (valid[lane]) map_phase[lane] = sof[lane] ? 0 : (map_phase[lane] < 0) ? -1 : map_phase[lane] + 1;
    if (fp_check && aligned_expect != 0 && (valid & aligned_expect) == aligned_expect) begin
      first = -1;
      for (int lane = 0; lane < 4; lane++) begin
        if (!aligned_expect[lane] || map_phase[lane] < 0) continue;
        if (first < 0) first = lane;
        else if (map_phase[lane] != map_phase[first])
          fail($sformatf("member lanes %0d and %0d deliver words %0d and %0d of their frames", first, lane,
                         map_phase[first], map_phase[lane]));
      end
    end
    if (fp_check && aligned_expect != 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (aligned_expect[lane]) begin
          if (map_fp && !(valid[lane] && sof[lane])) fail($sformatf("map_fp without a frame start on member lane %0d", lane));
          if (valid[lane] && sof[lane] && !map_fp) fail($sformatf("member lane %0d delivers a frame start outside map_fp", lane));
          if ((valid & aligned_expect) != 0 && (valid & aligned_expect) != aligned_expect)
            fail($sformatf("members do not deliver in lock-step: valid %b, members %b", valid, aligned_expect));
        end
      end
    end
  end

  function automatic line_client client_of(input int lane);
    case (lane)
      0: return u_client0.client;
      1: return u_client1.client;
      2: return u_client2.client;
      default: return u_client3.client;
    endcase
  endfunction

  function automatic longint delivered(input int lane);
    case (lane)
      0: return u_client0.delivered;
      1: return u_client1.delivered;
      2: return u_client2.delivered;
      default: return u_client3.delivered;
    endcase
  endfunction

  function automatic longint runs(input int lane);
    case (lane)
      0: return u_client0.runs;
      1: return u_client1.runs;
      2: return u_client2.runs;
      default: return u_client3.runs;
    endcase
  endfunction

  task automatic start_client(input int lane, input int number, input int offset, input int skew, input real ppm);
    int row[8];
    for (int index = 0; index < 8; index++) row[index] = clients[8 * number + index];
    case (lane)
      0: u_client0.start(lane, row, offset, skew, ppm);
      1: u_client1.start(lane, row, offset, skew, ppm);
      2: u_client2.start(lane, row, offset, skew, ppm);
      default: u_client3.start(lane, row, offset, skew, ppm);
    endcase
  endtask

  task automatic allow_restart(input int lane);
    case (lane)
      0: u_client0.allow_restart();
      1: u_client1.allow_restart();
      2: u_client2.allow_restart();
      default: u_client3.allow_restart();
    endcase
  endtask

  task automatic forbid_restart(input int lane);
    case (lane)
      0: u_client0.forbid_restart();
      1: u_client1.forbid_restart();
      2: u_client2.forbid_restart();
      default: u_client3.forbid_restart();
    endcase
  endtask

  task automatic frame_start(input int lane);
    case (lane)
      0: u_client0.frame_start();
      1: u_client1.frame_start();
      2: u_client2.frame_start();
      default: u_client3.frame_start();
    endcase
  endtask

  task automatic lose_frame(input int lane, input int words);
    case (lane)
      0: u_client0.lose_frame(words);
      1: u_client1.lose_frame(words);
      2: u_client2.lose_frame(words);
      default: u_client3.lose_frame(words);
    endcase
  endtask

  task automatic flip_bits(input int lane, input int words);
    case (lane)
      0: u_client0.flip_bits(words);
      1: u_client1.flip_bits(words);
      2: u_client2.flip_bits(words);
      default: u_client3.flip_bits(words);
    endcase
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge cclk);
  endtask

  // register access through configuration packets
  task automatic lane_write(input int lane, input logic [5:0] address, input logic [31:0] data);
    u_host.write(lane, {2'b00, address}, data);
  endtask

  task automatic lane_read(input int lane, input logic [5:0] address, output logic [31:0] data);
    u_host.read(lane, {2'b00, address}, data);
  endtask

  task automatic top_write(input logic [7:0] address, input logic [31:0] data);
    u_host.write(4, address, data);
  endtask

  task automatic top_read(input logic [7:0] address, output logic [31:0] data);
    u_host.read(4, address, data);
  endtask

  task automatic counter_read(input int lane, input logic [5:0] event_id, output logic [63:0] value);
    u_host.counter(OP_COUNT_READ, {2'(lane), event_id}, 64'd0, value);
  endtask

  task automatic counter_clear(input int lane, input logic [5:0] event_id, output logic [63:0] value);
    u_host.counter(OP_COUNT_CLEAR, {2'(lane), event_id}, 64'd0, value);
  endtask

  task automatic counter_write(input int lane, input logic [5:0] event_id, input logic [63:0] value);
    logic [63:0] unused;
    u_host.counter(OP_COUNT_WRITE, {2'(lane), event_id}, value, unused);
  endtask

  task automatic expect_counter(input int lane, input logic [5:0] event_id, input longint value);
    logic [63:0] count;
    counter_read(lane, event_id, count);
    if (count != 64'(value)) fail($sformatf("lane %0d counter %0d is %0d, expected %0d", lane, event_id, count, value));
  endtask

  task automatic clear_counters(input int lane);
    logic [63:0] unused;
    for (int id = 0; id < 11; id++) counter_clear(lane, 6'(id), unused);
    for (int k = 0; k < PI_COUNT; k++)
      for (int index = 0; index < EVT_PER_PI; index++) counter_clear(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + index), unused);
  endtask

  // a lane whose part of a run is over hunts at STM-1, where its recovered clock is slowest
  task automatic park(input int lane);
    aligned_expect[lane] = 1'b0;
    allow_restart(lane);
    lane_write(lane, LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b0});
  endtask

  // fast hunt settings; dwell in rclk cycles of the rate being tried
  task automatic program_lane(input int lane, input int rate, input int center, input int dwell, input bit auto_step);
    lane_write(lane, LREG_CTRL, {28'd0, 2'(rate), auto_step, 1'b0});
    lane_write(lane, LREG_HUNT, {20'd0, 4'd2, 4'd2, 4'd1});
    lane_write(lane, LREG_DWELL, 32'(dwell));
    lane_write(lane, LREG_CONFIRM, {8'd0, 8'd6, 8'd2, 8'd1});
    lane_write(lane, LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'(center)});
    lane_write(lane, LREG_CTRL, {27'd0, 1'b0, 2'(rate), auto_step, 1'b1});
    lane_center[lane] = center;
  endtask

  task automatic lane_status(input int lane, output logic [31:0] status);
    lane_read(lane, LREG_STATUS, status);
  endtask

  task automatic wait_service(input int lane, input int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      lane_status(lane, status);
      if (status[5] && status[4]) begin
        $display("lane %0d in service at core cycle %0d", lane, cycle);
        break;
      end
      if (u_host.verbose) begin
        logic [31:0] control;
        lane_read(lane, LREG_CTRL, control);
        $display("lane %0d STATUS %08h CTRL %08h sd_rate %0d %0d %0d %0d", lane, status, control, sd0_rate, sd1_rate, sd2_rate, sd3_rate);
      end
      cycles(500);
      waited += 500;
      if (waited > limit) begin
        logic [63:0] lof;
        logic [63:0] reject;
        logic [31:0] framer;
        counter_read(lane, EVT_LOF, lof);
        counter_read(lane, EVT_REJECT, reject);
        lane_read(lane, LREG_FRAMER, framer);
        fail($sformatf("lane %0d not in service after %0d core cycles, STATUS %08h, LOF %0d, REJECT %0d, offset %0d",
                       lane, limit, status, lof, reject, framer[4:0]));
      end
    end
  endtask

  task automatic wait_aligned(input logic [3:0] members, input int limit);
    logic [31:0] align;
    int waited;
    waited = 0;
    forever begin
      top_read(TREG_ALIGN, align);
      if ((align[3:0] & members) == members) break;
      cycles(250);
      waited += 250;
      if (waited > limit) begin
        logic [31:0] alarm;
        top_read(TREG_ALARM, alarm);
        for (int lane = 0; lane < 4; lane++) begin
          logic [31:0] status;
          logic [31:0] fill;
          lane_status(lane, status);
          lane_read(lane, LREG_FILL, fill);
          $display("lane %0d STATUS %08h FILL %0d", lane, status, fill);
        end
        fail($sformatf("lanes %b not aligned after %0d core cycles, ALIGN %08h ALARM %08h", members, limit, align, alarm));
      end
    end
  endtask

  task automatic wait_delivery(input int lane, input longint words, input int limit);
    longint target;
    int waited;
    target = delivered(lane) + words;
    waited = 0;
    while (delivered(lane) < target) begin
      cycles(100);
      waited += 100;
      if (waited > limit) fail($sformatf("lane %0d delivered %0d of %0d words in %0d core cycles", lane,
                                         delivered(lane) - target + words, words, limit));
    end
  endtask

  task automatic check_fill_center(input int lane);
    logic [31:0] fill;
    wait_delivery(lane, 1, 40000);
    cycles(200);
    lane_read(lane, LREG_FILL, fill);
    if (int'(fill[10:0]) < lane_center[lane] - 8 || int'(fill[10:0]) > lane_center[lane] + 8)
      fail($sformatf("free lane %0d holds %0d words, CENTER is %0d", lane, fill[10:0], lane_center[lane]));
  endtask

  task automatic check_expectations();
    int lane;
    int id;
    int count;
    for (int row = 0; row < 64; row++) begin
      if (expect_rows[row] === 32'hFFFF_FFFF || $isunknown(expect_rows[row])) break;
      lane = int'(expect_rows[row][31:28]);
      id = int'(expect_rows[row][27:20]);
      count = int'(expect_rows[row][19:0]);
      expect_counter(lane, 6'(id), count);
    end
  endtask

  task automatic load_expectations(input string name);
    for (int row = 0; row < 64; row++) expect_rows[row] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/expect_", name, ".hex"}, expect_rows);
  endtask

  // Resets start high so that their falling edge reaches the flops behind clock gates, and fall before
  // the first clock edge (cclk at 1.7 ns), since the design's assertions would otherwise sample a random
  // start. Every clock gate is held open meanwhile, because a flop behind a closed gate is cleared only
  // by a reset edge, which a synchronizer that starts at 0 never gives.
  task automatic power_on();
    #(1);
    cclk_rst_n = 1'b0;
    rclk_rst_n = 4'b0000;
    scan_en = 1'b1;
    #(1990);
    scan_en = 1'b0;
    #(10);
    rclk_rst_n = 4'b1111;
    #(3.1);
    cclk_rst_n = 1'b1;
    cycles(3);
  endtask

  // the bank's first copy after power-on is complete on every lane
  task automatic wait_copy(input logic [3:0] lanes);
    logic [31:0] status;
    int waited;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane]) continue;
      waited = 0;
      forever begin
        lane_status(lane, status);
        if (status[6]) break;
        cycles(50);
        waited += 50;
        if (waited > 5000) fail($sformatf("lane %0d STATUS.copy_done not set after power-on", lane));
      end
    end
  endtask

  // a point inside the core clock cycle, as a fraction of it
  task automatic at_phase(input real fraction);
    @(posedge cclk);
    #(fraction * cclk_period);
  endtask

  // frames of a client type in core cycles
  function automatic int frame_cycles(input int rate);
    case (rate)
      STM1: return 29160;
      STM4: return 14580;
      STM16: return 14580;
      default: return 5712;
    endcase
  endfunction

  task automatic frames(input int rate, input int count);
    cycles(count * frame_cycles(rate));
  endtask

  // the generator builds a frame ahead of the line, so an injection shows a frame or two later
  task automatic frames_out(input int lane, input int count);
    line_client client;
    int target;
    client = client_of(lane);
    target = client.frame_count + count;
    while (client.frame_count < target) cycles(200);
  endtask

  task automatic frames_out_all(input logic [3:0] lanes, input int count);
    int target[4];
    bit waiting;
    for (int lane = 0; lane < 4; lane++) target[lane] = client_of(lane).frame_count + count;
    do begin
      waiting = 0;
      for (int lane = 0; lane < 4; lane++) if (lanes[lane] && client_of(lane).frame_count < target[lane]) waiting = 1;
      if (waiting) cycles(200);
    end while (waiting);
  endtask

  // The clients start once the lanes are programmed, and the first frame start of each lane follows
  // within a few words, so no hunt waits for a frame that passed before it began. One base for all
  // lanes keeps their skews, and the base is the one that brings the last lane in soonest.
  // The runs give lane 0 bit offsets of their own, which makes its framer match at different
  // compare offsets from run to run.
  task automatic start_all(input int c0, input int c1, input int c2, input int c3, input int skew[4],
                           input int offsets[4] = '{-1, -1, -1, -1});
    int numbers[4];
    int length[4];
    int base;
    int latest;
    int best;
    int arrival;
    numbers = '{c0, c1, c2, c3};
    for (int lane = 0; lane < 4; lane++) length[lane] = words_per_sof(clients[8 * numbers[lane]]);
    cycles(200);
    best = -1;
    base = 0;
    for (int pick = 0; pick < 4; pick++) begin
      latest = 0;
      for (int lane = 0; lane < 4; lane++) begin
        arrival = LAUNCH_LEAD + modulo(skew[pick] - skew[lane], length[lane]);
        if (real'(arrival) * word_period(clients[8 * numbers[lane]]) > real'(latest)) latest = int'(real'(arrival) * word_period(clients[8 * numbers[lane]]));
      end
      if (best < 0 || latest < best) begin
        best = latest;
        base = skew[pick] + LAUNCH_LEAD;
      end
    end
    for (int lane = 0; lane < 4; lane++)
      start_client(lane, numbers[lane], (offsets[lane] < 0) ? int'($urandom_range(0, 31)) : offsets[lane],
                   modulo(skew[lane] - base, length[lane]), 0.0);
  endtask

  task automatic expect_status(input int lane, input int rate);
    logic [31:0] status;
    lane_status(lane, status);
    if (status[3:2] != 2'(rate) || !status[4] || !status[5] || !status[6])
      fail($sformatf("lane %0d STATUS %08h, expected rate %0d, confirmed, in service and copy done", lane, status, rate));
  endtask

  task automatic expect_alarm_clear(input logic [15:0] mask);
    logic [31:0] alarm;
    top_read(TREG_ALARM, alarm);
    if ((alarm[15:0] & mask) != 0) fail($sformatf("ALARM %04h", alarm[15:0]));
  endtask

  task automatic expect_no_path_alarm(input int lane);
    for (int k = 0; k < PI_COUNT; k++) expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_ALARM), 0);
  endtask

  function automatic logic [2:0] pi_state_of(input logic [31:0] states, input int k);
    return states[3 * k +: 3];
  endfunction

  task automatic check_progress(input logic [3:0] lanes, input int window);
    longint start_count[4];
    for (int lane = 0; lane < 4; lane++) start_count[lane] = delivered(lane);
    cycles(window);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane] && delivered(lane) - start_count[lane] < longint'(window) / 2)
        fail($sformatf("lane %0d delivered %0d words in %0d core cycles", lane, delivered(lane) - start_count[lane], window));
  endtask

  task automatic wait_rerun(input int lane, input longint old_runs, input int limit);
    int waited;
    waited = 0;
    while (runs(lane) == old_runs) begin
      cycles(200);
      waited += 200;
      if (waited > limit) fail($sformatf("lane %0d did not re-enter service within %0d core cycles", lane, limit));
    end
  endtask

  // four OTU1 lanes in one group, measured between frame pulses
  task automatic test_workload();
    int skew[4];
    longint words;
    longint start_words;
    longint start_cycle;
    real gbps;
    skew = '{0, 37, 150, 611};
    power_on();
    wait_copy(4'hF);
    top_write(TREG_GROUP, 32'hF);
    for (int lane = 0; lane < 4; lane++) program_lane(lane, OTU1, 128, 1000000, 0);
    start_all(0, 1, 2, 3, skew, '{24, -1, -1, -1});
    for (int lane = 0; lane < 4; lane++) wait_service(lane, 150000);
    wait_aligned(4'hF, 60000);
    aligned_expect = 4'hF;
    fp_check = 1;

    // steady window of whole frames
    @(negedge cclk iff map_fp);
    start_cycle = cycle;
    start_words = 0;
    for (int lane = 0; lane < 4; lane++) start_words += delivered(lane);
    repeat (2) begin
      @(negedge cclk);
      @(negedge cclk iff map_fp);
    end
    words = -start_words;
    for (int lane = 0; lane < 4; lane++) words += delivered(lane);
    gbps = real'(words) * 32.0 / (real'(cycle - start_cycle) * cclk_period);
    $display("FIGURE throughput_gbps %.3f", gbps);
    $display("window of %0d core cycles, %0d words", cycle - start_cycle, words);
    if (cycle - start_cycle < 10000) fail("throughput window shorter than 10,000 core cycles");
    if (gbps < 10.66) fail($sformatf("throughput %.3f Gb/s is below 10.66", gbps));

    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] states;
      expect_counter(lane, EVT_LOF, 0);
      expect_counter(lane, EVT_SM_BIP, 0);
      expect_status(lane, OTU1);
      lane_read(lane, LREG_PI_STATE, states);
      for (int k = 0; k < PI_COUNT; k++)
        if (pi_state_of(states, k) != ((k == 0) ? PI_NORM : PI_OFF))
          fail($sformatf("OTU1 lane %0d interpreter %0d in state %0d", lane, k, pi_state_of(states, k)));
    end
    expect_alarm_clear(16'hFFFF);

    // members share one frame phase, read a few cycles apart
    begin
      logic [31:0] phase[4];
      for (int lane = 0; lane < 4; lane++) top_read(8'(TREG_PHASE0 + lane), phase[lane]);
      if (phase[0] == 0 && phase[1] == 0 && phase[2] == 0 && phase[3] == 0) fail("every PHASE reads 0");
      for (int lane = 0; lane < 4; lane++)
        if (phase[lane] >= 4080) fail($sformatf("PHASE%0d reads %0d, beyond an OTU1 frame", lane, phase[lane]));
      for (int lane = 1; lane < 4; lane++)
        if (modulo(int'(phase[lane]) - int'(phase[lane - 1]), 4080) > 40)
          fail($sformatf("PHASE%0d %0d after PHASE%0d %0d", lane, phase[lane], lane - 1, phase[lane - 1]));
    end
  endtask

  // Every interpreter of a lane starts at the same frame and decides on the same row, so all leave
  // their start state within one poll. A lane that steps its rate is not watched.
  task automatic settle_together(input int lane);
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
      lane_read(lane, LREG_PI_STATE, states);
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
    if (last - first > 3000)
      fail($sformatf("lane %0d interpreters left their start state from core cycle %0d to %0d", lane, first, last));
  endtask

  // every type from a random bit offset, one from a wrong rate, BIP errors counted once
  task automatic test_types();
    int skew[4];
    int waited;
    logic [31:0] value;
    logic [63:0] unused;
    skew = '{0, 0, 0, 0};
    power_on();
    wait_copy(4'hF);
    program_lane(0, STM16, 128, 1000000, 0);
    program_lane(1, STM4, 128, 1000000, 0);
    program_lane(2, STM16, 128, 4000, 1);
    program_lane(3, STM4, 128, 1000000, 0);
    cycles(300);
    counter_clear(2, EVT_RATE_STEP, unused);
    start_all(17, 9, 2, 15, skew, '{17, -1, -1, -1});
    fork
      settle_together(0);
      settle_together(1);
      settle_together(3);
    join_none

    // a short dwell steps lane 2 on to OTU1, where a long one lets it confirm
    waited = 0;
    do begin
      cycles(50);
      waited += 50;
      if (waited > 20000) fail("lane 2 did not step from STM-16 to OTU1");
      lane_status(2, value);
    end while (value[3:2] != 2'(OTU1));
    lane_write(2, LREG_DWELL, 32'd1000000);
    for (int lane = 0; lane < 4; lane++) wait_service(lane, 250000);
    expect_status(0, STM16);
    expect_status(1, STM4);
    expect_status(2, OTU1);
    expect_status(3, STM4);
    expect_counter(2, EVT_RATE_STEP, 1);
    for (int lane = 0; lane < 4; lane++) check_fill_center(lane);

    // four VC-4-4c show four heads in NORM, STM-4c one head and three in CONC
    lane_status(0, value);
    if (value[9:8] != 2'd1) fail($sformatf("STM-16 with four VC-4-4c: STATUS.concat %0d", value[9:8]));
    lane_status(3, value);
    if (value[9:8] != 2'd1) fail($sformatf("STM-4c: STATUS.concat %0d", value[9:8]));
    lane_read(0, LREG_PI_STATE, value);
    for (int k = 0; k < 4; k++)
      if (pi_state_of(value, k) != PI_NORM) fail($sformatf("four VC-4-4c: interpreter %0d in state %0d", k, pi_state_of(value, k)));
    lane_read(3, LREG_PI_STATE, value);
    if (pi_state_of(value, 0) != PI_NORM) fail($sformatf("STM-4c interpreter 0 in state %0d", pi_state_of(value, 0)));
    for (int k = 1; k < 4; k++)
      if (pi_state_of(value, k) != PI_CONC) fail($sformatf("STM-4c interpreter %0d in state %0d", k, pi_state_of(value, k)));

    // one error of each kind; every other BIP count stays at zero over the same frames
    for (int lane = 0; lane < 4; lane++) clear_counters(lane);
    load_expectations("types");
    client_of(0).b1_flip = 8'h01;
    client_of(0).streams[0].b3_flip = 8'h08;
    client_of(1).b1_flip = 8'h10;
    client_of(2).sm_flip = 8'h01;
    client_of(2).pm_flip = 8'h80;
    client_of(3).streams[0].b3_flip = 8'h04;

    // Lane 2 misses two single checks from the frame after its injection on. Two lost words take the
    // whole OTU1 pattern and no BIP byte.
    fork
      frames_out_all(4'hF, 2);
      begin
        frames_out(2, 1);
        two_misses(2, 2);
      end
    join
    check_expectations();
    expect_counter(1, EVT_PI_BASE, 0);
    expect_counter(3, EVT_B1, 0);
    for (int lane = 0; lane < 4; lane++) begin
      expect_counter(lane, EVT_LOF, 0);
      expect_counter(lane, EVT_REJECT, 0);
      expect_no_path_alarm(lane);
    end
  endtask

  // STM-1 at bit offsets 0, 5 and 16 and the rate meter over a gate that wraps the 16-bit count
  task automatic test_stm1_rate();
    logic [31:0] value;
    logic [63:0] unused;
    int expected;
    int skew[4];
    longint gate_end;
    longint clean_end;
    longint lock_cycle;
    longint confirm_cycle;
    skew = '{0, 0, 0, 0};
    power_on();
    wait_copy(4'hF);
    for (int lane = 0; lane < 3; lane++) program_lane(lane, STM1, 128, 1000000, 0);
    program_lane(3, OTU1, 128, 1000000, 0);
    lane_write(0, LREG_CONFIRM, {8'd0, 8'd6, 8'd2, 8'd3});
    lane_write(3, LREG_CONFIRM, {8'd0, 8'd16, 8'd2, 8'd6});
    start_all(12, 13, 14, 3, skew, '{0, 5, 16, -1});

    // lane 0 needs three good B1 checks, and its first falls in the second frame after lock
    fork
      begin
        logic [31:0] status;
        lock_cycle = 0;
        do begin
          cycles(1000);
          lane_status(0, status);
          if (status[1:0] == 2'd2 && lock_cycle == 0) lock_cycle = cycle;
        end while (!status[4]);
        confirm_cycle = cycle;
      end
    join_none

    // Every rclk runs at its client's rate from here on and no lane restarts its buffer, so the
    // gate counts exactly while the lanes lock.
    top_write(TREG_RATE_GATE, rate_rows[0]);
    gate_end = cycle + 168 * longint'(rate_rows[0]) + 500;
    load_expectations("stm1");
    wait_service(3, 100000);
    expect_status(3, OTU1);
    client_of(3).sm_flip = 8'h02;
    for (int lane = 0; lane < 3; lane++) wait_service(lane, 200000);
    for (int lane = 0; lane < 3; lane++) expect_status(lane, STM1);
    if (lock_cycle == 0 || confirm_cycle - lock_cycle < 5 * frame_cycles(STM1) / 4 || confirm_cycle - lock_cycle > 3 * frame_cycles(STM1))
      fail($sformatf("lane 0 locked at core cycle %0d and confirmed at %0d with confirm_frames 3", lock_cycle, confirm_cycle));

    // the offset select follows each lane's bit offset
    begin
      int offsets[3];
      offsets = '{0, 5, 16};
      for (int lane = 0; lane < 3; lane++) begin
        lane_read(lane, LREG_FRAMER, value);
        if (value[4:0] != 5'(offsets[lane])) fail($sformatf("lane %0d FRAMER %08h at bit offset %0d", lane, value, offsets[lane]));
      end
    end
    clean_end = cycle + 3000;

    // rate counts against the client rates, no false flag
    while (cycle < gate_end) cycles(100);
    for (int lane = 0; lane < 4; lane++) begin
      top_read(8'(TREG_RATE_COUNT0 + lane), value);
      expected = int'(rate_rows[2 + ((lane == 3) ? OTU1 : STM1)]);
      if (int'(value) < expected - 2 || int'(value) > expected + 2)
        fail($sformatf("RATE_COUNT%0d is %0d, expected %0d", lane, value, expected));
      expect_counter(lane, EVT_RATE_MISMATCH, 0);
    end
    expect_alarm_clear(16'h0F00);
    check_expectations();
    park(3);

    // B1 stays clean from the confirmation on. Service waits for the interpreters to settle, so the
    // checks of the next two frames, one of each phase, come before the end of this wait.
    while (cycle < clean_end) cycles(100);
    for (int lane = 0; lane < 3; lane++) begin
      expect_counter(lane, EVT_B1, 0);
      expect_counter(lane, EVT_LOF, 0);
    end
    if (u_client0.sof_seen < u_client0.delivered / 1215 - 1 || u_client0.sof_seen > u_client0.delivered / 1215 + 1)
      fail($sformatf("lane 0 gave %0d frame starts in %0d words", u_client0.sof_seen, u_client0.delivered));
  endtask

  // the hunt restarts at start_rate one rclk cycle after the copy commits, and the lane is still at STM-1 then
  task automatic expect_start_rate(input int lane, input int rate);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      lane_status(lane, status);
      if (cycle - start > 5000) fail($sformatf("lane %0d STATUS %08h, the register copy is not complete after its rclk reset", lane, status));
    end while (!status[6]);
    cycles(4 * 24);
    if ((({sd3_rate, sd2_rate, sd1_rate, sd0_rate} >> (2 * lane)) & 8'd3) != 8'(rate))
      fail($sformatf("sd%0d_rate %0d once the copy is done, after start_rate %0d was written in the first cycle after the rclk reset",
                     lane, ({sd3_rate, sd2_rate, sd1_rate, sd0_rate} >> (2 * lane)) & 8'd3, rate));
  endtask

  // each rclk reset alone, at several phases, with an access right after it ends
  task automatic test_resets_rclk();
    int skew[4];
    real phases[5];
    logic [31:0] value;
    longint old_runs[4];
    logic [3:0] untouched;
    int lane;
    skew = '{0, 50, 100, 150};
    phases = '{0.13, 0.38, 0.62, 0.87, 0.5};
    // lanes 1 to 3 are held in reset with accesses meanwhile, lane 0 gets a 2 ns pulse
    power_on();

    // lane 3 is programmed in the first cycles after the reset, the others once their copy is done
    program_lane(3, OTU1, 128, 1000000, 0);
    wait_copy(4'h7);
    top_write(TREG_GROUP, 32'h7);
    for (int index = 0; index < 3; index++) program_lane(index, OTU1, 128, 1000000, 0);
    start_all(0, 1, 2, 3, skew, '{26, -1, -1, -1});
    for (int index = 0; index < 4; index++) wait_service(index, 150000);
    wait_aligned(4'h7, 60000);
    aligned_expect = 4'h7;
    fp_check = 1;

    // one reset at a time; a lane re-locks while the next one is reset, the untouched lanes run on
    untouched = 4'hF;
    for (int round = 0; round < 4; round++) begin
      lane = (round + 1) % 4;
      old_runs[lane] = runs(lane);
      allow_restart(lane);
      if (round == 3) lane_write(lane, LREG_CTRL, {28'd0, 2'(STM16), 1'b0, 1'b1});
      aligned_expect[lane] = 1'b0;
      untouched[lane] = 1'b0;
      at_phase(phases[round]);
      rclk_rst_n[lane] = 1'b0;

      // the SerDes is asked for STM-1 at once, until the lane's register copy has arrived again
      #(0.01);
      if ((({sd3_rate, sd2_rate, sd1_rate, sd0_rate} >> (2 * lane)) & 8'd3) != 8'(STM1))
        fail($sformatf("sd%0d_rate is not STM-1 at the assertion of rclk%0d_rst_n", lane, lane));

      // lane 0 comes back at another bit offset
      if (lane == 0) u_client0.bit_offset = 27;

      // the bank stays writable while the write side is held, and so do the other lanes
      if (round < 3) begin
        cycles(3);
        lane_write(lane, LREG_HUNT, {20'd0, 4'd2, 4'd2, 4'd1});
        lane_read(lane, LREG_HUNT, value);
        if (value != 32'h221) fail($sformatf("lane %0d HUNT reads %08h while in rclk reset", lane, value));
        lane_read((lane + 1) % 4, LREG_HUNT, value);
        if (value != 32'h221) fail($sformatf("lane %0d HUNT reads %08h", (lane + 1) % 4, value));
        lane_write((lane + 1) % 4, LREG_PATH, 32'h02);
        lane_write(lane, LREG_CTRL, {28'd0, 2'(STM16), 1'b0, 1'b1});
        if (lane == 3) begin
          lane_write(3, LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'd96});
          lane_center[3] = 96;
        end
        check_progress(untouched, 300);
        at_phase(phases[(round + 1) % 5]);
      end else begin
        #(2.0);
      end
      rclk_rst_n[lane] = 1'b1;

      // the start rate written in the first cycle after the release must come through the copy
      @(posedge cclk);
      lane_write(lane, LREG_CTRL, {28'd0, 2'(OTU1), 1'b0, 1'b1});
      lane_read(lane, LREG_CTRL, value);
      if (value != {28'd0, 2'(OTU1), 1'b0, 1'b1}) fail($sformatf("lane %0d CTRL reads %08h right after its rclk reset", lane, value));
      lane_read(lane, LREG_STATUS, value);
      if (value[5]) fail($sformatf("lane %0d in service right after its rclk reset, STATUS %08h", lane, value));
      fork
        expect_start_rate(lane, OTU1);
        check_progress(untouched, 1500);
      join
    end

    // every lane re-enters service with its own settings, and the members align again
    for (int index = 0; index < 4; index++) begin
      wait_rerun(index, old_runs[index], 80000);
      wait_service(index, 10000);
      expect_status(index, OTU1);
      lane_read(index, LREG_HUNT, value);
      if (value != 32'h221) fail($sformatf("lane %0d HUNT reads %08h after its reset", index, value));
    end
    wait_aligned(4'h7, 60000);
    aligned_expect = 4'h7;
    check_fill_center(3);
    for (int index = 0; index < 4; index++) expect_counter(index, EVT_LOF, 0);
    check_progress(4'hF, 2000);
    aligned_expect = 4'h0;
    fp_check = 0;
    hold_all();
  endtask

  // every register of a lane and of the top at its reset value
  task automatic expect_defaults(input int lane);
    logic [31:0] value;
    logic [31:0] expected[6];
    expected = '{32'h0000_0003, HUNT_RESET, 32'h000F_FFFF, 32'h0020_0208, 32'h0201_0200, 32'h0000_0002};
    for (int address = 0; address < 6; address++) begin
      lane_read(lane, 6'(address), value);
      if (value != expected[address])
        fail($sformatf("lane %0d register %0d reads %08h after reset, expected %08h", lane, address, value, expected[address]));
    end
    top_read(TREG_RATE_GATE, value);
    if (value != 32'd100) fail($sformatf("RATE_GATE reads %08h after reset", value));
    top_read(TREG_RATE_TOL, value);
    if (value != 32'd16) fail($sformatf("RATE_TOL reads %08h after reset", value));
    top_read(TREG_ALARM, value);
    if (value != 32'd0) fail($sformatf("ALARM reads %08h after reset", value));
    top_read(TREG_ALIGN, value);
    if (value != 32'd0) fail($sformatf("ALIGN reads %08h after reset", value));
  endtask

  // every lane register keeps its own value; writes to status registers change nothing
  task automatic expect_bank(input int lane);
    logic [31:0] value;
    logic [31:0] written[6];
    written = '{32'h0000_0000 | 32'(lane << 2), 32'h0000_0BA5 ^ 32'(lane << 8), 32'h00C3_5A96 ^ 32'(lane),
                32'h0011_0907 ^ 32'(lane), 32'h0082_4C7B ^ 32'(lane << 4), 32'h0000_0040 | 32'(lane)};
    lane_write(lane, LREG_HUNT, 32'hFFFF_FFFF);
    lane_read(lane, LREG_HUNT, value);
    if (value != 32'h0000_0FFF) fail($sformatf("lane %0d HUNT reads %08h after all ones were written", lane, value));
    for (int address = 0; address < 6; address++) lane_write(lane, 6'(address), written[address] | 32'hC000_0000);
    lane_write(lane, LREG_STATUS, 32'hFFFF_FFFF);
    lane_write(lane, LREG_FILL, 32'hFFFF_FFFF);
    for (int address = 0; address < 6; address++) begin
      lane_read(lane, 6'(address), value);
      if (value != written[address])
        fail($sformatf("lane %0d register %0d reads %08h, written %08h", lane, address, value, written[address]));
    end
    lane_read(lane, 6'h07, value);
    if (value != 0) fail($sformatf("lane %0d unused address 7 reads %08h", lane, value));
    lane_write(lane, LREG_CTRL, 32'h0000_0003);
    lane_write(lane, LREG_HUNT, HUNT_RESET);
    lane_write(lane, LREG_DWELL, 32'h000F_FFFF);
    lane_write(lane, LREG_CONFIRM, 32'h0020_0208);
    lane_write(lane, LREG_BUFFER, 32'h0201_0200);
    lane_write(lane, LREG_PATH, 32'h0000_0002);
  endtask

  // requests that the decoder refuses, each followed by one it answers
  task automatic expect_refusals();
    logic [31:0] value;
    u_host.refused({OP_READ, TARGET_COUNTERS, 16'h0000, 8'h05}, 0, STATUS_BAD_OP);
    u_host.refused({OP_WRITE, TARGET_COUNTERS, 16'h0000, 8'h05}, 1, STATUS_BAD_OP);
    u_host.refused({OP_COUNT_READ, TARGET_TOP, 16'h0000, 8'h01}, 0, STATUS_BAD_OP);
    u_host.refused({OP_COUNT_WRITE, 4'd2, 16'h0000, 8'h03}, 2, STATUS_BAD_OP);
    u_host.refused({4'd7, TARGET_TOP, 16'h0000, 8'h00}, 0, STATUS_BAD_OP);
    u_host.refused({4'd0, 4'd1, 16'h0000, 8'h00}, 0, STATUS_BAD_OP);
    u_host.refused({OP_READ, 4'd9, 16'h0000, 8'h02}, 0, STATUS_BAD_TARGET);
    u_host.refused({OP_WRITE, 4'd6, 16'h0000, 8'h02}, 1, STATUS_BAD_TARGET);
    top_read(TREG_ID, value);
    if (value != CID_ID) fail($sformatf("ID reads %08h after refused requests", value));

    // a lane address above 63 is taken modulo 64
    u_host.read_loose(1, 8'h44, value);
    if (value[9:0] != 10'd512) fail($sformatf("lane 1 address 0x44 reads %08h, not BUFFER", value));
  endtask

  task automatic two_misses(input int lane, input int words = 6);
    logic [31:0] status;
    for (int miss = 0; miss < 2; miss++) begin
      frame_start(lane);
      lose_frame(lane, words);
      frame_start(lane);
      cycles(1000);
      lane_status(lane, status);
      if (status[1:0] != 2'd2) fail($sformatf("lane %0d STATUS %08h after single missed check %0d", lane, status, miss + 1));
    end
  endtask

  // cclk_rst_n rises relative to edge 0, a rising edge of cclk: after it, or before the next one when
  // negative. A read of ID waits from edge 0, cfg_in_ready rises at edge 3 and the read is taken at edge 4.
  task automatic release_core(input real where);
    logic [31:0] value;
    bit answered;
    answered = 0;
    @(posedge cclk);
    u_host.release_port();
    fork
      begin
        #((where < 0.0) ? cclk_period + where : where);
        cclk_rst_n = 1'b1;
      end
      begin
        u_host.read_at_once(4, TREG_ID, value);
        answered = 1;
      end
    join_none

    // values that edge n samples, seen half a cycle before it
    for (int edge_number = 1; edge_number <= 5; edge_number++) begin
      @(negedge cclk);
      #(1);
      if (cfg_in_valid !== (edge_number <= 4) || cfg_in_ready !== (edge_number == 4))
        fail($sformatf("cfg_in_valid %b cfg_in_ready %b before edge %0d of a release %.2f ns from edge 0", cfg_in_valid,
                       cfg_in_ready, edge_number, where));
      if (edge_number <= 4 && (map0_valid || map1_valid || map2_valid || map3_valid || map_fp))
        fail($sformatf("a mapper output is valid before edge %0d of a release %.2f ns from edge 0", edge_number, where));
    end
    wait (answered);
    if (value != CID_ID) fail($sformatf("ID reads %08h after cclk reset", value));
  endtask

  // cclk reset alone, three times, with a request waiting from the first cycle after it
  task automatic test_reset_cclk();
    int skew[4];
    logic [31:0] value;
    logic [63:0] count;
    longint old_runs[4];
    int reprovisioned;
    bit settled;
    bit misses_done;
    longint b3_start;
    int waited;
    real fractions[2];
    real releases[2];
    fractions = '{0.21, 0.74};
    releases = '{0.1, 0.45 * cclk_period};
    skew = '{0, 300, 300, 250};
    power_on();
    wait_copy(4'hF);
    for (int lane = 0; lane < 4; lane++) expect_bank(lane);
    top_write(TREG_GROUP, 32'h3);
    program_lane(0, STM4, 128, 1000000, 0);
    program_lane(1, STM4, 128, 1000000, 0);
    program_lane(2, STM4, 128, 1000000, 0);
    program_lane(3, STM4, 128, 1000000, 0);
    start_all(9, 10, 19, 8, skew, '{20, -1, -1, -1});

    // The STM-4c client becomes four VC-4s without loss of frame, once interpreters 1 to 3 are in CONC.
    // This comes before service, because interpreters 1 to 3 need four frames to settle again.
    waited = 0;
    do begin
      cycles(500);
      waited += 500;
      lane_read(2, LREG_PI_STATE, value);
      if (waited > 160000) fail($sformatf("STM-4c interpreters in states %08h", value));
    end while (pi_state_of(value, 1) != PI_CONC || pi_state_of(value, 2) != PI_CONC || pi_state_of(value, 3) != PI_CONC);
    client_of(2).reprovision_plain();
    reprovisioned = client_of(2).frame_count;
    settled = 0;
    fork
      begin
        logic [31:0] states;
        forever begin
          lane_read(2, LREG_PI_STATE, states);
          if (states[11:0] == {PI_NORM, PI_NORM, PI_NORM, PI_NORM}) break;
          if (client_of(2).frame_count > reprovisioned + 7) fail($sformatf("reprovisioned interpreters in states %08h", states));
          cycles(500);
        end
        settled = 1;
      end
    join_none
    for (int lane = 0; lane < 4; lane++) wait_service(lane, 160000);

    // two single missed checks with a good one between never end lock on lanes 0 and 2
    misses_done = 0;
    fork
      begin
        fork
          two_misses(0);
          two_misses(2);
        join
        misses_done = 1;
      end
    join_none

    wait_aligned(4'h3, 60000);
    aligned_expect = 4'h3;
    fp_check = 1;

    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        old_runs[lane] = runs(lane);
        allow_restart(lane);
      end
      aligned_expect = 4'h0;
      fp_check = 0;

      // reset at a point of a recovered clock's cycle, with no request open across it
      u_host.acquire();
      @(posedge rclk0);
      #(fractions[round] * word_period(STM4));
      cclk_rst_n = 1'b0;
      cycles(40);

      // releases 0.1 ns before and after an edge, then near the middle of a cycle
      if (round == 0) begin
        release_core(-0.1);
        u_host.acquire();
        at_phase(0.3);
        cclk_rst_n = 1'b0;
        cycles(4);
      end
      release_core(releases[round]);

      // registers and counters are back at reset values
      top_read(TREG_GROUP, value);
      if (value[3:0] != 4'h0) fail($sformatf("GROUP reads %08h after cclk reset", value));
      lane_read(1, LREG_BUFFER, value);
      if (value[9:0] != 10'd512) fail($sformatf("lane 1 BUFFER reads %08h after cclk reset", value));
      lane_read(1, LREG_HUNT, value);
      if (value != HUNT_RESET) fail($sformatf("lane 1 HUNT reads %08h after cclk reset", value));
      if (round == 0) begin
        expect_defaults(1);
        expect_refusals();
      end
      counter_read(0, EVT_LOF, count);
      if (count != 0) fail($sformatf("lane 0 LOF counter %0d after cclk reset", count));

      // lane settings again before the restarts, so that each read side starts at its own CENTER
      for (int lane = 0; lane < 4; lane++) lane_write(lane, LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'(lane_center[lane])});
      begin
        int waited;
        waited = 0;
        do begin
          lane_status(3, value);
          cycles(100);
          waited += 100;
          if (waited > 20000) fail($sformatf("lane 3 copy not done after cclk reset, STATUS %08h", value));
        end while (!value[6]);
      end

      // framers stay locked, so every lane is back after its restart
      for (int lane = 0; lane < 4; lane++) wait_rerun(lane, old_runs[lane], 40000);
      for (int lane = 0; lane < 4; lane++) expect_status(lane, STM4);

      // after the last reset, B3 of the settled interpreters is counted over one frame
      if (round == 1) begin
        while (!settled) cycles(100);
        lane_status(2, value);
        if (value[9:8] != 2'd0) fail($sformatf("reprovisioned lane STATUS.concat %0d", value[9:8]));
        for (int k = 0; k < PI_COUNT; k++) begin
          logic [63:0] unused;
          counter_clear(2, 6'(EVT_PI_BASE + EVT_PER_PI * k), unused);
        end
        b3_start = cycle;
      end
      top_write(TREG_GROUP, 32'h3);
      wait_aligned(4'h3, 60000);
      aligned_expect = 4'h3;
      fp_check = 1;
      @(negedge cclk iff map_fp);
    end

    // B3 shows no errors once the interpreters settled
    while (!misses_done) cycles(100);
    fp_check = 0;
    park(0);
    park(1);
    park(3);
    while (cycle < b3_start + frame_cycles(STM4) + 3000) cycles(100);
    for (int k = 0; k < PI_COUNT; k++) expect_counter(2, 6'(EVT_PI_BASE + EVT_PER_PI * k), 0);
    for (int lane = 0; lane < 4; lane++) expect_counter(lane, EVT_LOF, 0);
  endtask

  // counter preset near 2^32 and read while events arrive
  task automatic counter_while_events(input int lane);
    logic [63:0] value;
    logic [63:0] last;
    logic [63:0] total;
    logic [63:0] preset;
    int injected;
    int target;
    bit done;
    preset = 64'h0000_0000_FFFF_FFF0;
    counter_write(lane, EVT_SM_BIP, preset);
    last = preset;
    injected = 0;
    done = 0;
    fork
      begin
        for (int frame = 0; frame < 3; frame++) begin
          client_of(lane).sm_flip = 8'hFF;
          injected += 8;
          frames_out(lane, 1);
        end
        target = client_of(lane).frame_count + 3;
        while (last != preset + 24 && client_of(lane).frame_count < target) cycles(50);
        cycles(2000);
        done = 1;
      end
      begin
        while (!done) begin
          counter_read(lane, EVT_SM_BIP, value);
          if (value < last || value > preset + 64'(injected))
            fail($sformatf("counter read %016h after %016h with %0d events injected", value, last, injected));
          last = value;
          cycles(8);
        end
      end
    join
    counter_read(lane, EVT_SM_BIP, value);
    if (value != preset + 24) fail($sformatf("counter ends at %016h, expected %016h", value, preset + 24));

    // read and clear while events arrive: none lost or counted twice
    total = 0;
    done = 0;
    fork
      begin
        for (int frame = 0; frame < 2; frame++) begin
          client_of(lane).sm_flip = 8'h0F;
          frames_out(lane, 1);
        end
        target = client_of(lane).frame_count + 3;
        while (total != preset + 32 && client_of(lane).frame_count < target) cycles(50);
        cycles(2000);
        done = 1;
      end
      begin
        while (!done) begin
          counter_clear(lane, EVT_SM_BIP, value);
          total += value;
          cycles(50);
        end
      end
    join
    counter_clear(lane, EVT_SM_BIP, value);
    total += value;
    if (total != preset + 24 + 8) fail($sformatf("read-and-clear sum %016h, expected %016h", total, preset + 32));
  endtask

  // OTU1 group at skews 0, 100, 400 and 800 words, a member out of frame and another reset, then {0, 2, 3}
  task automatic test_group_otu();
    int skew[4];
    longint old_runs;
    longint old_runs_reset;
    logic [63:0] lof;
    logic [63:0] unused;
    int waited;
    skew = '{0, 100, 400, 800};
    power_on();
    u_host.stall = 1;
    wait_copy(4'hF);
    top_write(TREG_GROUP, 32'h3);
    for (int lane = 0; lane < 4; lane++) program_lane(lane, OTU1, 128, 1000000, 0);
    start_all(0, 1, 2, 3, skew, '{29, -1, -1, -1});
    for (int lane = 0; lane < 4; lane++) wait_service(lane, 150000);
    wait_aligned(4'h3, 60000);
    aligned_expect = 4'h3;
    fp_check = 1;

    // one bit of SM and of PM BIP-8 inverted on the lanes that neither lose frame nor count under reads
    for (int lane = 0; lane < 4; lane += 3) begin
      client_of(lane).sm_flip = 8'(1 << lane);
      client_of(lane).pm_flip = 8'(8'h80 >> lane);
    end
    cycles(2000);
    check_fill_center(2);
    check_fill_center(3);

    // late joiners
    top_write(TREG_GROUP, 32'hF);
    wait_aligned(4'hF, 60000);
    aligned_expect = 4'hF;
    @(negedge cclk iff map_fp);
    expect_alarm_clear(16'hF0FF);

    // lane 1's counter is read under traffic while the group loses members and takes them back
    fork
      counter_while_events(1);
      begin
        // a member out of frame, and while it is out lane 3 gets its rclk reset at a random point
        old_runs = runs(2);
        allow_restart(2);
        aligned_expect = 4'hB;
        lose_frame(2, 2 * 4080 + 16);

        // The hunt finds the first frame that starts after the loss, and verify passes on the next one.
        // That frame starts before lock, so a bit inverted in its OPU must never be counted.
        fork
          begin
            wait (u_client2.random_words == 0);
            repeat (2) frame_start(2);
            cycles(200);
            flip_bits(2, 1);
          end
        join_none
        check_progress(4'hB, 3000);
        old_runs_reset = runs(3);
        allow_restart(3);
        aligned_expect = 4'h3;
        at_phase($urandom_range(0, 99) / 100.0);
        rclk_rst_n[3] = 1'b0;
        check_progress(4'h3, 300);
        at_phase($urandom_range(0, 99) / 100.0);
        rclk_rst_n[3] = 1'b1;
        check_progress(4'h3, 3000);

        // frames checked in lock before the LOF may count errors, and none after it
        waited = 0;
        do begin
          counter_read(2, EVT_LOF, lof);
          cycles(500);
          waited += 500;
          if (waited > 3 * frame_cycles(OTU1)) fail("lane 2 counts no LOF while out of frame");
        end while (lof == 0);
        counter_clear(2, EVT_SM_BIP, unused);
        counter_clear(2, EVT_PM_BIP, unused);

        // both come back and rejoin
        wait_rerun(2, old_runs, 100000);
        wait_rerun(3, old_runs_reset, 100000);
        wait_aligned(4'hF, 60000);
        aligned_expect = 4'hF;
        expect_counter(2, EVT_LOF, 1);
        expect_counter(0, EVT_LOF, 0);

        // lane 1 taken out of GROUP leaves at once and returns to CENTER; it is no longer checked as a
        // member from before the write, since it may deliver on its own in the cycle the write lands
        aligned_expect = 4'hD;
        top_write(TREG_GROUP, 32'hD);
        wait_aligned(4'hD, 60000);
        cycles(2000);
        check_fill_center(1);
        @(negedge cclk iff map_fp);
      end
    join
    expect_counter(2, EVT_SM_BIP, 0);
    expect_counter(2, EVT_PM_BIP, 0);
    for (int lane = 0; lane < 4; lane++) begin
      expect_counter(lane, EVT_LOF, (lane == 2) ? 1 : 0);
      if (lane == 0 || lane == 3) begin
        expect_counter(lane, EVT_SM_BIP, 1);
        expect_counter(lane, EVT_PM_BIP, 1);
      end
    end
    reset_in_delivery(4'hD);
  endtask

  // A core reset asserted while the lanes deliver clears the mapper outputs at once, not at the next
  // edge of cclk. The run ends in reset.
  task automatic reset_in_delivery(input logic [3:0] lanes);
    logic [3:0] valid;
    do begin
      @(negedge cclk);
      valid = {map3_valid, map2_valid, map1_valid, map0_valid};
    end while ((valid & lanes) != lanes);
    #(0.2 * cclk_period);
    cclk_rst_n = 1'b0;
    #(0.5);
    valid = {map3_valid, map2_valid, map1_valid, map0_valid};
    if (valid != 0 || map_fp || cfg_in_ready || cfg_out_valid)
      fail($sformatf("0.5 ns after cclk_rst_n fell, map valid %b, map_fp %b, cfg_in_ready %b, cfg_out_valid %b", valid,
                     map_fp, cfg_in_ready, cfg_out_valid));
  endtask

  // a decrement first, so that an AU-4 at pointer 0 (AU-4 #4 of lane 0) wraps to 782 and back
  task automatic justify_all(input int lane);
    apply_pointer(lane, PTR_DEC, 0, 16'h007F);
    apply_pointer(lane, PTR_INC, 0, 16'h007F);
    apply_pointer(lane, PTR_NDF, 200 + 100 * lane, 16'h007F);
  endtask

  // one B3 error in each of the next VC-4s of a stream, in turn
  task automatic flip_b3(input int lane, input int group, input byte unsigned masks[3]);
    vc_stream stream;
    stream = client_of(lane).streams[group];
    foreach (masks[index]) begin
      stream.b3_flip = masks[index];
      while (stream.b3_flip != 0) cycles(50);
    end
  endtask

  // Lane 0 as justify_all, with AU-4s #3 and #4 taking their decrement with two D bits not
  // inverted and their increment with two I bits not inverted and two D bits inverted. Both are
  // still justifications. In place of their new data flag AU-4s #3 and #5 get a pointer with
  // three I and three D bits inverted, which is neither. B3 errors in the VC-4s of AU-4 #3
  // around all three are counted, because none is cut short.
  task automatic justify_errored();
    fork
      begin
        apply_pointer(0, PTR_DEC, 0, 16'h007F, 16'h000C, 10'h110);
        apply_pointer(0, PTR_INC, 0, 16'h007F, 16'h000C, 10'h330);
        apply_pointer(0, PTR_NDF, 200, 16'h006B, 16'h0014, 10'h2F4);
      end
      flip_b3(0, 2, '{8'h01, 8'h06, 8'h70});
    join
  endtask

  // STM-16 group: a late joiner 600 words behind a group drained to its low mark, then four lanes;
  // the join fits, because the group's room covers the distance and the guard
  task automatic test_group_stm16();
    int skew[4];
    logic [31:0] value;
    logic [31:0] align;
    logic [31:0] alarm;
    logic [31:0] fill;
    logic [3:0] members;
    bit joined;
    bit refused;
    int waited;
    skew = '{0, 9720 - 600, 9720 - 200, 9720 - 450};
    power_on();
    wait_copy(4'hF);
    top_write(TREG_GROUP, 32'h1);
    program_lane(0, STM16, 512, 1000000, 0);
    program_lane(1, STM16, 512, 1000000, 0);
    lane_write(0, LREG_BUFFER, {2'd0, 10'd8, 10'd16, 10'd512});
    lane_write(1, LREG_BUFFER, {2'd0, 10'd8, 10'd16, 10'd512});
    program_lane(2, STM16, 128, 1000000, 0);
    program_lane(3, STM16, 128, 1000000, 0);
    start_all(4, 5, 6, 16, skew, '{22, -1, -1, -1});
    for (int lane = 0; lane < 4; lane++) wait_service(lane, 250000);

    // one B3 error on the VC-4-16c, counted while the group forms
    for (int lane = 0; lane < 4; lane++) clear_counters(lane);
    lane_status(3, value);
    if (value[9:8] != 2'd2) fail($sformatf("VC-4-16c: STATUS.concat %0d", value[9:8]));
    lane_read(3, LREG_PI_STATE, value);
    for (int k = 1; k < 4; k++)
      if (pi_state_of(value, k) != PI_CONC) fail($sformatf("VC-4-16c interpreter %0d in state %0d", k, pi_state_of(value, k)));
    load_expectations("stm16");
    client_of(3).streams[0].b3_flip = 8'h20;
    fork
      frames_out(3, 3);

      // a justification each way and a new data flag on the first seven AU-4s of the plain lanes
      begin
        fork
          justify_errored();
          justify_all(1);
          justify_all(2);
        join
        cycles(7000);
      end
      begin
        wait_aligned(4'h1, 60000);
        aligned_expect = 4'h1;
        fp_check = 1;
        cycles(3000);
        lane_read(0, LREG_FILL, fill);
        if (fill[10:0] > 24) fail($sformatf("the one-lane group holds %0d words, above its low mark", fill[10:0]));
        for (int lane = 1; lane < 4; lane++) check_fill_center(lane);

        // join: success, or refusal before any hold; the group stays
        top_write(TREG_GROUP, 32'h3);
        joined = 0;
        refused = 0;
        waited = 0;
        while (!joined && !refused) begin
          top_read(TREG_ALIGN, align);
          top_read(TREG_ALARM, alarm);
          if (!align[0]) fail($sformatf("the group lost lane 0 during a join, ALIGN %08h", align));
          if (alarm[0]) fail("lane 0 left the group during a join");
          joined = align[1];
          refused = alarm[5];
          if (refused) begin
            lane_read(0, LREG_FILL, fill);
            if (fill[10:0] > 24) fail($sformatf("join refused after lane 0 held, fill %0d", fill[10:0]));
          end
          cycles(100);
          waited += 100;
          if (waited > 60000) fail("join of lane 1 neither done nor refused");
        end
        if (!joined) fail("lane 1 join refused, although the group's room holds 600 words and the guard");
        aligned_expect = 4'h3;
        @(negedge cclk iff map_fp);
        cycles(100);

        // all lanes in steady traffic
        members = 4'hF;
        top_write(TREG_GROUP, 32'(members));
        wait_aligned(members, 60000);
        aligned_expect = members;
        @(negedge cclk iff map_fp);
      end
    join
    check_expectations();
    expect_alarm_clear(16'hF00F);
    for (int lane = 0; lane < 4; lane++) begin
      expect_counter(lane, EVT_LOF, 0);
      expect_counter(lane, EVT_B1, 0);
      expect_no_path_alarm(lane);
    end
    for (int lane = 0; lane < 3; lane++) begin
      lane_read(lane, LREG_PI_STATE, value);
      for (int k = 0; k < PI_COUNT; k++) begin
        if (pi_state_of(value, k) != PI_NORM) fail($sformatf("lane %0d interpreter %0d in state %0d", lane, k, pi_state_of(value, k)));
        expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_INC), 1);
        expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_DEC), 1);
        expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_NDF), (lane == 0 && (k == 2 || k == 4)) ? 0 : 1);
        expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_B3), (lane == 0 && k == 2) ? 6 : 0);
      end
    end
  endtask

  // B3, C2 and the pointer states of every interpreter on plain STM-16 lanes; one bit of B3 is
  // inverted in each VC-4, and a wrong expected C2 shows on every interpreter once accepted
  task automatic path_monitors(input logic [3:0] lanes);
    logic [31:0] value;
    int waited;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane]) continue;
      clear_counters(lane);
      lane_read(lane, LREG_PI_PATH, value);
      if (value[PI_COUNT-1:0] != '0) fail($sformatf("lane %0d PI_PATH %08h with the expected C2", lane, value));
      lane_write(lane, LREG_PATH, 32'h03);
      for (int k = 0; k < PI_COUNT; k++) client_of(lane).streams[k].b3_flip = 8'(1 << ((k + lane) % 8));
    end
    frames_out_all(lanes, 3);
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane]) continue;
      lane_read(lane, LREG_PI_STATE, value);
      for (int k = 0; k < PI_COUNT; k++) begin
        if (pi_state_of(value, k) != PI_NORM) fail($sformatf("lane %0d interpreter %0d in state %0d", lane, k, pi_state_of(value, k)));
        expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_B3), 1);
        expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_INC), 0);
        expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_DEC), 0);
        expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_NDF), 0);
        expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_ALARM), 0);
      end

      // far fewer than 48 J1 bytes since NORM, so no trace can be stable yet
      lane_read(lane, LREG_PI_PATH, value);
      if (value[8 +: PI_COUNT] != '1) fail($sformatf("lane %0d PI_PATH %08h, a J1 trace stable within a few frames of NORM", lane, value));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane]) continue;
      waited = 0;
      forever begin
        lane_read(lane, LREG_PI_PATH, value);
        if (value[PI_COUNT-1:0] == '1) break;
        cycles(500);
        waited += 500;
        if (waited > 4 * frame_cycles(STM16)) fail($sformatf("lane %0d PI_PATH %08h with a wrong expected C2", lane, value));
      end
      lane_write(lane, LREG_PATH, 32'h02);
    end
    cycles(500);
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane]) continue;
      lane_read(lane, LREG_PI_PATH, value);
      if (value[PI_COUNT-1:0] != '0) fail($sformatf("lane %0d PI_PATH %08h with C2 expected again", lane, value));
    end
  endtask

  // false frame pattern in a repeating payload, and a slow member in a group of three
  task automatic test_false_slow();
    int skew[4];
    logic [31:0] value;
    logic [63:0] count;
    int waited;
    longint lane0_service;
    skew = '{0, 850, 400, 0};
    power_on();
    wait_copy(4'hF);
    top_write(TREG_GROUP, 32'hE);
    for (int lane = 1; lane < 4; lane++) program_lane(lane, STM16, 256, 1000000, 0);

    // lane 0 starts its hunt shortly before the false pattern, which comes ahead of the true one
    lane_write(0, LREG_CTRL, {28'd0, 2'(STM16), 1'b0, 1'b0});
    lane_write(0, LREG_HUNT, {24'd0, 4'd2, 4'd1});
    lane_write(0, LREG_CONFIRM, {8'd0, 8'd3, 8'd2, 8'd1});
    lane_write(0, LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'd128});
    lane_center[0] = 128;
    start_all(20, 5, 6, 7, skew, '{23, -1, -1, -1});
    wait (u_client0.head_offset >= 35600 && u_client0.head_offset < 36000);
    lane_write(0, LREG_CTRL, {28'd0, 2'(STM16), 1'b0, 1'b1});

    // A short gate and a tight tolerance flag the slow lane within a few gates. The healthy lanes
    // count exactly, within one count of synchronization.
    for (int lane = 1; lane < 4; lane++) wait_service(lane, 250000);
    wait_aligned(4'hE, 60000);
    top_write(TREG_RATE_TOL, 32'd4);
    top_write(TREG_RATE_GATE, 32'd40);

    // lane 3 runs 5,000 ppm slow once the group has formed; it is removed, the others stay aligned
    fork
      path_monitors(4'hE);
      // The reject restarts the interpreters, which leave their start state together once the true
      // frame is locked. AU-4 #3 carries pointer 0, so three pointers are needed after the restart
      // even where the value is 0.
      begin
        logic [63:0] rejects;
        int polled;
        polled = 0;
        do begin
          cycles(1000);
          polled += 1000;
          if (polled > 300000) fail("lane 0 counts no REJECT");
          counter_read(0, EVT_REJECT, rejects);
        end while (rejects == 0);
        settle_together(0);
        wait_service(0, 300000);
        lane0_service = cycle;
      end
      begin
        aligned_expect = 4'h6;
        u_client3.set_ppm(5000.0);
        waited = 0;
        forever begin
          top_read(TREG_ALARM, value);
          if (value[15] && value[11]) break;
          if (value[1] || value[2] || value[13] || value[14]) fail($sformatf("ALARM %04h names a healthy member", value[15:0]));
          if (value[10:8] != 3'b000) fail($sformatf("ALARM %04h flags the rate of a nominal lane", value[15:0]));
          cycles(1000);
          waited += 1000;
          if (waited > 300000) fail($sformatf("slow member not removed and flagged, ALARM %04h", value[15:0]));
        end
        top_read(TREG_ALIGN, value);
        if (value[3:0] != 4'h6) fail($sformatf("ALIGN %08h after the slow member left", value));
        expect_counter(3, EVT_RATE_REMOVED, 1);
        counter_read(3, EVT_RATE_MISMATCH, count);
        if (count == 0) fail("the slow lane's rate mismatch is not counted");
        fp_check = 1;

        // clearing the flag of the slow lane, which is flagged again at its next gate
        top_write(TREG_ALARM, 32'h0800);
        top_read(TREG_ALARM, value);
        if (value[11]) fail($sformatf("ALARM %04h after writing 1 to rate[3]", value[15:0]));
        cycles(168 * 40 + 500);
        top_read(TREG_ALARM, value);
        if (!value[11] || !value[15]) fail($sformatf("ALARM %04h one gate after rate[3] was cleared", value[15:0]));
        cycles(168 * 40);
        for (int lane = 1; lane < 3; lane++) begin
          expect_counter(lane, EVT_LOF, 0);
          expect_counter(lane, EVT_RATE_MISMATCH, 0);
        end
        expect_alarm_clear(16'h0600);
      end
    join
    fp_check = 0;
    for (int lane = 1; lane < 4; lane++) park(lane);

    // lane 0 rejects the false lock once, then confirms on the true frame and stays a frame
    expect_counter(0, EVT_REJECT, int'(false_rows[1]));
    expect_status(0, STM16);
    while (cycle < lane0_service + frame_cycles(STM16)) cycles(100);
    expect_counter(0, EVT_LOF, 0);
    expect_counter(0, EVT_RATE_MISMATCH, 0);
    expect_alarm_clear(16'h0100);
  endtask

  // pointer events in and out of the group, then a loss of frame; AU-4s without events stay in NORM
  // the errored groups send their pointer word with the error bits inverted, with or without a command
  task automatic apply_pointer(input int lane, input int kind, input int value, input logic [15:0] groups = 16'h0001,
                               input logic [15:0] errored = '0, input logic [9:0] error = '0);
    line_client client;
    bit waiting;
    client = client_of(lane);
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

  task automatic lose_and_count(input int lane);
    logic [31:0] states;
    logic [63:0] discard;
    longint old_runs;
    old_runs = runs(lane);
    allow_restart(lane);
    lose_frame(lane, 2 * 2430 + 16);
    frames_out(lane, 2);
    cycles(3000);
    lane_read(lane, LREG_PI_STATE, states);
    if (states[11:0] != '0) fail($sformatf("lane %0d PI_STATE %08h after a loss of frame", lane, states));
    expect_counter(lane, EVT_LOF, 1);
    counter_read(lane, EVT_DISCARD, discard);
    if (discard == 0 || discard > 1024) fail($sformatf("lane %0d DISCARD %0d after a loss of frame", lane, discard));
  endtask

  // interpreters outside the mask stay in NORM for the whole run, beyond 8 frames
  task automatic check_pointer_counts(input int lane, input logic [3:0] mask, input int justified, input int flags,
                                      input int alarms);
    logic [31:0] states;
    for (int k = 0; k < 4; k++) begin
      expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_INC), mask[k] ? justified : 0);
      expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_DEC), mask[k] ? justified : 0);
      expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_NDF), mask[k] ? flags : 0);
      expect_counter(lane, 6'(EVT_PI_BASE + EVT_PER_PI * k + PI_EVT_ALARM), mask[k] ? alarms : 0);
    end
    expect_counter(lane, EVT_LOF, 0);
    expect_counter(lane, EVT_DISCARD, 0);
    lane_read(lane, LREG_PI_STATE, states);
    for (int k = 0; k < 4; k++)
      if (pi_state_of(states, k) != PI_NORM) fail($sformatf("lane %0d interpreter %0d in state %0d", lane, k, pi_state_of(states, k)));
  endtask

  task automatic test_pointer();
    int skew[4];
    skew = '{0, 0, 70, 150};
    power_on();
    wait_copy(4'hF);
    top_write(TREG_GROUP, 32'h3);
    for (int lane = 0; lane < 4; lane++) program_lane(lane, STM4, 128, 1000000, 0);
    start_all(8, 9, 10, 11, skew, '{25, -1, -1, -1});
    for (int lane = 0; lane < 4; lane++) wait_service(lane, 250000);
    wait_aligned(4'h3, 60000);
    aligned_expect = 4'h3;
    fp_check = 1;
    for (int lane = 0; lane < 4; lane++) clear_counters(lane);
    fork
      begin
        apply_pointer(0, PTR_LOP, 8, 16'h000C);
        frames_out(0, 7 + 3);
        cycles(7000);
        check_pointer_counts(0, 4'hC, 0, 0, 1);
      end
      begin
        apply_pointer(1, PTR_INC, 0, 16'h0007);
        apply_pointer(1, PTR_DEC, 0, 16'h0007);
        apply_pointer(1, PTR_NDF, 100, 16'h0007);
        apply_pointer(1, PTR_AIS, 3, 16'h0007);
        frames_out(1, 2);
        apply_pointer(1, PTR_NDF, 150, 16'h0007);
        cycles(10000);
        check_pointer_counts(1, 4'h7, 1, 2, 1);
        aligned_expect = 4'h1;
        lose_and_count(1);
      end
      begin
        apply_pointer(2, PTR_INC, 0, 16'h000F);
        apply_pointer(2, PTR_DEC, 0, 16'h000F);
        apply_pointer(2, PTR_NDF, 600, 16'h000F);
        apply_pointer(2, PTR_AIS, 3, 16'h000F);
        frames_out(2, 2);
        apply_pointer(2, PTR_NDF, 650, 16'h000F);
        cycles(10000);
        check_pointer_counts(2, 4'hF, 1, 2, 1);
        lose_and_count(2);
      end
      begin
        apply_pointer(3, PTR_LOP, 8, 16'h0003);
        frames_out(3, 7 + 3);
        cycles(7000);
        check_pointer_counts(3, 4'h3, 0, 0, 1);
      end
    join
  endtask

  // AU-4 #1 of an STM-1 client carries its 16-byte J1 trace through the 48 bytes that the filter
  // needs to report it stable, and then one changed byte. Lane 0 alone runs, on a
  // recovered clock at the OTU1 word period, so that a frame takes 850 core cycles instead of
  // 14,580; only the rate check sees the difference. PI_STATE and PI_PATH are read 200 core cycles
  // after each J1 byte, about 140 words before the next H1 and H2, so each pair of reads shows the
  // state that exactly that J1 byte left.
  task automatic test_j1_trace();
    logic [31:0] state;
    logic [31:0] path;
    logic [31:0] alarm;
    vc_stream stream;
    longint first;
    longint changed;
    bit expected;
    u_client1.quiet = 1;
    u_client2.quiet = 1;
    u_client3.quiet = 1;
    u_client0.line_period = word_period(OTU1);
    power_on();
    wait_copy(4'h1);
    program_lane(0, STM1, 128, 1000000, 0);
    top_write(TREG_RATE_GATE, 32'd20);
    start_client(0, 14, 0, 0, 0.0);
    stream = client_of(0).streams[0];
    first = 0;
    changed = 0;
    for (longint j1 = 1; changed == 0 || j1 <= changed; j1++) begin
      wait (u_client0.j1_sent >= j1);
      cycles(200);
      lane_read(0, LREG_PI_STATE, state);
      lane_read(0, LREG_PI_PATH, path);

      // the filter starts with the first J1 byte after the pointer that enters NORM
      if (first == 0) begin
        if (pi_state_of(state, 0) != PI_NORM) begin
          if (path[8]) fail($sformatf("PI_PATH %08h after J1 byte %0d, with interpreter 0 in state %0d", path, j1, pi_state_of(state, 0)));
          if (j1 > 16) fail($sformatf("interpreter 0 in state %0d after %0d J1 bytes", pi_state_of(state, 0), j1));
          continue;
        end
        first = j1;
        changed = first + 48;
        stream.j1_change = 8'h04;
        stream.j1_changed = int'(changed);
      end

      // stable from the 48th byte, unstable again from the changed byte
      if (pi_state_of(state, 0) != PI_NORM) fail($sformatf("interpreter 0 in state %0d after J1 byte %0d", pi_state_of(state, 0), j1));
      expected = j1 != first + 47;
      if (path[8] != expected)
        fail($sformatf("PI_PATH %08h after J1 byte %0d, the filter's byte %0d (changed byte %0d)", path, j1, j1 - first + 1, changed - first + 1));
    end

    // the lane runs at the wrong rate for its type, so a short rate gate flags it
    top_read(TREG_ALARM, alarm);
    if (alarm[15:0] != 16'h0100) fail($sformatf("ALARM %04h, a lane at the OTU1 word rate confirmed as STM-1", alarm[15:0]));
    expect_counter(0, EVT_LOF, 0);
    expect_counter(0, EVT_B1, 0);
  endtask

  // Lane 1 leaves the group of lane 0 and joins it again, eight times. The clients are frequency-locked
  // with one bit offset, lane 1 one word ahead and its recovered clock half a word period after lane 0's.
  // Every join is then decided at a distance of zero or one word while both sides sit at LOW_MARK and
  // take their words in different cycles. The wait before each join steps through the seven cycles of
  // the OTU1 word pattern.
  task automatic test_join_zero();
    logic [31:0] value;
    logic [31:0] phase[2];
    real edge_time;
    u_client2.quiet = 1;
    u_client3.quiet = 1;
    power_on();
    wait_copy(4'h3);
    top_write(TREG_GROUP, 32'h1);
    program_lane(0, OTU1, 128, 1000000, 0);
    program_lane(1, OTU1, 128, 1000000, 0);
    start_client(0, 0, 11, 4080 - LAUNCH_LEAD, 0.0);
    start_client(1, 1, 11, 4080 - LAUNCH_LEAD + 1, 0.0);
    wait_service(0, 150000);
    wait_service(1, 150000);
    wait_aligned(4'h1, 60000);
    aligned_expect = 4'h1;
    fp_check = 1;

    // The set-up is checked, because clocks that rise together would give both sides their words in
    // the same core cycles and hide a join decided between two words.
    @(posedge rclk0);
    edge_time = $realtime;
    @(posedge rclk1);
    if ($realtime - edge_time < 0.25 * word_period(OTU1) || $realtime - edge_time > 0.75 * word_period(OTU1))
      fail($sformatf("rclk1 rises %.2f ns after rclk0, where half a word period is expected", $realtime - edge_time));

    // lane 1 is back at CENTER before each join, so that it drains to LOW_MARK first
    for (int attempt = 0; attempt < 8; attempt++) begin
      cycles(100 + 9 * attempt);
      top_write(TREG_GROUP, 32'h3);
      wait_aligned(4'h3, 20000);
      aligned_expect = 4'h3;
      cycles(300);
      aligned_expect = 4'h1;
      top_write(TREG_GROUP, 32'h1);
    end

    // the last join is held over two frame pulses
    cycles(100);
    top_write(TREG_GROUP, 32'h3);
    wait_aligned(4'h3, 20000);
    aligned_expect = 4'h3;
    repeat (2) @(negedge cclk iff map_fp);
    for (int lane = 0; lane < 2; lane++) top_read(8'(TREG_PHASE0 + lane), phase[lane]);
    if (phase[0] >= 4080 || modulo(int'(phase[1]) - int'(phase[0]), 4080) > 20)
      fail($sformatf("PHASE1 %0d after PHASE0 %0d", phase[1], phase[0]));
    top_read(TREG_ALARM, value);
    if (value[15:0] != 0) fail($sformatf("ALARM %04h after the joins", value[15:0]));
    expect_counter(1, EVT_JOIN_REFUSED, 0);
    expect_counter(1, EVT_GROUP_LEAVE, 0);
  endtask

  // miss-limit runs of the model's plan, four lanes at a time
  logic [31:0] miss_rows[0:4 * MISS_ROWS];
  int miss_plans = 0;

  task automatic read_miss_plans();
    for (int row = 0; row <= 4 * MISS_ROWS; row++) miss_rows[row] = 32'hFFFF_FFFF;
    $readmemh(MISS_CASES, miss_rows);
    while (miss_plans < MISS_ROWS && miss_rows[4 * miss_plans] !== 32'hFFFF_FFFF) miss_plans++;
    if (miss_plans == 0 || $isunknown(miss_rows[0])) fail({"no miss-limit plan read from ", MISS_CASES});
  endtask

  // string locals of tasks that run side by side are shared by the simulator, so labels are made at once
  function automatic string miss_label(input int lane, input miss_plan plan);
    return $sformatf("lane %0d, client %0d, HUNT %03h, action %0d after %0d misses, HUNT %03h", lane, plan.client, plan.hunt,
                     plan.action, plan.pending, plan.hunt_after);
  endfunction

  task automatic wait_lock(input int lane, input int rate, input miss_plan plan);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      cycles(200);
      waited += 200;
      lane_status(lane, status);
      if (waited > 4 * frame_cycles(OTU1) * words_per_sof(rate) / 4080)
        fail($sformatf("%s: STATUS %08h, no lock at rate %0d", miss_label(lane, plan), status, rate));
    end while (status[1:0] != 2'd2 || status[3:2] != 2'(rate));
  endtask

  // the check at the next frame start misses; STATUS is read well before the check after it
  task automatic miss_check(input int lane, input int rate, input int number, input bit locked, input miss_plan plan);
    logic [31:0] status;
    frame_start(lane);
    lose_frame(lane, lost_words(rate));
    cycles(600);
    lane_status(lane, status);
    if (locked && status[1:0] != 2'd2)
      fail($sformatf("%s: STATUS %08h, lock lost at missed check %0d", miss_label(lane, plan), status, number));
    if (!locked && status[1:0] == 2'd2)
      fail($sformatf("%s: STATUS %08h, still locked after missed check %0d", miss_label(lane, plan), status, number));
  endtask

  task automatic miss_settings(input int lane, input int rate, input logic [11:0] hunt, input bit step);
    lane_write(lane, LREG_CTRL, {28'd0, 2'(rate), step, 1'b0});
    lane_write(lane, LREG_HUNT, 32'(hunt));
    lane_write(lane, LREG_DWELL, step ? 32'(8 * words_per_sof(rate)) : 32'd1000000);
    lane_write(lane, LREG_CONFIRM, {8'd0, 8'd0, 8'd2, step ? 8'd255 : 8'd1});
  endtask

  // As at the lane, with reject off and the rate step from the dwell of a lock that cannot confirm.
  // The clients run at the OTU1 word period.
  task automatic miss_run(input int lane, input miss_plan plan, input int offset);
    int rate;
    int misses;
    logic [31:0] status;
    logic [63:0] count;
    rate = clients[8 * plan.client];
    allow_restart(lane);
    miss_settings(lane, rate, plan.hunt, plan.action == RATE_STEP);
    cycles(300);
    start_client(lane, plan.client, offset, 0, 0.0);
    allow_restart(lane);
    counter_clear(lane, EVT_LOF, count);
    counter_clear(lane, EVT_RATE_STEP, count);
    lane_write(lane, LREG_CTRL, {28'd0, 2'(rate), plan.action == RATE_STEP, 1'b1});
    wait_lock(lane, rate, plan);
    for (int miss = 1; miss <= plan.pending; miss++) miss_check(lane, rate, miss, 1'b1, plan);

    case (plan.action)
      HUNT_WRITE: lane_write(lane, LREG_HUNT, 32'(plan.hunt_after));
      RATE_STEP: begin
        misses = plan.pending;
        forever begin
          frame_start(lane);
          lose_frame(lane, lost_words(rate));
          misses++;
          cycles(600);
          lane_status(lane, status);
          if (status[3:2] != 2'(rate)) break;
          if (status[1:0] != 2'd2 || misses >= 14)
            fail($sformatf("%s: STATUS %08h after missed check %0d", miss_label(lane, plan), status, misses));
        end
        if (misses <= plan.pending) fail($sformatf("%s: the rate stepped after %0d missed checks", miss_label(lane, plan), misses - 1));
        if (status[1:0] != 2'd0) fail($sformatf("%s: STATUS %08h, not in hunt after the rate step", miss_label(lane, plan), status));
      end
      RCLK_RESET: begin
        allow_restart(lane);
        at_phase(0.4);
        rclk_rst_n[lane] = 1'b0;
        cycles(20);
        rclk_rst_n[lane] = 1'b1;
      end
      default: ;
    endcase

    // a leave counts no LOF, and the lane locks again with the misses dropped
    if (plan.action == RATE_STEP || plan.action == RCLK_RESET) begin
      cycles(3000);
      expect_counter(lane, EVT_LOF, 0);
      allow_restart(lane);
      miss_settings(lane, rate, plan.hunt_after, 1'b0);
      lane_write(lane, LREG_CTRL, {28'd0, 2'(rate), 1'b0, 1'b1});
      wait_lock(lane, rate, plan);
      if (plan.action == RATE_STEP) expect_counter(lane, EVT_RATE_STEP, 1);
    end

    allow_restart(lane);
    for (int miss = 1; miss <= plan.lost_at; miss++) miss_check(lane, rate, miss, miss < plan.lost_at, plan);
    cycles(3000);
    counter_read(lane, EVT_LOF, count);
    if (count != 64'(plan.lof)) fail($sformatf("%s: LOF counted %0d times, the model gives %0d", miss_label(lane, plan), count, plan.lof));
  endtask

  // Rows of the plan by lane, -1 for those left to the lane's own bench: lane 0 the OTU1 limit and
  // both HUNT writes, lane 1 STM-16, lane 2 the limits 0 and 15, lane 3 the rate step and the rclk reset.
  int miss_lane_of[12] = '{0, 1, 2, 2, 0, 0, -1, -1, 3, 3, -1, -1};
  int miss_lanes_done = 0;

  task automatic test_miss_limit();
    u_client0.line_period = word_period(OTU1);
    u_client1.line_period = word_period(OTU1);
    u_client2.line_period = word_period(OTU1);
    u_client3.line_period = word_period(OTU1);
    read_miss_plans();
    if (miss_plans != 12) fail($sformatf("%0d rows in the miss-limit plan, the bench maps 12", miss_plans));
    power_on();
    wait_copy(4'hF);
    for (int lane = 0; lane < 4; lane++) begin
      lane_write(lane, LREG_BUFFER, {2'd0, 10'd32, 10'd64, 10'd128});
      lane_center[lane] = 128;
    end
    for (int lane = 0; lane < 4; lane++) begin
      fork
        automatic int own = lane;
        begin
          for (int index = 0; index < miss_plans; index++)
            if (miss_lane_of[index] == own) miss_run(own, miss_plan_of(miss_rows, index), (7 * index + 3) % 32);
          miss_lanes_done++;
        end
      join_none
    end
    wait (miss_lanes_done == 4);
  endtask

  // enable written low with a new start rate on every confirmed lane, while map_type keeps the type
  // last confirmed
  task automatic hold_all();
    logic [1:0] types[4];
    logic [31:0] status;
    for (int lane = 0; lane < 4; lane++) begin
      allow_restart(lane);
      lane_write(lane, LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b0});
      cycles(7 * lane);
    end
    cycles(300);
    types = '{map0_type, map1_type, map2_type, map3_type};
    for (int lane = 0; lane < 4; lane++) begin
      lane_status(lane, status);
      if (status[5:2] != {2'b00, 2'(STM1)}) fail($sformatf("lane %0d STATUS %08h with enable low", lane, status));
      if (types[lane] != 2'(OTU1))
        fail($sformatf("lane %0d map_type %0d with enable low, the type last confirmed is %0d", lane, types[lane], OTU1));
    end
    framer_offsets();
  endtask

  // Lane 0 hunts at OTU1 on a quiet line and finds the pattern at each of the 32 compare offsets in
  // turn. An enable written 0 and then 1 restarts the hunt after each find, so that the next find
  // need not wait a frame for the verify to fail.
  task automatic framer_offsets();
    logic [31:0] status;
    logic [31:0] framer;
    int waited;
    u_client1.stop();
    u_client2.stop();
    u_client3.stop();
    u_client0.stop();
    lane_write(0, LREG_CTRL, {28'd0, 2'(OTU1), 1'b0, 1'b0});
    lane_write(0, LREG_CTRL, {28'd0, 2'(OTU1), 1'b0, 1'b1});
    for (int offset = 0; offset < 32; offset++) begin
      waited = 0;
      do begin
        lane_status(0, status);
        waited++;
        if (waited > 100) fail($sformatf("lane 0 STATUS %08h, not hunting at OTU1 before compare offset %0d", status, offset));
      end while (status[3:0] != {2'(OTU1), 2'd0} || !status[6]);
      u_client0.send_pattern(offset);
      waited = 0;
      do begin
        lane_status(0, status);
        waited++;
        if (waited > 100) fail($sformatf("lane 0 STATUS %08h after the pattern at compare offset %0d", status, offset));
      end while (status[1:0] != 2'd1);
      lane_read(0, LREG_FRAMER, framer);
      if (framer[4:0] != 5'(offset - 8))
        fail($sformatf("lane 0 FRAMER %08h for the pattern at compare offset %0d", framer, offset));
      lane_write(0, LREG_CTRL, {28'd0, 2'(OTU1), 1'b0, 1'b0});
      lane_write(0, LREG_CTRL, {28'd0, 2'(OTU1), 1'b0, 1'b1});
    end

    // held at STM-1, then a new start rate and the enable in one write; the hunt starts at OTU1
    lane_write(0, LREG_CTRL, {28'd0, 2'(STM1), 1'b0, 1'b0});
    waited = 0;
    do begin
      lane_status(0, status);
      waited++;
      if (waited > 200) fail($sformatf("lane 0 STATUS %08h, not held at STM-1", status));
    end while (status[3:0] != {2'(STM1), 2'd0} || !status[6]);
    lane_write(0, LREG_CTRL, {28'd0, 2'(OTU1), 1'b0, 1'b1});
    waited = 0;
    do begin
      cycles(100);
      lane_status(0, status);
      waited += 100;
      if (waited > 5000) fail($sformatf("lane 0 STATUS %08h with start_rate OTU1 written together with enable, not hunting at OTU1", status));
    end while (status[3:2] != 2'(OTU1));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh("tests/cases/clients.hex", clients);
    $readmemh("tests/cases/rate_meter.hex", rate_rows);
    $readmemh("tests/cases/false_lock.hex", false_rows);
    case (test_name)
      "workload": test_workload();
      "types": test_types();
      "stm1_rate": test_stm1_rate();
      "resets_rclk": test_resets_rclk();
      "reset_cclk": test_reset_cclk();
      "group_otu": test_group_otu();
      "group_stm16": test_group_stm16();
      "false_slow": test_false_slow();
      "pointer": test_pointer();
      "j1_trace": test_j1_trace();
      "miss_limit": test_miss_limit();
      "join_zero": test_join_zero();
      default: fail({"unknown test ", test_name});
    endcase
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
