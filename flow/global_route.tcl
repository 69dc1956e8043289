# ============================================================================
# global_route.tcl
# Antenna cells, global routing and repair
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

load_stage 9_cts
set ::clock_tree_built 1
read_flow_constraints

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# SRAM antenna cells
# ----------------------------------------------------------------------------

# The SRAM abstract has no antenna values, so check_antennas cannot see the
# nets across its edge. Each SRAM input gets an antenna cell at its pin,
# and each gate that an SRAM output drives gets one beside it.
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set antenna_count 0
proc add_antenna { net x y } {
  set name antenna_sram_$::antenna_count
  incr ::antenna_count
  set inst [odb::dbInst_create [top_block] $::antenna_master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

dict for {bank sram} [sram_banks] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        add_antenna $net [microns $x] [microns $y]
      }
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [$load getInst] ne $sram } {
          lassign [[$load getInst] getLocation] x y
          add_antenna $net [microns $x] [microns $y]
        }
      }
    }
  }
}
puts "SRAM antenna cells: $antenna_count"
connect_supplies
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Reserve more of the lower layers, as Metal2 crowding slows detailed routing
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# A route that overflows is saved for diagnosis and stops the stage, since
# detailed routing starts only from a route without overflow.
proc overflow_in { report } {
  set overflow 0
  if { [file exists $report] } {
    set channel [open $report]
    set overflow [regexp -all -line {^violation} [read $channel]]
    close $channel
  }
  return $overflow
}

proc route_without_overflow { name } {
  set report $::pd_dir/${name}_congestion.rpt
  file delete -force $report
  global_route -congestion_iterations $::route_congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $report
  set overflow [overflow_in $report]
  if { $overflow } {
    save_stage ${name}_overflow
    error "global route left $overflow congested places, see $report"
  }
}

route_without_overflow 10_grt
save_stage 10_grt_unrepaired

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go in ahead of timing repair, since the nets that they reroute
# reached 4.4 ns of slew when repaired last (run G2)
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
connect_supplies

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "Timing after global route, before repair"
report_corner_slacks

# Timing repair runs inside an incremental route, which stopped once on
# congestion (GRT-0232), so congestion is allowed there. A route that ends
# congested is routed again in full: the incremental route wrote no
# congestion report in run G7 and left the estimate without routes
# (EST-0005), so a route that the router no longer holds counts as
# congested too. repair_design is not run
# here: it split a high-fanout net with the maze router rerouting it at
# every step, and stalled at 40,000 of 63,000 nets for 15 to 25 minutes
# (run G3). Slew and capacitance are held by the margins of the placement's
# repair instead, and fanout by splitting the nets that the antenna diodes
# take over the limit.
proc repair_in_incremental_route { script } {
  set report $::pd_dir/10_grt_incremental_congestion.rpt
  file delete -force $report
  global_route -start_incremental
  uplevel 1 $script
  connect_supplies
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  if { [overflow_in $report] || ![grt::have_routes] } {
    puts "The incremental route ended congested, so the design is routed again"
    route_without_overflow 10_grt_repaired
  }
  repair_antennas $::antenna_cell -iterations $::antenna_iterations -ratio_margin $::antenna_ratio_margin
  connect_supplies
  estimate_parasitics -global_routing
}

# With routed parasitics each inserted buffer has the router route its
# nets again and resolve the congestion around them, and a split of 60
# buffers had not finished after six minutes (run G8). Routed in the same
# incremental route as the split, the timing repair then waited on the
# router after every move (runs G9 and E10), since the split's nets had
# left congestion that each update tried to resolve. The split therefore
# runs on placement estimates, and the design is routed again in full
# after it, so that the timing repair starts from a route without overflow.
proc split_and_route {} {
  estimate_parasitics -placement
  set added [split_over_fanout $::liberty_max_fanout $::split_fanout $::fanout_buffer]
  puts "Buffers for nets over the fanout limit: $added"
  if { $added > 0 } {
    connect_supplies
    detailed_placement
    route_without_overflow 10_grt_split
    repair_antennas $::antenna_cell -iterations $::antenna_iterations -ratio_margin $::antenna_ratio_margin
    connect_supplies
  }
  estimate_parasitics -global_routing
}

split_and_route
repair_in_incremental_route {
  repair_timing -setup -verbose -setup_margin $grt_setup_margin
  repair_timing -hold -verbose -hold_margin $grt_hold_margin -max_buffer_percent $cts_hold_buffer_percent
}

# The last antenna repair can take a net over the Liberty limit again
for { set round 1 } { $round <= $fanout_rounds } { incr round } {
  set over [limit_violations max_fanout]
  puts "Pins over the fanout limit of $liberty_max_fanout, round $round: $over"
  if { $over == 0 } {
    break
  }
  split_and_route
  repair_in_incremental_route {
    repair_timing -setup -verbose -setup_margin $grt_setup_margin -skip_buffering
  }
}
check_antennas -report_file $pd_dir/10_grt_antenna.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report $pd_dir/10_grt_timing.rpt
set channel [open $report w]
close $channel
report_corner_slacks $report
report_tns -max -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 10_grt
