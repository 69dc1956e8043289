// ============================================================================
// irc_tb_reset_checks.sv
// The core's status reads masked while the core reset clears
// ============================================================================

// The configuration domain reads the core's status registers, which the
// core reset clears asynchronously, and selects zero for them while
// core_in_reset is high. make reset-paths times the paths from the core
// reset through the clear pins to the read data with core_in_reset held at
// 1. This check holds the design to that: once the core domain has been
// open, core_in_reset is high before every edge at which the core reset's
// history holds the request (the reset edge, every edge in reset and the
// release edge) and while the core registers are held in reset. Values are
// those before the edge, as the registers take them.
module irc_tb_reset_checks (
  input  logic core_clk,
  input  logic port_open,
  input  logic clear,
  input  logic rst_n,
  input  logic core_in_reset
);

  logic   armed   = 1'b0;
  longint checked = 0;

  always @(posedge core_clk) begin
    if (armed && (clear || !rst_n)) begin
      core_reset_masked: assert (core_in_reset)
      else $error("reset checks: core registers cleared while the configuration domain reads them unmasked (core_in_reset low)");
      checked <= checked + 1;
    end
    if (port_open) armed <= 1'b1;
  end

  final $display("- reset checks: core_in_reset checked at %0d core edges with the core reset clearing", checked);

endmodule

bind irc irc_tb_reset_checks reset_checks (
  .core_clk      (core_root),
  .port_open     (core_port_open),
  .clear         (u_core_reset.clear),
  .rst_n         (core_rst),
  .core_in_reset (core_in_reset)
);
