// ============================================================================
// good.v
// Clear paths as the check wants them
// ============================================================================

// Test input of scripts/check_reset_paths.tcl, written by hand in the kit's
// cells: the configuration domain's setting resets at a clock edge, and the
// core's status register, cleared by the core reset, reaches the
// configuration domain in time, and is blocked by the mask register
// u_core_in_reset held at its reset value. As synthesis maps a register
// that resets to one on the kit's flip-flops, which only clear, the mask
// register holds the inverse (the core open) and the core reset clears it.
// clear_path.sed, no_path.sed, unmasked.sed and tied_mask.sed make the
// failing inputs from it, and fast.sdc times it too fast to be met unless
// the mask is held.
module irc (
  input  wire core_clk,
  input  wire cfg_clk,
  input  wire core_rst_n,
  input  wire cfg_rst_n,
  input  wire setting_in,
  output wire read_out
);

  wire high;
  wire core_in_reset;
  wire cfg_in_reset;
  wire core_rst;
  wire cfg_rst;
  wire cfg_channel;
  wire cfg_channel_next;
  wire committed;
  wire committed_next;
  wire setting;
  wire status;
  wire status_path;
  wire status_masked;
  wire core_open;
  wire read_data;

  sg13g2_tiehi u_tie (.L_HI (high));

  // Reset synchronisers' last stages, and each domain's reset net
  sg13g2_dfrbpq_1 u_core_reset_in_reset (.CLK (core_clk), .D (core_rst_n), .RESET_B (high), .Q (core_in_reset));
  sg13g2_dfrbpq_1 u_cfg_reset_in_reset  (.CLK (cfg_clk),  .D (cfg_rst_n),  .RESET_B (high), .Q (cfg_in_reset));
  sg13g2_inv_1    u_core_rst            (.A (core_in_reset), .Y (core_rst));
  sg13g2_inv_1    u_cfg_rst             (.A (cfg_in_reset),  .Y (cfg_rst));

  // A configuration register on the reset, read within its own domain
  sg13g2_dfrbpq_1 u_cfg_channel      (.CLK (cfg_clk), .D (setting_in),  .RESET_B (cfg_rst), .Q (cfg_channel));
  sg13g2_inv_1    u_cfg_channel_inv  (.A (cfg_channel), .Y (cfg_channel_next));
  sg13g2_dfrbpq_1 u_cfg_channel_next (.CLK (cfg_clk), .D (cfg_channel_next), .RESET_B (high), .Q ());

  // Committed setting with a synchronous clear, sampled by the core
  sg13g2_and2_1   u_clear     (.A (setting_in), .B (cfg_rst), .X (committed_next));
  sg13g2_dfrbpq_1 u_committed (.CLK (cfg_clk), .D (committed_next), .RESET_B (high), .Q (committed));
  sg13g2_dfrbpq_1 u_setting   (.CLK (core_clk), .D (committed), .RESET_B (high), .Q (setting));

  // Core status register, read by the configuration domain through a mask
  // register that shows the core open, cleared by the core reset
  sg13g2_dfrbpq_1 u_status (.CLK (core_clk), .D (setting), .RESET_B (core_rst), .Q (status));
  sg13g2_buf_1    u_status_buf (.A (status), .X (status_path));
  sg13g2_dfrbpq_1 u_core_in_reset (.CLK (core_clk), .D (core_rst_n), .RESET_B (core_rst), .Q (core_open));
  sg13g2_and2_1   u_status_mask (.A (status_path), .B (core_open), .X (status_masked));
  sg13g2_dfrbpq_1 u_read (.CLK (cfg_clk), .D (status_masked), .RESET_B (cfg_rst), .Q (read_data));
  assign read_out = read_data;

endmodule
