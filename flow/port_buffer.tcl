# ============================================================================
# port_buffer.tcl
# Buffer on the scan clock port of the routed layout
# ============================================================================

# The sign-off's electrical check wants a buffer or pad between every digital
# port and the logic. The tree stage takes every repeater out of the scan
# clock, its port buffer too (run E16), so scan_clk met the clock
# multiplexers with nothing between, and run S4 failed that check on it
# alone. One buffer goes in beside the pin, whose net then reaches
# only that buffer, and the two changed nets are routed again. The functional
# clocks reach their multiplexers from the pin too, but as clocks of the mode
# they are not held to that rule, and a buffer there would add to every
# register's insertion delay.

source [file join [file dirname [info script]] pd_load.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

load_stage 12_eco_2
set_thread_count [env_or_default IRC_ROUTE_THREADS [env_or_default IRC_THREADS 4]]
set ::clock_tree_built 1
read_flow_constraints
set_route_layers

# Of the kit's buffers in this place on release 1.0's final layout,
# sg13g2_buf_8 brought scan_clk soonest to the multiplexers (0.121 ns,
# against 0.135 ns for sg13g2_buf_16, slow corner, maximum RC)
set port_buffer_cell sg13g2_buf_8
set port_name        scan_clk

# ----------------------------------------------------------------------------
# Buffer
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set bterm    [[top_block] findBTerm $port_name]
set port_net [$bterm getNet]
set box      [[lindex [$bterm getBPins] 0] getBBox]
set spot     [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
                   [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
set loads    [lmap iterm [$port_net getITerms] {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
with_kit_cells_free {
  insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -location $spot \
    -buffer_name ${port_name}_port_buffer -net_name ${port_name}_port
}

# The port's net now reaches the new buffer alone (insert_buffer adds a
# number to the name that it is given). Only that buffer may move in
# legalisation.
set port_loads [$port_net getITerms]
if { [llength $port_loads] != 1 ||
     [[[lindex $port_loads 0] getInst] getMaster] ne [[ord::get_db] findMaster $port_buffer_cell] } {
  error "no buffer was inserted on $port_name"
}
set buffer [[lindex $port_loads 0] getInst]
set locked {}
foreach inst [[top_block] getInsts] {
  if { $inst ne $buffer && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
connect_supplies

# The port's net and the buffer's output net are routed again
set rerouted 0
foreach iterm [$buffer getITerms] {
  set net [$iterm getNet]
  if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { $net ne "NULL" && ![$net isSpecial] } {
    incr rerouted
  }
}
puts "Buffer on $port_name at $spot, nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $pd_dir/13_ports_congestion.rpt

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

route_in_detail $pd_dir/13_ports_drc.rpt

set violations [check_antennas]
puts "Antenna violations after the route: $violations"
if { $violations > 0 } {
  error "the port buffer's nets break the antenna rule"
}

filler_placement $fill_cells
connect_supplies
check_placement -verbose
save_stage 13_ports
