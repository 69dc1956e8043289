# ============================================================================
# no_path.sed
# The core's status register without a reset
# ============================================================================

# Applied to good.v: the status register's RESET_B is tied high, so no core
# clear reaches the configuration domain for the timed rule to find
s/^  sg13g2_dfrbpq_1 u_status (.CLK (core_clk), .D (setting), .RESET_B (core_rst), .Q (status));$/  sg13g2_dfrbpq_1 u_status (.CLK (core_clk), .D (setting), .RESET_B (high), .Q (status));/
