# ============================================================================
# fast.sdc
# Clocks of the reset path test input at a tenth of their periods
# ============================================================================

# The clocks of case.sdc at 0.847 ns and 1.694 ns, at which the core's
# status path to the configuration domain cannot be met
create_clock -name core_clk -period 0.847 [get_ports core_clk]
create_clock -name cfg_clk -period 1.694 -waveform {0 0.847} [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
