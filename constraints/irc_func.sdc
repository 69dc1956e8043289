# ============================================================================
# irc_func.sdc
# Functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 8.47 [get_ports core_clk]
create_clock -name cfg_clk -period 16.94 -waveform {0 8.47} [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Both roots select the functional clocks, and every clock gate obeys its
# enable. The test pins are strapped low outside scan shift.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# core_clk interfaces
# ============================================================================

set core_outside [at_mean_arrival core_clk]

# Video input
set video_in [get_ports {vi_valid vi_header vi_data[*]}]
set_input_delay  {*}$core_outside -max 5.5 $video_in
set_input_delay  {*}$core_outside -min 0.8 $video_in
set_output_delay {*}$core_outside -max 5.5 [get_ports vi_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports vi_ready]

# Video output
set video_out [get_ports {vo_valid vo_header vo_data[*] vo_flag[*]}]
set_output_delay {*}$core_outside -max 3.4 $video_out
set_output_delay {*}$core_outside -min 0.0 $video_out
set_input_delay  {*}$core_outside -max 3.4 [get_ports vo_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports vo_ready]

# Scan ports, idle in this mode
set_input_delay  {*}$core_outside -max 3.4 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 3.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# ============================================================================
# cfg_clk interfaces
# ============================================================================

set cfg_outside [at_mean_arrival cfg_clk]

# AXI4-Lite slave
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                       axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*]
                        axi_rresp[*]}]
set_input_delay  {*}$cfg_outside -max 8.5 $axi_in
set_input_delay  {*}$cfg_outside -min 0.0 $axi_in
set_output_delay {*}$cfg_outside -max 8.5 $axi_out
set_output_delay {*}$cfg_outside -min 0.0 $axi_out

# ============================================================================
# Resets
# ============================================================================

# The reset pins are asynchronous and only feed the first stage of their
# two-stage synchronisers. The bound of one period of the domain keeps the pin
# within the one edge of uncertainty that the minimum reset length allows.
set_max_delay -ignore_clock_latency 8.47 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 16.94 -from [get_ports cfg_rst_n]

# A synchroniser tolerates any hold outcome at its first stage, so hold from
# the asynchronous reset pins is not checked.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
