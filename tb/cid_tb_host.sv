module cid_tb_host import cid_pkg::*; (
  input  logic        cclk,
  input  logic        cclk_rst_n,
  output logic [31:0] cfg_in_data,
  output logic        cfg_in_valid,
  input  logic        cfg_in_ready,
  input  logic [31:0] cfg_out_data,
  input  logic        cfg_out_valid,
  output logic        cfg_out_ready
);

  localparam int TIMEOUT = 4000;

  logic [31:0] responses[$];
  bit busy = 0;
  bit stall = 0;
  bit verbose;
  longint transfers = 0;

  initial begin
    cfg_in_data = '0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;
    verbose = $test$plusargs("verbose");
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL host at %.1f ns: %s", $realtime, message);
    $finish;
  endfunction

  // Every port is driven and sampled at the falling edge, so the values hold until the next rising
  // one. Words seen before the core reset has acted are not responses, so they are dropped.
  always @(negedge cclk) begin
    cfg_out_ready = stall ? 1'($urandom_range(0, 1)) : 1'b1;
    if (cclk_rst_n !== 1'b1) begin
      responses.delete();
    end else if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      responses.push_back(cfg_out_data);
      if (verbose) $display("%0t response %08h", $time, cfg_out_data);
    end
  end

  task automatic acquire();
    while (busy) @(posedge cclk);
    busy = 1;
  endtask

  task automatic release_port();
    busy = 0;
  endtask

  task automatic put(input logic [31:0] word);
    int waited;
    waited = 0;
    forever begin
      @(negedge cclk);
      cfg_in_data = word;
      cfg_in_valid = 1'b1;
      #(0.5);
      if (cfg_in_ready) break;
      waited++;
      if (waited > TIMEOUT) fail($sformatf("request word %08h not accepted", word));
    end
    if (verbose) $display("%0t request %08h", $time, word);
    transfers++;
    @(posedge cclk);
    #(0.5);
    cfg_in_valid = 1'b0;
  endtask

  task automatic get(output logic [31:0] word);
    int waited;
    waited = 0;
    while (responses.size() == 0) begin
      @(negedge cclk);
      waited++;
      if (waited > TIMEOUT) fail("no response word");
    end
    word = responses.pop_front();
  endtask

  task automatic check_header(input logic [31:0] header, input logic [3:0] op, input logic [3:0] target,
                              input logic [7:0] address);
    if (header[31:28] != op || header[27:24] != target || header[23:16] != STATUS_OK || header[7:0] != address)
      fail($sformatf("response header %08h to op %0d target %0d address %02h", header, op, target, address));
  endtask

  task automatic write(input int target, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] header;
    acquire();
    put({OP_WRITE, 4'(target), 8'h00, 8'h00, address});
    put(data);
    get(header);
    check_header(header, OP_WRITE, 4'(target), address);
    release_port();
  endtask

  task automatic read(input int target, input logic [7:0] address, output logic [31:0] data);
    logic [31:0] header;
    acquire();
    put({OP_READ, 4'(target), 8'h00, 8'h00, address});
    get(header);
    check_header(header, OP_READ, 4'(target), address);
    get(data);
    release_port();
  endtask

  task automatic counter(input logic [3:0] op, input logic [7:0] index, input logic [63:0] value,
                         output logic [63:0] result);
    logic [31:0] header;
    logic [31:0] low;
    logic [31:0] high;
    acquire();
    put({op, TARGET_COUNTERS, 8'h00, 8'h00, index});
    if (op == OP_COUNT_WRITE) begin
      put(value[31:0]);
      put(value[63:32]);
    end
    get(header);
    check_header(header, op, TARGET_COUNTERS, index);
    result = '0;
    if (op != OP_COUNT_WRITE) begin
      get(low);
      get(high);
      result = {high, low};
    end
    release_port();
  endtask

  // a refused request: the words its op defines are taken and dropped, and the answer is the header alone
  task automatic refused(input logic [31:0] header, input int words, input logic [7:0] status);
    logic [31:0] response;
    acquire();
    put(header);
    for (int index = 0; index < words; index++) put(32'h5A5A_0000 | 32'(index));
    get(response);
    if (response[31:24] != header[31:24] || response[23:16] != status || response[7:0] != header[7:0])
      fail($sformatf("response %08h to refused request %08h, expected status %0d", response, header, status));
    release_port();
  endtask

  // a read whose response header is checked for op, target and status only
  task automatic read_loose(input int target, input logic [7:0] address, output logic [31:0] data);
    logic [31:0] header;
    acquire();
    put({OP_READ, 4'(target), 8'h00, 8'h00, address});
    get(header);
    if (header[31:28] != OP_READ || header[27:24] != 4'(target) || header[23:16] != STATUS_OK)
      fail($sformatf("response header %08h to a read of target %0d address %02h", header, target, address));
    get(data);
    release_port();
  endtask

  // a request presented from the first cycle after a reset, before ready can be high
  task automatic read_at_once(input int target, input logic [7:0] address, output logic [31:0] data);
    logic [31:0] header;
    acquire();
    cfg_in_data = {OP_READ, 4'(target), 8'h00, 8'h00, address};
    cfg_in_valid = 1'b1;
    put({OP_READ, 4'(target), 8'h00, 8'h00, address});
    get(header);
    check_header(header, OP_READ, 4'(target), address);
    get(data);
    release_port();
  endtask

endmodule
