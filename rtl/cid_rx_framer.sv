module cid_rx_framer import cid_pkg::*; (
  input  logic [63:1] window,
  output logic [31:0] match
);

  // offset o is the pattern starting o bits into the older word
  for (genvar o = 0; o < 32; o++) begin : g_offset
    assign match[o] = window[63-o -: 32] == FRAME_PATTERN;
  end

endmodule
