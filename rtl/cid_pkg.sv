package cid_pkg;

  // pointer interpreters per lane (2 to 8), set after the first synthesis
  localparam int PI_COUNT = 7;

  // client types, as on sd_rate and map_type
  localparam logic [1:0] RATE_STM1 = 2'd0;
  localparam logic [1:0] RATE_STM4 = 2'd1;
  localparam logic [1:0] RATE_STM16 = 2'd2;
  localparam logic [1:0] RATE_OTU1 = 2'd3;

  // frame lengths in 32-bit words (STM-1 is handled as a double frame)
  localparam int WORDS_STM1_DOUBLE = 1215;
  localparam int WORDS_STM1_EVEN = 607;
  localparam int WORDS_STM4 = 2430;
  localparam int WORDS_STM16 = 9720;
  localparam int WORDS_OTU1 = 4080;

  // framing pattern, the last two A1 (OA1) and first two A2 (OA2) bytes
  localparam logic [31:0] FRAME_PATTERN = 32'hF6F62828;

  // elastic buffer
  localparam int BUF_WORDS = 1024;
  localparam int PTR_BITS = 11;
  localparam int MAP_LATENCY = 2;

  // rate meter gate unit in core cycles, and rclk cycles per unit by type
  localparam int RATE_UNIT = 168;
  localparam int RATE_PER_UNIT_STM1 = 7;
  localparam int RATE_PER_UNIT_STM4 = 28;
  localparam int RATE_PER_UNIT_STM16 = 112;
  localparam int RATE_PER_UNIT_OTU1 = 120;

  // lane register addresses (csr_addr)
  localparam logic [5:0] LREG_CTRL = 6'h00;
  localparam logic [5:0] LREG_HUNT = 6'h01;
  localparam logic [5:0] LREG_DWELL = 6'h02;
  localparam logic [5:0] LREG_CONFIRM = 6'h03;
  localparam logic [5:0] LREG_BUFFER = 6'h04;
  localparam logic [5:0] LREG_PATH = 6'h05;
  localparam logic [5:0] LREG_STATUS = 6'h08;
  localparam logic [5:0] LREG_PI_STATE = 6'h09;
  localparam logic [5:0] LREG_PI_PATH = 6'h0A;
  localparam logic [5:0] LREG_FILL = 6'h0B;
  localparam logic [5:0] LREG_FRAMER = 6'h0C;

  // top register addresses (packet target 4)
  localparam logic [7:0] TREG_ID = 8'h00;
  localparam logic [7:0] TREG_GROUP = 8'h01;
  localparam logic [7:0] TREG_RATE_GATE = 8'h02;
  localparam logic [7:0] TREG_RATE_TOL = 8'h03;
  localparam logic [7:0] TREG_ALARM = 8'h04;
  localparam logic [7:0] TREG_ALIGN = 8'h05;
  localparam logic [7:0] TREG_RATE_COUNT0 = 8'h08;
  localparam logic [7:0] TREG_PHASE0 = 8'h0C;
  localparam logic [31:0] CID_ID = 32'hC1D0_0001;

  // configuration packets
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_COUNT_READ = 4'h3;
  localparam logic [3:0] OP_COUNT_CLEAR = 4'h4;
  localparam logic [3:0] OP_COUNT_WRITE = 4'h5;
  localparam logic [3:0] TARGET_TOP = 4'h4;
  localparam logic [3:0] TARGET_COUNTERS = 4'h5;
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_BAD_OP = 8'h01;
  localparam logic [7:0] STATUS_BAD_TARGET = 8'h02;

  // event ids, counter index is {lane, id}
  localparam logic [5:0] EVT_LOF = 6'd0;
  localparam logic [5:0] EVT_RATE_STEP = 6'd1;
  localparam logic [5:0] EVT_B1 = 6'd2;
  localparam logic [5:0] EVT_SM_BIP = 6'd3;
  localparam logic [5:0] EVT_PM_BIP = 6'd4;
  localparam logic [5:0] EVT_JUST_POS = 6'd5;
  localparam logic [5:0] EVT_JUST_NEG = 6'd6;
  localparam logic [5:0] EVT_DISCARD = 6'd7;
  localparam logic [5:0] EVT_OVERFLOW = 6'd8;
  localparam logic [5:0] EVT_UNDERFLOW = 6'd9;
  localparam logic [5:0] EVT_REJECT = 6'd10;
  localparam logic [5:0] EVT_PI_BASE = 6'd16;
  localparam int EVT_PER_PI = 5;
  localparam int PI_EVT_B3 = 0;
  localparam int PI_EVT_INC = 1;
  localparam int PI_EVT_DEC = 2;
  localparam int PI_EVT_NDF = 3;
  localparam int PI_EVT_ALARM = 4;
  localparam logic [5:0] EVT_GROUP_LEAVE = 6'd56;
  localparam logic [5:0] EVT_JOIN_REFUSED = 6'd57;
  localparam logic [5:0] EVT_RATE_MISMATCH = 6'd58;
  localparam logic [5:0] EVT_RATE_REMOVED = 6'd59;

  // pointer interpreter states
  localparam logic [2:0] PI_START = 3'd0;
  localparam logic [2:0] PI_NORM = 3'd1;
  localparam logic [2:0] PI_AIS = 3'd2;
  localparam logic [2:0] PI_LOP = 3'd3;
  localparam logic [2:0] PI_CONC = 3'd4;
  localparam logic [2:0] PI_AISC = 3'd5;
  localparam logic [2:0] PI_LOPC = 3'd6;
  localparam logic [2:0] PI_OFF = 3'd7;

  // lane settings as held in the register bank and copied into rclk
  typedef struct packed {
    logic        enable;
    logic        auto_step;
    logic [1:0]  start_rate;
    logic [3:0]  lock_frames;
    logic [3:0]  miss_frames;
    logic [3:0]  otu_miss_frames;
    logic [23:0] dwell;
    logic [7:0]  confirm_frames;
    logic [7:0]  err_threshold;
    logic [7:0]  reject_frames;
    logic [9:0]  center;
    logic [9:0]  low_mark;
    logic [9:0]  end_margin;
    logic [7:0]  c2_expect;
  } lane_cfg_t;

endpackage
