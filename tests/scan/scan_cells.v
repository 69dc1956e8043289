// ============================================================================
// scan_cells.v
// Clock gate model for the scan shift simulation
// ============================================================================

// Yosys builds the other cell models from the Liberty functions, but skips
// this cell because the Liberty gives it as a statetable. The latch is open
// while CLK is low, as in that statetable.
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);

  output GCLK;
  input  CLK;
  input  GATE;
  input  SCE;

  reg    enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
