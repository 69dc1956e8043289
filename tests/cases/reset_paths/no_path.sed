# ============================================================================
# no_path.sed
# The core's status and mask registers without a reset
# ============================================================================

# Applied to good.v: the RESET_B pins of the status register and of the mask
# register are tied high, so no core clear reaches the configuration domain
# for the timed rule to find
s/^  sg13g2_dfrbpq_1 u_status (.CLK (core_clk), .D (setting), .RESET_B (core_rst), .Q (status));$/  sg13g2_dfrbpq_1 u_status (.CLK (core_clk), .D (setting), .RESET_B (high), .Q (status));/
s/^  sg13g2_dfrbpq_1 u_core_in_reset (.CLK (core_clk), .D (core_rst_n), .RESET_B (core_rst), .Q (core_open));$/  sg13g2_dfrbpq_1 u_core_in_reset (.CLK (core_clk), .D (core_rst_n), .RESET_B (high), .Q (core_open));/
