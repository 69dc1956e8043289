// ============================================================================
// irc_clock_gate.sv
// Clock gate with its enable register
// ============================================================================

module irc_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable_next,
  input  logic enable_now,
  input  logic test_en,
  output logic gclk
);

  logic enable_q;
  logic gate_open;

  // Enable register on the gate's input clock, placed beside the gate. Gates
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

  // A root gate also opens on its enable's own cycle, since the registers
  // behind it can change at the next edge. Regional gates tie enable_now low.
  assign gate_open = enable_q | enable_now;

  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (gate_open),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
