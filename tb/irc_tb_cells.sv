// ============================================================================
// irc_tb_cells.sv
// Functional models of kit cells that the RTL instantiates
// ============================================================================

// The kit's own models route their inputs through timing-check nets, which
// are left undriven when specify blocks are ignored, so the bench target
// uses these instead.

module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);
  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule
