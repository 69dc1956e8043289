# ============================================================================
# unmasked.sed
# The core's status read past its mask
# ============================================================================

# Applied to good.v: the read register takes the status without the mask
# gate, so holding the mask blocks no path
s/^  sg13g2_dfrbpq_1 u_read (.CLK (cfg_clk), .D (status_masked), .RESET_B (cfg_rst), .Q (read_data));$/  sg13g2_dfrbpq_1 u_read (.CLK (cfg_clk), .D (status_path), .RESET_B (cfg_rst), .Q (read_data));/
