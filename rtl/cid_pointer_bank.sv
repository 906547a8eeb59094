module cid_pointer_bank import cid_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic [31:0] ds_data,
  input  logic        ds_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] ds_pos,
  input  logic        ds_fstart,
  input  logic        ds_split,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]  ds_rate,
  input  logic [7:0]  c2_expect,
  output logic [3*PI_COUNT-1:0] pi_state,
  output logic [1:0]  concat,
  output logic        pi0_settled,
  output logic [PI_COUNT-1:0] c2_mismatch,
  output logic [PI_COUNT-1:0] j1_unstable,
  output logic [4*PI_COUNT-1:0] ev_b3,
  output logic [PI_COUNT-1:0] ev_inc,
  output logic [PI_COUNT-1:0] ev_dec,
  output logic [PI_COUNT-1:0] ev_ndf,
  output logic [PI_COUNT-1:0] ev_alarm,
  output logic [3:0]  ev_pm_bip,
  output logic        ev_just_pos,
  output logic        ev_just_neg
);

  logic        synced;
  logic        valid;
  logic [31:0] data;
  logic [1:0]  rate;
  logic [3:0]  row;
  logic [12:0] column;
  logic [1:0]  group;
  logic [3:0]  lane_payload;
  logic [3:0]  lane_h1;
  logic [3:0]  lane_h2;
  logic [3:0]  lane_h3;
  logic [3:0]  lane_stuff;
  logic [3:0]  lane_start;
  logic [3:0]  lane_second;
  logic [9:0]  offset;
  logic [9:0]  offset_next;
  logic [7:0]  lane_byte [4];

  logic [3*PI_COUNT-1:0] state_bus;
  logic [PI_COUNT-1:0]   exists;
  logic        in_conc_second;
  logic [1:0]  concat_q;
  logic [1:0]  concat_prev_q;
  logic [1:0]  concat_d;
  logic        au5_decided;
  logic        au5_concatenated;
  logic        otu_run;
  logic        otu_run_q;
  logic        otu_clk;
  logic        otu_settled;

  cid_pi_frame u_frame (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .active(active),
    .ds_data(ds_data),
    .ds_valid(ds_valid),
    .ds_fstart(ds_fstart),
    .ds_rate(ds_rate),
    .synced(synced),
    .valid(valid),
    .data(data),
    .rate(rate),
    .row(row),
    .column(column),
    .group(group),
    .lane_payload(lane_payload),
    .lane_h1(lane_h1),
    .lane_h2(lane_h2),
    .lane_h3(lane_h3),
    .lane_stuff(lane_stuff),
    .lane_start(lane_start),
    .lane_second(lane_second),
    .offset(offset),
    .offset_next(offset_next)
  );

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_byte[lane] = data[8*(3-lane) +: 8];
    end
  end

  // interpreters
  for (genvar k = 0; k < PI_COUNT; k++) begin : g_interpreter
    localparam int LANE = k % 4;
    localparam logic [1:0] GROUP = 2'(k / 4);

    logic       pointer_run;
    logic       pointer_run_q;
    logic       pointer_enable;
    logic       decided_q;
    logic [7:0] h1_held_q;
    logic [7:0] h1_word;
    logic       ndf;
    logic       alarm;
    logic       pointer_clk;
    logic       path_run;
    logic       path_run_q;
    logic       path_end;
    logic       h1_clk;
    logic       h1_strobe;
    logic       h2_strobe;
    logic [7:0] h1_byte;
    logic [7:0] h2_byte;
    logic [2:0] state;
    logic [9:0] pointer;
    logic       increment;
    logic       decrement;

    if (k == 0) begin : g_exists
      assign exists[k] = rate != RATE_OTU1;
    end else if (k < 4) begin : g_exists
      assign exists[k] = (rate == RATE_STM4) || (rate == RATE_STM16);
    end else begin : g_exists
      assign exists[k] = rate == RATE_STM16;
    end

    assign pointer_run = synced && exists[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer_run_q <= 1'b0;
        path_run_q <= 1'b0;
        decided_q <= 1'b0;
      end else begin
        pointer_run_q <= pointer_run;
        path_run_q <= path_run;
        decided_q <= pointer_run && h2_strobe;
      end
    end

    cid_clock_gate u_h1_gate (
      .clk(clk),
      .enable(h1_strobe),
      .test_enable(scan_en),
      .gated_clk(h1_clk)
    );

    always_ff @(posedge h1_clk or negedge rst_n) begin
      if (!rst_n) begin
        h1_held_q <= '0;
      end else begin
        h1_held_q <= h1_byte;
      end
    end

    // H1 and H2 share a word in odd STM-1 frames
    assign h1_word = h1_strobe ? h1_byte : h1_held_q;

    // the state machine is clocked once per frame, plus one clock after the run ends to clear it
    assign pointer_enable = pointer_run ? h2_strobe : pointer_run_q;

    cid_clock_gate u_pointer_gate (
      .clk(clk),
      .enable(pointer_enable),
      .test_enable(scan_en),
      .gated_clk(pointer_clk)
    );

    // one extra clock after the run ends clears the monitor
    assign path_end = path_run_q && !path_run;

    cid_pi_pointer u_pointer (
      .clk(pointer_clk),
      .rst_n(rst_n),
      .clear(!pointer_run),
      .h1_byte(h1_word),
      .h2_byte(h2_byte),
      .state(state),
      .pointer(pointer),
      .increment(increment),
      .decrement(decrement),
      .ndf(ndf),
      .alarm(alarm)
    );

    // the decision flags hold until the next H2, so events are taken in the cycle after it
    assign ev_inc[k] = decided_q && increment;
    assign ev_dec[k] = decided_q && decrement;
    assign ev_ndf[k] = decided_q && ndf;
    assign ev_alarm[k] = decided_q && alarm;

    assign state_bus[3*k +: 3] = state;

    if (k == 0) begin : g_full
      logic [3:0] owned;
      logic [3:0] first;

      // interpreter 0 takes every byte of a VC-4-Xc
      always_comb begin
        case (rate)
          RATE_STM1: begin
            owned = 4'b1111;
            first = 4'b1111;
          end
          RATE_STM4: begin
            owned = (concat_q != 2'd0) ? 4'b1111 : 4'b0001;
            first = 4'b0001;
          end
          // the AUG-4s are byte interleaved, so VC-4-4c number 0 is byte lane 0 of every word
          RATE_STM16: begin
            if (concat_q == 2'd2) begin
              owned = 4'b1111;
            end else if ((concat_q == 2'd1) || (group == 2'd0)) begin
              owned = 4'b0001;
            end else begin
              owned = 4'b0000;
            end
            first = (group == 2'd0) ? 4'b0001 : 4'b0000;
          end
          default: begin
            owned = 4'b0000;
            first = 4'b0000;
          end
        endcase
      end

      assign h1_strobe = |(lane_h1 & first);
      assign h2_strobe = |(lane_h2 & first);

      always_comb begin
        h1_byte = 8'd0;
        h2_byte = 8'd0;
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_h1[lane] && first[lane]) begin
            h1_byte = h1_byte | lane_byte[lane];
          end
          if (lane_h2[lane] && first[lane]) begin
            h2_byte = h2_byte | lane_byte[lane];
          end
        end
      end

      // a change of X restarts the monitor
      assign path_run = pointer_run && (state == PI_NORM) && (concat_q == concat_prev_q);

      cid_pi_path #(
        .WIDTH(4)
      ) u_path (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clear(!path_run),
        .run_end(path_end),
        .concat(concat_q),
        .data(data),
        .payload(lane_payload & owned),
        .h3(lane_h3 & owned),
        .stuff(lane_stuff & owned),
        .start(lane_start & first),
        .second(lane_second & first),
        .offset(offset),
        .offset_next(offset_next),
        .pointer(pointer),
        .increment(increment),
        .decrement(decrement),
        .c2_expect(c2_expect),
        .b3_errors(ev_b3[4*k +: 4]),
        .c2_mismatch(c2_mismatch[k]),
        .j1_unstable(j1_unstable[k])
      );
    end else begin : g_single
      logic own_word;

      if (k < 4) begin : g_own
        assign own_word = (rate == RATE_STM4) || ((rate == RATE_STM16) && (group == GROUP));
      end else begin : g_own
        assign own_word = (rate == RATE_STM16) && (group == GROUP);
      end

      assign h1_strobe = own_word && lane_h1[LANE];
      assign h2_strobe = own_word && lane_h2[LANE];
      assign h1_byte = lane_byte[LANE];
      assign h2_byte = lane_byte[LANE];

      // only interpreter 0 monitors while the client is concatenated
      assign path_run = pointer_run && (state == PI_NORM) && (concat_q == 2'd0);

      cid_pi_path #(
        .WIDTH(1)
      ) u_path (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clear(!path_run),
        .run_end(path_end),
        .concat(2'd0),
        .data(lane_byte[LANE]),
        .payload(own_word && lane_payload[LANE]),
        .h3(own_word && lane_h3[LANE]),
        .stuff(own_word && lane_stuff[LANE]),
        .start(own_word && lane_start[LANE]),
        .second(1'b0),
        .offset(offset),
        .offset_next(10'd0),
        .pointer(pointer),
        .increment(increment),
        .decrement(decrement),
        .c2_expect(c2_expect),
        .b3_errors(ev_b3[4*k +: 4]),
        .c2_mismatch(c2_mismatch[k]),
        .j1_unstable(j1_unstable[k])
      );
    end

    if (k == 0) begin : g_state
      assign pi_state[3*k +: 3] = (rate == RATE_OTU1) ? (otu_settled ? PI_NORM : PI_START) : state_bus[3*k +: 3];
    end else begin : g_state
      assign pi_state[3*k +: 3] = exists[k] ? state_bus[3*k +: 3] : PI_OFF;
    end
  end

  // AU-4 #5 pointer decision
  if (PI_COUNT < 5) begin : g_au5_decoder
    logic au5_run;
    logic au5_run_q;
    logic au5_clk;
    logic h1_strobe;
    logic h2_strobe;

    assign au5_run = synced && (rate == RATE_STM16);
    assign h1_strobe = (group == 2'd1) && lane_h1[0];
    assign h2_strobe = (group == 2'd1) && lane_h2[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        au5_run_q <= 1'b0;
      end else begin
        au5_run_q <= au5_run;
      end
    end

    cid_clock_gate u_au5_gate (
      .clk(clk),
      .enable(au5_run || au5_run_q),
      .test_enable(scan_en),
      .gated_clk(au5_clk)
    );

    cid_pi_au5 u_au5 (
      .clk(au5_clk),
      .rst_n(rst_n),
      .clear(!au5_run),
      .h1_strobe(h1_strobe),
      .h2_strobe(h2_strobe),
      .pointer_byte(lane_byte[0]),
      .decided(au5_decided),
      .concatenated(au5_concatenated)
    );
  end else begin : g_au5_interpreter
    logic decided_q;
    logic concatenated_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        decided_q <= 1'b0;
        concatenated_q <= 1'b0;
      end else if (!synced || (rate != RATE_STM16)) begin
        decided_q <= 1'b0;
        concatenated_q <= 1'b0;
      end else if (state_bus[14:12] == PI_NORM) begin
        decided_q <= 1'b1;
        concatenated_q <= 1'b0;
      end else if ((state_bus[14:12] == PI_CONC) || (state_bus[14:12] == PI_AISC) || (state_bus[14:12] == PI_LOPC)) begin
        decided_q <= 1'b1;
        concatenated_q <= 1'b1;
      end
    end

    assign au5_decided = decided_q;
    assign au5_concatenated = concatenated_q;
  end

  // concatenation seen by interpreter 1
  assign in_conc_second = (state_bus[5:3] == PI_CONC) || (state_bus[5:3] == PI_AISC) || (state_bus[5:3] == PI_LOPC);

  // with four VC-4-4c interpreters 1 to 3 follow heads in NORM, so AU-4 #5 tells them from sixteen VC-4s
  always_comb begin
    concat_d = 2'd0;
    if (synced && (rate == RATE_STM4) && in_conc_second) begin
      concat_d = 2'd1;
    end else if (synced && (rate == RATE_STM16)) begin
      if (in_conc_second) begin
        concat_d = 2'd2;
      end else if (au5_decided && au5_concatenated) begin
        concat_d = 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      concat_q <= 2'd0;
      concat_prev_q <= 2'd0;
      otu_run_q <= 1'b0;
    end else begin
      concat_q <= concat_d;
      concat_prev_q <= concat_q;
      otu_run_q <= otu_run;
    end
  end

  assign concat = concat_q;

  // OTU1 justification control and PM BIP-8 for interpreter 0
  assign otu_run = synced && (rate == RATE_OTU1);

  cid_clock_gate u_otu_gate (
    .clk(clk),
    .enable(otu_run || otu_run_q),
    .test_enable(scan_en),
    .gated_clk(otu_clk)
  );

  cid_pi_otu u_otu (
    .clk(otu_clk),
    .rst_n(rst_n),
    .clear(!otu_run),
    .valid(valid),
    .data(data),
    .row(row),
    .column(column),
    .settled(otu_settled),
    .just_pos(ev_just_pos),
    .just_neg(ev_just_neg),
    .pm_errors(ev_pm_bip)
  );

  assign pi0_settled = (rate == RATE_OTU1) ? otu_settled : (state_bus[2:0] != PI_START);

endmodule
