# ============================================================================
# global_route_repair.tcl
# Global route of the split design, antenna and timing repair
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

load_stage 10_grt_split
set ::clock_tree_built 1
read_flow_constraints

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Global route and antennas
# ----------------------------------------------------------------------------

set_route_layers
route_without_overflow 10_grt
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
# congested too. repair_design is not run here: it counts antenna diodes
# as loads, and in G10 it put sg13g2_buf_1 cells on 87 nets that diodes had
# taken over 8 loads, which made the routed layout's worst setup paths
# (-2.437 ns, D2) and slews (up to 5.9 ns). Slew is repaired by sizing and
# buffering against a tighter limit after the first route
# (global_route.tcl), since a buffer inserted inside the incremental route
# stopped the stage with EST-0104.
proc repair_in_incremental_route { script } {
  global_route -start_incremental
  uplevel 1 $script
  connect_supplies
  detailed_placement
  set log [logged_route {
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::pd_dir/10_grt_incremental_congestion.rpt
  }]
  if { [route_overflow $log 0] || ![grt::have_routes] } {
    puts "The incremental route ended congested, so the design is routed again"
    route_without_overflow 10_grt_repaired
  }
  repair_antennas $::antenna_cell -iterations $::antenna_iterations -ratio_margin $::antenna_ratio_margin
  connect_supplies
  estimate_parasitics -global_routing
}

repair_in_incremental_route {
  repair_timing -setup -verbose -setup_margin $grt_setup_margin
  repair_timing -hold -verbose -hold_margin $grt_hold_margin -max_buffer_percent $cts_hold_buffer_percent
}

puts "Pins over the slew limit after the repair: [limit_violations max_slew]"
puts "Pins over the capacitance limit after the repair: [limit_violations max_capacitance]"
puts "Pins over the fanout limit of $liberty_max_fanout after the repair, antenna diodes aside: [fanout_over $liberty_max_fanout]"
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
