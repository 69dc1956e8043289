// ============================================================================
// irc_clock_gate.sv
// Regional clock gate with its enable register
// ============================================================================

module irc_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable_next,
  input  logic test_en,
  output logic gclk
);

  logic enable_q;

  // Enable register on the ungated branch, placed beside the gate. Gates
  // with one enable each keep their own register, since synthesis would
  // merge registers with the same inputs into one across the die.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable_next;
    end
  end

  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (enable_q),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
