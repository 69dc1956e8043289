# ============================================================================
# clear_path.sed
# The committed setting on the configuration domain's asynchronous reset
# ============================================================================

# Applied to good.v: the setting that the core samples is cleared through
# its RESET_B pin, so a clear path runs from cfg_clk to core_clk
s/^  sg13g2_dfrbpq_1 u_committed (.CLK (cfg_clk), .D (committed_next), .RESET_B (high), .Q (committed));$/  sg13g2_dfrbpq_1 u_committed (.CLK (cfg_clk), .D (setting_in), .RESET_B (cfg_rst), .Q (committed));/
