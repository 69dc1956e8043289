# ============================================================================
# irc_shift.sdc
# Scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift holds both test pins high, so scan_clk reaches every register through
# both root multiplexers and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Margins
# ============================================================================

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Every pin of the clock tree, held under the 0.33 ns breakpoint of the
# cells' delay tables at the slow corner
set_max_transition -clock_path 0.30 [all_clocks]

# ============================================================================
# Boundary
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ============================================================================
# scan_clk interfaces
# ============================================================================

set scan_outside [at_mean_arrival scan_clk]

# Scan chains
# The tester gets 40% of the period on each side (16 ns of 40 ns).
set_input_delay  {*}$scan_outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0  [get_ports {scan_out[*]}]

# Functional ports
# The tester holds the inputs still and ignores the outputs during shift. They
# are timed on scan_clk with the same budget, so that no path is left open.
set functional_in [get_ports {vi_valid vi_header vi_data[*] vo_ready
                              axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                              axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set functional_out [get_ports {vi_ready vo_valid vo_header vo_data[*] vo_flag[*]
                               axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*]
                               axi_rresp[*]}]
set_input_delay  {*}$scan_outside -max 16.0 $functional_in
set_input_delay  {*}$scan_outside -min 0.0  $functional_in
set_output_delay {*}$scan_outside -max 16.0 $functional_out
set_output_delay {*}$scan_outside -min 0.0  $functional_out

# ============================================================================
# Resets
# ============================================================================

# The reset pins stay asynchronous in shift and only feed the first stage of
# their synchronisers. They keep the functional bounds.
set_max_delay -ignore_clock_latency 8.47 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 16.94 -from [get_ports cfg_rst_n]

# A synchroniser tolerates any hold outcome at its first stage, so hold from
# the asynchronous reset pins is not checked.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
