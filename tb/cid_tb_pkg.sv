package cid_tb_pkg;

  localparam int MAX_FRAME = 38880;
  localparam int STM1 = 0;
  localparam int STM4 = 1;
  localparam int STM16 = 2;
  localparam int OTU1 = 3;
  localparam int PLAIN = 0;
  localparam int CONCAT_4C = 1;
  localparam int CONCAT_16C = 2;

  localparam int PTR_NONE = 0;
  localparam int PTR_INC = 1;
  localparam int PTR_DEC = 2;
  localparam int PTR_NDF = 3;
  localparam int PTR_AIS = 4;
  localparam int PTR_LOP = 5;

  localparam int JUST_NONE = 0;
  localparam int JUST_POS = 1;
  localparam int JUST_NEG = 2;

  localparam logic [31:0] FRAME_PATTERN = 32'hF6F62828;

  // miss-limit plan of the model
  localparam string MISS_CASES = "tests/cases/expect_miss.hex";
  localparam int MISS_ROWS = 16;
  localparam int NO_ACTION = 0;
  localparam int HUNT_WRITE = 1;
  localparam int RATE_STEP = 2;
  localparam int RCLK_RESET = 3;
  localparam int CCLK_RESET = 4;
  localparam int ENABLE_LOW = 5;
  localparam logic [31:0] HUNT_RESET = 32'h0000_0542;

  typedef struct {
    int client;
    logic [11:0] hunt;
    int action;
    int pending;
    logic [11:0] hunt_after;
    int lof;
    int lost_at;
  } miss_plan;

  // word periods are 24, 6, 3/2 and 7/5 core cycles, so that the rate meter counts exactly
  real core_period = 8.573;

  function automatic real word_period(int rate);
    case (rate)
      STM1: return core_period * 24.0;
      STM4: return core_period * 6.0;
      STM16: return core_period * 1.5;
      default: return core_period * 1.4;
    endcase
  endfunction

  function automatic int words_per_sof(int rate);
    case (rate)
      STM1: return 1215;
      STM4: return 2430;
      STM16: return 9720;
      default: return 4080;
    endcase
  endfunction

  // words at a frame start that take the whole framing pattern with them
  function automatic int lost_words(int rate);
    int pattern_bytes;
    pattern_bytes = (rate == OTU1) ? 1 : 3 * ((rate == STM1) ? 1 : (rate == STM4) ? 4 : 16) - 2;
    return (pattern_bytes + 7) / 4 + 1;
  endfunction

  function automatic miss_plan miss_plan_of(logic [31:0] rows[0:4 * MISS_ROWS], int index);
    miss_plan plan;
    plan.client = int'(rows[4 * index]);
    plan.hunt = rows[4 * index + 1][11:0];
    plan.action = int'(rows[4 * index + 2][31:28]);
    plan.pending = int'(rows[4 * index + 2][23:16]);
    plan.hunt_after = rows[4 * index + 2][11:0];
    plan.lof = int'(rows[4 * index + 3][31:16]);
    plan.lost_at = int'(rows[4 * index + 3][15:0]);
    return plan;
  endfunction

  function automatic int modulo(int value, int base);
    int result;
    result = value % base;
    if (result < 0) result += base;
    return result;
  endfunction

  function automatic int unsigned crc32_byte(int unsigned crc, byte unsigned value);
    int unsigned result;
    result = crc ^ 32'(value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (result[0]) result = (result >> 1) ^ 32'hEDB88320;
      else result = result >> 1;
    end
    return result;
  endfunction

  function automatic byte unsigned bit_count(byte unsigned value);
    byte unsigned total;
    total = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) total += 8'(value[bit_index]);
    return total;
  endfunction

  class vc_stream;
    int width;
    int size;
    int pointer;
    int unsigned payload_count;
    int unsigned payload_start;
    bit repeat_frames;
    int position;
    int frame;
    byte unsigned bip_running;
    byte unsigned bip_last;
    byte unsigned b3_flip;
    int j1_changed;
    byte unsigned j1_change;
    int unsigned payload_word;
    int payload_index;

    function new(int width_in, int pointer_in, int unsigned payload_in, bit repeat_in);
      width = width_in;
      size = 2349 * width_in;
      pointer = pointer_in;
      payload_count = payload_in;
      payload_start = payload_in;
      repeat_frames = repeat_in;
      position = 0;
      frame = 0;
      bip_running = 0;
      bip_last = 0;
      b3_flip = 0;
      j1_changed = -1;
      j1_change = 0;
      payload_word = 0;
      payload_index = 0;
    endfunction

    function void align(int period_position);
      position = modulo(period_position - 3 * width * pointer, size);
    endfunction

    function byte unsigned next_byte();
      byte unsigned value;
      byte unsigned trace[16];
      int columns;
      int row;
      int column;
      int frame_number;
      trace = '{8'h80, 8'h43, 8'h45, 8'h4C, 8'h4F, 8'h53, 8'h49, 8'h41,
                8'h2D, 8'h43, 8'h49, 8'h44, 8'h20, 8'h20, 8'h20, 8'h20};
      if (position == 0) begin
        bip_last = bip_running;
        bip_running = 0;
        frame++;
        if (repeat_frames) begin
          payload_count = payload_start;
          payload_index = 0;
        end
      end
      columns = 261 * width;
      row = position / columns;
      column = position % columns;
      frame_number = repeat_frames ? 0 : frame;
      if (column == 0) begin
        case (row)
          0: value = trace[frame_number % 16] ^ ((frame == j1_changed) ? j1_change : 8'h00);
          1: value = bip_last ^ b3_flip;
          2: value = 8'h02;
          5: value = 8'(frame_number % 4);
          default: value = 8'h00;
        endcase
        if (row == 1) b3_flip = 0;
      end else if (column < width) begin
        value = 8'h00;
      end else begin
        if (payload_index == 0) begin
          payload_word = payload_count;
          payload_count = payload_count + 1;
        end
        value = 8'(payload_word >> (24 - 8 * payload_index));
        payload_index = (payload_index + 1) % 4;
      end
      position = (position + 1) % size;
      return value;
    endfunction

    function void account(byte unsigned value);
      bip_running ^= value;
    endfunction
  endclass

  class line_client;
    int rate;
    int n;
    int length;
    int row_length;
    int structure;
    bit repeat_frames;
    int false_at;
    int false_start;
    int false_check;
    byte unsigned false_window_bip;
    byte unsigned false_head;
    byte unsigned false_tail_older;
    byte unsigned false_tail_last;
    byte unsigned scrambler[];
    byte unsigned plain[];
    byte unsigned line[];
    int frame_count;
    int j1_address;

    // STM-N state
    byte unsigned b1_last;
    byte unsigned b1_flip;
    int command[16];
    int command_value[16];
    int ais_frames[16];
    int lop_frames[16];
    bit pending[16];
    int pending_period[16];
    int pending_slot[16];
    logic [9:0] pointer_error[16];
    vc_stream streams[16];
    int stream_of_position[16];
    int heads[16];
    int rank[16];
    int groups;
    int seed_value;
    logic [15:0] ndf_mask;

    // OTU1 state
    byte unsigned bip_older;
    byte unsigned bip_newer;
    byte unsigned sm_flip;
    byte unsigned pm_flip;
    int justification;
    int unsigned payload_count;
    int unsigned payload_word;
    int payload_index;

    function new(int rate_in, int structure_in, int pointer_in, int seed, bit repeat_in, int false_at_in);
      int width;
      int state;
      int scrambled;
      seed_value = seed;
      ndf_mask = '0;
      rate = rate_in;
      structure = structure_in;
      repeat_frames = repeat_in;
      false_at = false_at_in;
      frame_count = 0;
      j1_address = -1;
      plain = new[MAX_FRAME];
      line = new[MAX_FRAME];
      if (rate == OTU1) begin
        length = 16320;
        row_length = 4080;
        scrambled = length - 6;
        scrambler = new[scrambled];
        state = 16'hFFFF;
        for (int index = 0; index < scrambled; index++) begin
          byte unsigned value;
          value = 0;
          for (int bit_index = 0; bit_index < 8; bit_index++) begin
            value = {value[6:0], 1'(state >> 15)};
            state = ((state << 1) | (((state >> 15) ^ (state >> 11) ^ (state >> 2) ^ state) & 1)) & 16'hFFFF;
          end
          scrambler[index] = value;
        end
        bip_older = 0;
        bip_newer = 0;
        sm_flip = 0;
        pm_flip = 0;
        justification = JUST_NONE;
        payload_count = (seed << 28) | (1 << 27);
        payload_word = 0;
        payload_index = 0;
      end else begin
        n = (rate == STM1) ? 1 : (rate == STM4) ? 4 : 16;
        length = 2430 * n;
        row_length = 270 * n;
        false_start = false_at - (3 * n - 2);
        false_check = (false_at >= 0) ? false_start + 270 * n - length : -1;
        false_window_bip = 0;
        false_head = 0;
        false_tail_older = 0;
        false_tail_last = 0;
        scrambled = length - 9 * n;
        scrambler = new[scrambled];
        state = 7'h7F;
        for (int index = 0; index < scrambled; index++) begin
          byte unsigned value;
          value = 0;
          for (int bit_index = 0; bit_index < 8; bit_index++) begin
            value = {value[6:0], 1'(state >> 6)};
            state = ((state << 1) | (((state >> 6) ^ (state >> 5)) & 1)) & 7'h7F;
          end
          scrambler[index] = value;
        end
        b1_last = 0;
        b1_flip = 0;
        for (int group = 0; group < 16; group++) begin
          command[group] = PTR_NONE;
          command_value[group] = 0;
          ais_frames[group] = 0;
          lop_frames[group] = 0;
          pending[group] = 0;
          pointer_error[group] = '0;
        end
        width = (structure == CONCAT_4C) ? 4 : (structure == CONCAT_16C) ? 16 : 1;
        if (n == 1) width = 1;
        groups = n / width;
        for (int j = 0; j < n; j++) begin
          if (width == 1) stream_of_position[j] = j;
          else if (width == n) stream_of_position[j] = 0;
          else stream_of_position[j] = j % groups;
        end
        for (int group = 0; group < groups; group++) begin
          streams[group] = new(width, (pointer_in + 87 * group) % 783,
                               (seed << 28) | (group << 22), repeat_in);
          streams[group].align(6 * 261 * width);
          heads[group] = -1;
          for (int j = n - 1; j >= 0; j--) if (stream_of_position[j] == group) heads[group] = j;
        end
        for (int j = 0; j < n; j++) begin
          rank[j] = 0;
          for (int p = 0; p < j; p++) if (stream_of_position[p] == stream_of_position[j]) rank[j]++;
        end
      end
    endfunction

    function void pointer_bytes(int position, output byte unsigned h1, output byte unsigned h2);
      int group;
      int value;
      int ndf;
      group = stream_of_position[position];
      if (ais_frames[group] > 0) begin
        h1 = 8'hFF;
        h2 = 8'hFF;
        return;
      end
      if (position != heads[group]) begin
        h1 = 8'h9B;
        h2 = 8'hFF;
        return;
      end
      value = streams[group].pointer;
      ndf = ndf_mask[position] ? 9 : 6;
      if (lop_frames[group] > 0) ndf = 0;
      else if (command[group] == PTR_INC) value ^= 10'h2AA;
      else if (command[group] == PTR_DEC) value ^= 10'h155;
      else if (command[group] == PTR_NDF) ndf = 9;
      value ^= int'(pointer_error[group]);
      h1 = 8'((ndf << 4) | (2 << 2) | ((value >> 8) & 3));
      h2 = 8'(value & 8'hFF);
    endfunction

    function void place(int group, int address, int period, int slot);
      byte unsigned value;
      vc_stream stream;
      stream = streams[group];
      if (pending[group] && period == pending_period[group] && slot == pending_slot[group]) begin
        stream.position = 0;
        pending[group] = 0;
      end
      value = stream.next_byte();
      if (group == 0 && stream.position == 1) j1_address = address;
      if (false_at >= 0 && address >= false_at && address < false_at + 4)
        value = 8'(FRAME_PATTERN >> (24 - 8 * (address - false_at))) ^ scrambler[address - 9 * n];

      // every bit of B1 is wrong for a lane that locks on the false frame start
      if (address == false_check)
        value = ~false_window_bip ^ scrambler[270 * n - 9 * n] ^ scrambler[address - 9 * n];
      plain[address] = value;
      stream.account(value);
    endfunction

    function void sdh_frame();
      int base;
      int period;
      int row_offset;
      int row_base;
      int j;
      int group;
      int slot;
      int address;
      byte unsigned h1;
      byte unsigned h2;
      byte unsigned bip;
      false_window_bip = false_tail_older ^ false_head;
      j1_address = -1;

      // commands taking effect in this frame
      for (group = 0; group < groups; group++) begin
        if (command[group] == PTR_NDF) begin
          streams[group].pointer = command_value[group];
          pending[group] = 1;
          pending_period[group] = frame_count;
          pending_slot[group] = 3 * streams[group].width * streams[group].pointer;
        end else if (command[group] == PTR_AIS) begin
          ais_frames[group] = command_value[group];
        end else if (command[group] == PTR_LOP) begin
          lop_frames[group] = command_value[group];
        end
      end

      for (int index = 0; index < length; index++) plain[index] = 0;

      // section overhead, row 1
      for (int column = 0; column < 3 * n; column++) begin
        plain[column] = 8'hF6;
        plain[3 * n + column] = 8'h28;
      end
      plain[6 * n] = 8'h01;
      for (int column = 6 * n + 1; column < 9 * n; column++) plain[column] = 8'hAA;

      // pointers, row 4
      base = 3 * row_length;
      for (int position = 0; position < n; position++) begin
        pointer_bytes(position, h1, h2);
        plain[base + position] = h1;
        plain[base + n + position] = 8'h9B;
        plain[base + 2 * n + position] = 8'h9B;
        plain[base + 3 * n + position] = h2;
        plain[base + 4 * n + position] = 8'hFF;
        plain[base + 5 * n + position] = 8'hFF;
        for (int k = 0; k < 3; k++)
          plain[base + (6 + k) * n + position] = (ais_frames[stream_of_position[position]] > 0) ? 8'hFF : 8'h00;
      end

      // payload and justification opportunities, in time order
      for (int row = 0; row < 9; row++) begin
        period = (row >= 3) ? frame_count : frame_count - 1;
        row_offset = (row >= 3) ? row - 3 : row + 6;
        row_base = row * row_length;
        if (row == 3) begin
          for (int k = 0; k < 3; k++)
            for (int position = 0; position < n; position++) begin
              group = stream_of_position[position];
              if (command[group] == PTR_DEC && ais_frames[group] == 0) place(group, base + (6 + k) * n + position, period, -1);
            end
        end
        for (int column = 9 * n; column < row_length; column++) begin
          j = (column - 9 * n) % n;
          group = stream_of_position[j];
          address = row_base + column;
          slot = (row_offset * 261 + (column - 9 * n) / n) * streams[group].width + rank[j];
          if (ais_frames[group] > 0) begin
            plain[address] = 8'hFF;
            continue;
          end
          if (command[group] == PTR_INC && row == 3 && slot < 3 * streams[group].width) continue;
          place(group, address, period, slot);
        end
      end

      // B1 and scrambling
      plain[row_length] = b1_last ^ b1_flip;
      b1_flip = 0;
      bip = 0;
      for (int index = 0; index < length; index++) begin
        if (index >= 9 * n) line[index] = plain[index] ^ scrambler[index - 9 * n];
        else line[index] = plain[index];
        bip ^= line[index];
      end
      b1_last = bip;
      if (false_at >= 0) begin
        false_head = 0;
        for (int index = 0; index < false_start; index++) false_head ^= line[index];
        false_tail_older = false_tail_last;
        false_tail_last = bip ^ false_head;
      end

      // pointer state after this frame
      for (group = 0; group < groups; group++) begin
        if (command[group] == PTR_INC) streams[group].pointer = (streams[group].pointer + 1) % 783;
        else if (command[group] == PTR_DEC) streams[group].pointer = (streams[group].pointer + 782) % 783;
        if (ais_frames[group] > 0) ais_frames[group]--;
        if (lop_frames[group] > 0) lop_frames[group]--;
        command[group] = PTR_NONE;
        pointer_error[group] = '0;
      end
      ndf_mask = '0;
    endfunction

    // every AU-4 carries a VC-4 of its own from the next frame on; the new ones start with NDF
    function void reprovision_plain();
      vc_stream head0;
      head0 = streams[0];
      head0.width = 1;
      head0.size = 2349;
      head0.position = head0.position % 2349;
      pending[0] = 1;
      pending_period[0] = frame_count;
      pending_slot[0] = 3 * head0.pointer;
      groups = n;
      for (int j = 0; j < n; j++) begin
        stream_of_position[j] = j;
        heads[j] = j;
        rank[j] = 0;
      end
      for (int j = 1; j < n; j++) begin
        streams[j] = new(1, (head0.pointer + 87 * j) % 783, (seed_value << 28) | (j << 22), repeat_frames);
        streams[j].align(6 * 261);
        ndf_mask[j] = 1'b1;
      end
    endfunction

    function byte unsigned payload_byte();
      byte unsigned value;
      if (payload_index == 0) begin
        payload_word = payload_count;
        payload_count = payload_count + 1;
      end
      value = 8'(payload_word >> (24 - 8 * payload_index));
      payload_index = (payload_index + 1) % 4;
      return value;
    endfunction

    function void otu_frame();
      byte unsigned jc;
      byte unsigned bip;
      int row_base;
      for (int index = 0; index < length; index++) plain[index] = 0;
      for (int column = 0; column < 3; column++) begin
        plain[column] = 8'hF6;
        plain[3 + column] = 8'h28;
      end
      plain[6] = 8'(frame_count);
      plain[8] = bip_older ^ sm_flip;
      plain[2 * row_length + 10] = bip_older ^ pm_flip;
      sm_flip = 0;
      pm_flip = 0;
      jc = (justification == JUST_NEG) ? 8'h01 : (justification == JUST_POS) ? 8'h03 : 8'h00;
      for (int row = 0; row < 3; row++) plain[row * row_length + 15] = jc;
      plain[3 * row_length + 14] = (frame_count % 256 == 0) ? 8'h02 : 8'h00;

      // OPU1 payload, NJO and PJO in time order
      for (int row = 0; row < 4; row++) begin
        row_base = row * row_length;
        if (row == 3 && justification == JUST_NEG) plain[row_base + 15] = payload_byte();
        for (int column = 16; column < 3824; column++) begin
          if (row == 3 && column == 16 && justification == JUST_POS) continue;
          plain[row_base + column] = payload_byte();
        end
      end

      bip = 0;
      for (int row = 0; row < 4; row++)
        for (int column = 14; column < 3824; column++) bip ^= plain[row * row_length + column];
      bip_older = bip_newer;
      bip_newer = bip;

      for (int index = 0; index < length; index++) begin
        if (index >= 6) line[index] = plain[index] ^ scrambler[index - 6];
        else line[index] = plain[index];
      end
      justification = JUST_NONE;
    endfunction

    function void frame();
      if (rate == OTU1) otu_frame();
      else sdh_frame();
      frame_count++;
    endfunction
  endclass

endpackage
