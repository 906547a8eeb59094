module cid_tb_client import cid_tb_pkg::*; (
  input  logic        cclk,
  output logic        rclk,
  output logic [31:0] sd_data,
  input  logic [1:0]  sd_rate,
  input  logic [31:0] map_data,
  input  logic        map_valid,
  input  logic        map_sof,
  input  logic [1:0]  map_type
);

  localparam int HISTORY = 65536;
  localparam int SEARCH = 24000;
  localparam int CANDIDATES = 8;

  line_client client;
  int lane;
  int client_rate;
  int bit_offset = 0;
  real ppm = 0.0;
  real line_period = 0.0;
  real clock_period = 0.0;
  bit quiet = 0;
  bit running = 0;
  bit crc_checked = 1;
  int unsigned crc_state;
  int unsigned crc_expected;
  int crc_frames;

  // line word source
  byte unsigned pending_bytes[$];
  bit pending_j1[$];
  longint j1_sent = 0;
  int random_words = 0;
  int flipped_words = 0;
  logic [31:0] previous_word = '0;
  logic [31:0] history_word[HISTORY];
  bit history_sof[HISTORY];
  logic [31:0] shifted_word[HISTORY];
  bit shifted_sof[HISTORY];
  int previous_position;
  longint history_count = 0;
  int skip_words;
  real stream_time;
  real word_ns;
  int head_offset;

  // mapper check
  bit in_run = 0;
  longint candidate[CANDIDATES];
  bit candidate_shifted[CANDIDATES];
  int candidate_count = 0;
  longint last_index = -1;
  longint restart_floor = 0;
  bit restart_allowed = 0;
  longint delivered = 0;
  longint runs = 0;
  longint sof_seen = 0;

  initial begin
    rclk = 1'b0;
    sd_data = '0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL lane %0d at %.1f ns: %s", lane, $realtime, message);
    $finish;
  endfunction

  // client set-up, from a row of the model's client table
  task automatic start(input int lane_in, input int row[8], input int offset_in, input int skew_words, input real ppm_in);
    lane = lane_in;
    client = new(row[0], row[1], row[2], row[3], row[4] != 0, (row[5] != 0) ? row[5] : -1);
    client_rate = row[0];
    crc_expected = row[6];
    crc_state = 32'hFFFF_FFFF;
    crc_frames = 0;
    crc_checked = 0;
    bit_offset = offset_in;
    ppm = ppm_in;
    skip_words = skew_words;
    word_ns = word_period_of(row[0]) * (1.0 + ppm_in * 1.0e-6);
    stream_time = $realtime;
    pending_bytes.delete();
    pending_j1.delete();
    head_offset = 0;
    running = 1;
  endtask

  function automatic logic [31:0] next_line_word(output bit sof, output int position);
    logic [31:0] word;
    forever begin
      if (pending_bytes.size() < 4) begin
        client.frame();
        for (int index = 0; index < client.length; index++) begin
          pending_bytes.push_back(client.line[index]);
          pending_j1.push_back(index == client.j1_address);
          if (crc_frames < 3) crc_state = crc32_byte(crc_state, client.line[index]);
        end
        if (crc_frames < 3) crc_frames++;
        if (crc_frames == 3 && !crc_checked) begin
          crc_checked = 1;
          if (~crc_state != crc_expected)
            fail($sformatf("generator CRC %08h differs from the model's %08h", ~crc_state, crc_expected));
        end
      end
      word = {pending_bytes[0], pending_bytes[1], pending_bytes[2], pending_bytes[3]};
      for (int index = 0; index < 4; index++) begin
        void'(pending_bytes.pop_front());
        if (pending_j1.pop_front()) j1_sent++;
      end
      sof = (head_offset == 0);
      position = head_offset;
      head_offset = (head_offset + 4) % client.length;
      if (skip_words > 0) begin
        skip_words--;
        continue;
      end
      return word;
    end
  endfunction

  // a word period other than the client's own, for a run that needs many frames
  function automatic real word_period_of(input int rate);
    return (line_period > 0.0) ? line_period : word_period(rate);
  endfunction

  // The word rate follows sd_rate, and a client is recovered only at its own rate. Edges lie on a
  // grid of the half period from time zero, so that lanes at one rate share their edges whatever
  // rates they stepped through; that halves the simulation time of OTU1 lanes. A quiet lane gets
  // no recovered clock at all. A clock_period holds the recovered clock at one period whatever
  // sd_rate asks for.
  initial begin
    real half;
    real next_edge;
    forever begin
      if (clock_period > 0.0) half = clock_period / 2.0;
      else if (running && sd_rate == 2'(client_rate)) half = word_period_of(client_rate) * (1.0 + ppm * 1.0e-6) / 2.0;
      else half = word_period(int'(sd_rate)) / 2.0;
      next_edge = ($floor($realtime / half + 0.5) + 1.0) * half;
      #(next_edge - $realtime);
      if (quiet) wait (!quiet);
      rclk = 1'b1;
      next_edge += half;
      #(next_edge - $realtime);
      rclk = 1'b0;
    end
  end

  // data changes on the falling edge, half a cycle from the sampling edge
  always @(negedge rclk) begin
    logic [31:0] word;
    bit sof;
    int position;
    int slot;
    if (running) begin
      if (sd_rate == 2'(client_rate)) begin
        word = next_line_word(sof, position);
        stream_time += word_ns;

        // a lost frame keeps its word positions, so a lane still in lock marks frame starts there
        if (random_words > 0) begin
          word = $urandom;
          random_words--;
        end
        if (flipped_words > 0) begin
          word[0] = ~word[0];
          flipped_words--;
        end
      end else begin
        while (stream_time + word_ns <= $realtime) begin
          void'(next_line_word(sof, position));
          stream_time += word_ns;
        end
        word = $urandom;
        sof = 0;
        position = -1;
      end
      slot = int'(history_count % HISTORY);
      history_word[slot] = word;
      history_sof[slot] = sof;

      // an STM-1 lane may take the odd frame, which starts at bit 16, as its word grid
      if (history_count > 0) begin
        slot = int'((history_count - 1) % HISTORY);
        shifted_word[slot] = {previous_word[15:0], word[31:16]};
        shifted_sof[slot] = client_rate == STM1 && previous_position == client.length - 2;
      end
      previous_position = position;
      history_count++;
      sd_data <= 32'({previous_word, word} >> bit_offset);
      previous_word = word;
    end
  end

  function automatic logic [31:0] word_at(input longint index, input bit shifted);
    return shifted ? shifted_word[int'(index % HISTORY)] : history_word[int'(index % HISTORY)];
  endfunction

  function automatic bit sof_at(input longint index, input bit shifted);
    return shifted ? shifted_sof[int'(index % HISTORY)] : history_sof[int'(index % HISTORY)];
  endfunction

  // frame-start words are those at the start of a frame that begins on a word boundary
  function automatic void find_candidates(input logic [31:0] word);
    longint index;
    candidate_count = 0;
    index = history_count - 2;
    while (index >= 0 && index >= history_count - SEARCH && candidate_count < CANDIDATES) begin
      if (index < restart_floor || index <= last_index) break;
      for (int shifted = 0; shifted < 2; shifted++) begin
        if (candidate_count < CANDIDATES && sof_at(index, 1'(shifted)) && word_at(index, 1'(shifted)) == word) begin
          candidate[candidate_count] = index;
          candidate_shifted[candidate_count] = 1'(shifted);
          candidate_count++;
        end
      end
      index--;
    end
  endfunction

  // every delivered word is the next one of its run, and a run starts on a frame start
  always @(negedge cclk) begin
    int kept;
    if (map_valid && running) begin
      if (map_type != 2'(client_rate)) fail($sformatf("map_type %0d for a client of type %0d", map_type, client_rate));
      if (map_sof) sof_seen++;
      kept = 0;
      if (in_run) begin
        for (int index = 0; index < candidate_count; index++) begin
          longint next;
          next = candidate[index] + 1;
          if (next + 1 < history_count && word_at(next, candidate_shifted[index]) == map_data
              && sof_at(next, candidate_shifted[index]) == map_sof) begin
            candidate[kept] = next;
            candidate_shifted[kept] = candidate_shifted[index];
            kept++;
          end
        end
        candidate_count = kept;
      end
      if (!in_run || kept == 0) begin
        if (in_run && !restart_allowed)
          fail($sformatf("word %08h sof %0d is not the next client word (lost, repeated or stale)", map_data, map_sof));
        if (!map_sof) fail($sformatf("delivery starts with word %08h, which is not a frame start", map_data));
        find_candidates(map_data);
        if (candidate_count == 0) fail($sformatf("frame start %08h matches no frame received since the last restart", map_data));
        if (in_run) restart_allowed = 0;
        in_run = 1;
        runs++;
      end
      last_index = candidate[0];
      delivered++;
    end
  end

  // a restart is allowed once; words received before the floor are stale
  task automatic allow_restart();
    restart_allowed = 1;
    restart_floor = history_count;
  endtask

  task automatic forbid_restart();
    restart_allowed = 0;
  endtask

  // the next word sent is a frame's first
  task automatic frame_start();
    do @(posedge rclk); while (head_offset != 0);
  endtask

  task automatic lose_frame(input int words);
    random_words = words;
  endtask

  // the last bit of each of the next words is inverted
  task automatic flip_bits(input int words);
    flipped_words = words;
  endtask

  task automatic set_ppm(input real ppm_in);
    ppm = ppm_in;
    word_ns = word_period_of(client_rate) * (1.0 + ppm_in * 1.0e-6);
  endtask

  // The client stops, and the line carries zero words apart from two that hold the framing pattern
  // at one compare offset of the lane's window, older word first.
  task automatic stop();
    running = 0;
    @(negedge rclk);
    sd_data <= '0;
  endtask

  task automatic send_pattern(input int offset);
    logic [63:0] pair;
    pair = {FRAME_PATTERN, 32'd0} >> offset;
    @(negedge rclk);
    sd_data <= pair[63:32];
    @(negedge rclk);
    sd_data <= pair[31:0];
    @(negedge rclk);
    sd_data <= '0;
  endtask

  function automatic longint received_words();
    return history_count;
  endfunction

endmodule
