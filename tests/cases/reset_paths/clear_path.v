// ============================================================================
// clear_path.v
// A configuration clear that reaches the core, and a core clear that arrives
// late
// ============================================================================

// Test input of scripts/check_reset_paths.tcl, written by hand in the kit's
// cells: the configuration domain's setting is cleared asynchronously and
// sampled by the core, and the core's cleared status register reaches the
// configuration domain through a chain of delay cells longer than a core_clk
// period.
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
  wire read_data;
  wire status_0;
  wire status_1;
  wire status_2;
  wire status_3;
  wire status_4;
  wire status_5;
  wire status_6;
  wire status_7;
  wire status_8;
  wire status_9;
  wire status_10;
  wire status_11;
  wire status_12;
  wire status_13;
  wire status_14;
  wire status_15;
  wire status_16;
  wire status_17;
  wire status_18;
  wire status_19;
  wire status_20;
  wire status_21;
  wire status_22;
  wire status_23;
  wire status_24;
  wire status_25;
  wire status_26;
  wire status_27;
  wire status_28;
  wire status_29;
  wire status_30;
  wire status_31;
  wire status_32;
  wire status_33;
  wire status_34;
  wire status_35;
  wire status_36;
  wire status_37;
  wire status_38;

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

  // Committed setting on the asynchronous reset, sampled by the core
  sg13g2_dfrbpq_1 u_committed (.CLK (cfg_clk), .D (setting_in), .RESET_B (cfg_rst), .Q (committed));
  sg13g2_dfrbpq_1 u_setting   (.CLK (core_clk), .D (committed), .RESET_B (high), .Q (setting));

  // Core status register, read by the configuration domain
  sg13g2_dfrbpq_1 u_status (.CLK (core_clk), .D (setting), .RESET_B (core_rst), .Q (status));
  sg13g2_dlygate4sd3_1 u_delay_0 (.A (status), .X (status_0));
  sg13g2_dlygate4sd3_1 u_delay_1 (.A (status_0), .X (status_1));
  sg13g2_dlygate4sd3_1 u_delay_2 (.A (status_1), .X (status_2));
  sg13g2_dlygate4sd3_1 u_delay_3 (.A (status_2), .X (status_3));
  sg13g2_dlygate4sd3_1 u_delay_4 (.A (status_3), .X (status_4));
  sg13g2_dlygate4sd3_1 u_delay_5 (.A (status_4), .X (status_5));
  sg13g2_dlygate4sd3_1 u_delay_6 (.A (status_5), .X (status_6));
  sg13g2_dlygate4sd3_1 u_delay_7 (.A (status_6), .X (status_7));
  sg13g2_dlygate4sd3_1 u_delay_8 (.A (status_7), .X (status_8));
  sg13g2_dlygate4sd3_1 u_delay_9 (.A (status_8), .X (status_9));
  sg13g2_dlygate4sd3_1 u_delay_10 (.A (status_9), .X (status_10));
  sg13g2_dlygate4sd3_1 u_delay_11 (.A (status_10), .X (status_11));
  sg13g2_dlygate4sd3_1 u_delay_12 (.A (status_11), .X (status_12));
  sg13g2_dlygate4sd3_1 u_delay_13 (.A (status_12), .X (status_13));
  sg13g2_dlygate4sd3_1 u_delay_14 (.A (status_13), .X (status_14));
  sg13g2_dlygate4sd3_1 u_delay_15 (.A (status_14), .X (status_15));
  sg13g2_dlygate4sd3_1 u_delay_16 (.A (status_15), .X (status_16));
  sg13g2_dlygate4sd3_1 u_delay_17 (.A (status_16), .X (status_17));
  sg13g2_dlygate4sd3_1 u_delay_18 (.A (status_17), .X (status_18));
  sg13g2_dlygate4sd3_1 u_delay_19 (.A (status_18), .X (status_19));
  sg13g2_dlygate4sd3_1 u_delay_20 (.A (status_19), .X (status_20));
  sg13g2_dlygate4sd3_1 u_delay_21 (.A (status_20), .X (status_21));
  sg13g2_dlygate4sd3_1 u_delay_22 (.A (status_21), .X (status_22));
  sg13g2_dlygate4sd3_1 u_delay_23 (.A (status_22), .X (status_23));
  sg13g2_dlygate4sd3_1 u_delay_24 (.A (status_23), .X (status_24));
  sg13g2_dlygate4sd3_1 u_delay_25 (.A (status_24), .X (status_25));
  sg13g2_dlygate4sd3_1 u_delay_26 (.A (status_25), .X (status_26));
  sg13g2_dlygate4sd3_1 u_delay_27 (.A (status_26), .X (status_27));
  sg13g2_dlygate4sd3_1 u_delay_28 (.A (status_27), .X (status_28));
  sg13g2_dlygate4sd3_1 u_delay_29 (.A (status_28), .X (status_29));
  sg13g2_dlygate4sd3_1 u_delay_30 (.A (status_29), .X (status_30));
  sg13g2_dlygate4sd3_1 u_delay_31 (.A (status_30), .X (status_31));
  sg13g2_dlygate4sd3_1 u_delay_32 (.A (status_31), .X (status_32));
  sg13g2_dlygate4sd3_1 u_delay_33 (.A (status_32), .X (status_33));
  sg13g2_dlygate4sd3_1 u_delay_34 (.A (status_33), .X (status_34));
  sg13g2_dlygate4sd3_1 u_delay_35 (.A (status_34), .X (status_35));
  sg13g2_dlygate4sd3_1 u_delay_36 (.A (status_35), .X (status_36));
  sg13g2_dlygate4sd3_1 u_delay_37 (.A (status_36), .X (status_37));
  sg13g2_dlygate4sd3_1 u_delay_38 (.A (status_37), .X (status_38));
  sg13g2_dlygate4sd3_1 u_delay_39 (.A (status_38), .X (status_path));
  sg13g2_dfrbpq_1 u_read (.CLK (cfg_clk), .D (status_path), .RESET_B (cfg_rst), .Q (read_data));
  assign read_out = read_data;

endmodule
