# ============================================================================
# tied_mask.sed
# The mask register without its clear
# ============================================================================

# Applied to good.v: the mask register's RESET_B is tied high, so it never
# takes the reset value at which the mask rule would hold it
s/^  sg13g2_dfrbpq_1 u_core_in_reset (.CLK (core_clk), .D (core_rst_n), .RESET_B (core_rst), .Q (core_open));$/  sg13g2_dfrbpq_1 u_core_in_reset (.CLK (core_clk), .D (core_rst_n), .RESET_B (high), .Q (core_open));/
