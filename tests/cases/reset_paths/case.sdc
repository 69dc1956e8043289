# ============================================================================
# case.sdc
# Clocks of the reset path test inputs
# ============================================================================

# The two clocks of the design's functional mode, with its setup and hold
# uncertainty; clocks stay ideal, since the inputs have no tree
create_clock -name core_clk -period 8.47 [get_ports core_clk]
create_clock -name cfg_clk -period 16.94 -waveform {0 8.47} [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
