// ============================================================================
// irc_clock_mux.sv
// Root clock multiplexer for scan shift
// ============================================================================

module irc_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk
);

  sg13g2_mux2_2 u_mux (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (select),
    .X  (clk)
  );

endmodule
