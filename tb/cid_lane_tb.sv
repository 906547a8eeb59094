`timescale 1ns/1ps

module cid_lane_tb;

  localparam logic [5:0] LREG_HUNT = 6'h01;
  localparam logic [5:0] LREG_DWELL = 6'h02;
  localparam logic [5:0] LREG_STATUS = 6'h08;
  localparam logic [31:0] HUNT_RESET = 32'h0000_0042;
  localparam logic [31:0] DWELL_RESET = 32'h000F_FFFF;
  localparam real RCLK_PERIOD = 12.003;

  logic        cclk = 1'b0;
  logic        rclk = 1'b0;
  logic        cclk_rst_n = 1'b1;
  logic        rclk_rst_n = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] sd_data = '0;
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
    .aln_advance(1'b0),
    .aln_member(1'b0),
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
    .evt_ready(1'b1),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  string test_name = "";
  real cclk_period = 8.573;

  // clocks, with rclk edges never close to cclk edges
  initial begin
    real next_edge;
    if (!$value$plusargs("period_ns=%f", cclk_period)) cclk_period = 8.573;
    next_edge = 1.7;
    forever begin
      #(next_edge - $realtime);
      cclk = ~cclk;
      next_edge += cclk_period / 2.0;
    end
  end

  initial begin
    real next_edge;
    next_edge = 4.3;
    forever begin
      #(next_edge - $realtime);
      rclk = ~rclk;
      next_edge += RCLK_PERIOD / 2.0;
    end
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %.3f ns: %s", test_name, $realtime, message);
    $finish;
  endfunction

  initial begin
    #(50_000);
    fail("watchdog: the run did not finish in 50 us of simulated time");
  end

  // Resets start high so that their falling edge reaches every flop, and clock gates are held open
  // meanwhile, because a flop behind a closed gate is cleared only by a reset edge.
  task automatic power_on();
    #(1);
    cclk_rst_n = 1'b0;
    rclk_rst_n = 1'b0;
    scan_en = 1'b1;
    #(200);
    scan_en = 1'b0;
    #(10);
    rclk_rst_n = 1'b1;
    #(3.1);
    cclk_rst_n = 1'b1;
    repeat (20) @(posedge cclk);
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

  // register bus, driven 1 ns after a rising edge and held until the next
  task automatic csr_drive(input bit valid, input bit write, input logic [5:0] address, input logic [31:0] data);
    csr_valid = valid;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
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

  task automatic assert_cclk();
    @(negedge cclk);
    #(0.3 * cclk_period);
    cclk_rst_n = 1'b0;
    #(0.01);
    expect_core_quiet("at the assertion of cclk_rst_n");
    repeat (3) @(posedge cclk);
  endtask

  // Reads of HUNT at every edge from edge 0: only those from the first edge at which the domain
  // acts are answered. In functional mode that is edge 3, in scan mode edge 1.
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
  endtask

  // a write at the edge before the domain acts is ignored, one at that edge takes effect
  task automatic cclk_writes(input real where, input int first);
    assert_cclk();
    #(1);
    if (first == 1) csr_drive(1'b1, 1'b1, LREG_HUNT, 32'h0000_0037);
    @(posedge cclk);
    schedule_release(1'b1, where, cclk_period);
    for (int edge_number = 1; edge_number <= first + 3; edge_number++) begin
      #(1);
      if (edge_number - 1 == first + 1)
        expect_read($sformatf("HUNT written at edge %0d of a release %.2f ns from edge 0", first - 1, where), HUNT_RESET);
      if (edge_number - 1 == first + 2)
        expect_read($sformatf("DWELL written at edge %0d of a release %.2f ns from edge 0", first, where), 32'h0012_3456);
      if (edge_number == first - 1) csr_drive(1'b1, 1'b1, LREG_HUNT, 32'h0000_0037);
      else if (edge_number == first) csr_drive(1'b1, 1'b1, LREG_DWELL, 32'h0012_3456);
      else if (edge_number == first + 1) csr_drive(1'b1, 1'b0, LREG_HUNT, '0);
      else if (edge_number == first + 2) csr_drive(1'b1, 1'b0, LREG_DWELL, '0);
      else csr_drive(1'b0, 1'b0, '0, '0);
      @(posedge cclk);
    end
    #(1);
    csr_drive(1'b0, 1'b0, '0, '0);
  endtask

  // rate_gray reads 0 until the domain acts, then counts rclk edges one edge late
  task automatic rclk_release(input real where, input int first);
    logic [15:0] expected;
    @(negedge rclk);
    #(0.3 * RCLK_PERIOD);
    rclk_rst_n = 1'b0;
    #(0.01);
    if (rate_gray !== 16'd0) fail($sformatf("rate_gray %04h at the assertion of rclk_rst_n", rate_gray));
    repeat (3) @(posedge rclk);
    schedule_release(1'b0, where, RCLK_PERIOD);
    for (int edge_number = 1; edge_number <= first + 2; edge_number++) begin
      @(posedge rclk);
      #(1);
      expected = (edge_number <= first) ? 16'd0 : 16'(edge_number - first) ^ 16'((edge_number - first) >> 1);
      if (rate_gray !== expected)
        fail($sformatf("rate_gray %04h after edge %0d of a release %.2f ns from edge 0, expected %04h", rate_gray,
                       edge_number, where, expected));
    end
  endtask

  // the bank's copy in rclk is complete again after the last reset
  task automatic expect_copy();
    int waited;
    waited = 0;
    forever begin
      repeat (20) @(posedge cclk);
      #(1);
      csr_drive(1'b1, 1'b0, LREG_STATUS, '0);
      @(posedge cclk);
      #(1);
      csr_drive(1'b0, 1'b0, '0, '0);
      if (csr_rvalid === 1'b1 && csr_rdata[6] === 1'b1) break;
      waited += 21;
      if (waited > 2000) fail($sformatf("STATUS %08h, the copy is not complete 2,000 cycles after the last reset", csr_rdata));
    end
  endtask

  task automatic releases(input int first);
    real places[3];
    places = '{-0.1, 0.1, 0.45 * cclk_period};
    for (int index = 0; index < 3; index++) cclk_reads(places[index], first);
    for (int index = 0; index < 3; index++) cclk_writes(places[index], first);
    places = '{-0.1, 0.1, 0.45 * RCLK_PERIOD};
    for (int index = 0; index < 3; index++) rclk_release(places[index], first);
    expect_copy();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "resets";
    case (test_name)
      "resets": begin
        power_on();
        releases(3);
      end
      "scan_resets": begin
        scan_mode = 1'b1;
        power_on();
        releases(1);
      end
      default: fail({"unknown test ", test_name});
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
