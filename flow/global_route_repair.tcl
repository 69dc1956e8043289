# ============================================================================
# global_route_repair.tcl
# Global route of the split design, antenna and timing repair
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] trunk_guides.tcl]

load_stage 10_grt_split
set ::clock_tree_built 1
read_flow_constraints

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Global route and antennas
# ----------------------------------------------------------------------------

set_route_layers

# The trunk's routes from flow/trunk_route.tcl hold their tracks: each gcell
# that they cross loses, on that layer, the tracks of its trunk wires and
# trunk_reserve_tracks more, as a share of the tracks that the layer's
# adjustment leaves (route_settings.tcl).
set trunk_segments [read_segments $pd_dir/10_trunk.segs]
set trunk_names [dict create]
foreach net [trunk_nets] {
  dict set trunk_names [$net getName] 1
}
if { [lsort [dict keys $trunk_names]] ne [lsort [dict keys $trunk_segments]] } {
  error "the trunk's nets differ from those of 10_trunk.segs"
}
set channel [open $pd_dir/10_trunk.pins]
set planned_pins [dict create {*}[read $channel]]
close $channel
if { [lsort [dict keys $planned_pins]] ne [lsort [dict keys $trunk_segments]] } {
  error "10_trunk.pins and 10_trunk.segs name different nets"
}

# A trunk net whose pins are no longer those of the gcells that its route
# was planned for (antenna diodes added, a chain buffer legalised after a
# repair) is routed by the router instead. In run G33 two nets took
# diodes (the integrator's branch four beside its gate, bank 3's branch
# one) and seven had a cell moved by legalisation; the router routed the
# integrator's branch in 1,051 um of guides, against 994 um planned.
proc trunk_moved { net } {
  return [expr { [dict get $::planned_pins [$net getName]] ne [trunk_pin_gcells $net] }]
}

set layer_adjustment [dict create {*}$route_adjustments]
set held 0
foreach region [trunk_regions [segment_gcells $trunk_segments $clock_layers] $vertical_layers] {
  lassign $region layer wires llx lly urx ury
  set left [expr { [dict get $gcell_tracks $layer] * (1.0 - [dict get $layer_adjustment $layer]) }]
  set share [expr { min(0.9, ($wires + $trunk_reserve_tracks) / $left) }]
  set_global_routing_region_adjustment [list $llx $lly $urx $ury] -layer $layer -adjustment $share
  incr held
}
puts "Runs of gcells that hold trunk tracks: $held"

# Every other net is routed around them, and the router then takes the
# trunk's routes with the rest, so that repair, antenna checks and the
# incremental routes below see both. The router's list of nets to route
# holds for one route only: after the route of the repair stage below
# every net was routed again, the trunk's too (run G32), so the list is
# given before each full route, with any trunk net that the router has
# already routed again.
set rerouted_trunk [dict create]
proc route_others {} {
  foreach net [[top_block] getNets] {
    set name [$net getName]
    if { [$net getSigType] ni {POWER GROUND} &&
         (![dict exists $::trunk_names $name] || [dict exists $::rerouted_trunk $name] || [trunk_moved $net]) } {
      grt::add_net_to_route $net
    }
  }
}
proc route_around_trunk { name } {
  route_others
  route_without_overflow $name
  set file $::pd_dir/${name}_others.segs
  write_global_route_segments $file
  set routes [read_segments $file]
  if { [dict size $routes] == 0 } {
    error "no routes written after $name"
  }
  # A trunk net that the router has routed (one whose cells moved, routed
  # again by a repair's incremental route or with the others) keeps the
  # router's route from then on
  dict for {net list} $::trunk_segments {
    if { [dict exists $routes $net] } {
      dict set ::rerouted_trunk $net 1
    } elseif { [dict exists $::rerouted_trunk $net] } {
      error "trunk net $net, routed again by the router, has no route after $name"
    } else {
      dict set routes $net $list
    }
  }
  write_segments $file $routes
  read_global_route_segments $file
  file delete $file
}

route_around_trunk 10_grt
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
    route_around_trunk 10_grt_repaired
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

# The guides that the detailed route follows are the trunk's planned
# routes, for each trunk net that the router did not route; any other
# keeps the router's own
set rewritten 0
set kept {}
foreach net [trunk_nets] {
  set name [$net getName]
  if { ![dict exists $rerouted_trunk $name] && ![trunk_moved $net] } {
    write_guides_from_segments $net [dict get $trunk_segments $name]
    incr rewritten
  } else {
    lappend kept $name
  }
}
puts "Trunk nets on their planned guides: $rewritten, on the router's own: [llength $kept] $kept"

save_stage 10_grt
