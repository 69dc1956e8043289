# ============================================================================
# eco.tcl
# Antenna, timing and electrical repair on the routed layout
# ============================================================================

# Sourced by detail_route.tcl at its end, in the detailed route's own
# session, on the routed design that it saved as 11_route (run D3), and
# again by eco_round.tcl, in a session of its own, on that ECO's result
# (::eco_input and ::eco_output name the databases read and written). X1's
# ECO route on a reloaded database stopped on DRT-1010 (non-orthogonal
# wire) after OpenRCX had run in its session; X2, on a reloaded database
# with the extraction in a session of its own, read the layout without it.
if { ![info exists ::routed_in_session] && ![info exists ::eco_input] } {
  error "eco.tcl is sourced by detail_route.tcl or eco_round.tcl"
}
set eco_input  [expr { [info exists ::eco_input]  ? $::eco_input  : "11_route" }]
set eco_output [expr { [info exists ::eco_output] ? $::eco_output : "12_eco" }]

# Rounds of antenna repair after the ECO's detailed route
set eco_antenna_rounds 3

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The routed layout is extracted from its saved database in a session of its
# own (extract.tcl), since OpenRCX drops the router's patches from the wires
# that it reads: run S3's layout, extracted in this session, had 19,047
# Min_Area shapes. The repair has no model for the nets that it changes
# (EST-0027), so it takes them as ideal: it read +0.001 ns where S3's layout
# had -0.328 ns. Placement estimates under the SPEF would give it one, but
# inside the incremental route they stopped the first inserted buffer with
# EST-0104 (run X2).
proc extract_saved { name } {
  set ::env(IRC_EXTRACT_STAGE) $name
  exec openroad -no_init -exit -threads [env_or_default IRC_THREADS 4] \
    [file join $::flow_dir extract.tcl] >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::pd_dir/${name}_$corner.spef
  }
}
extract_saved $eco_input

proc timing_summary { title } {
  puts $title
  report_corner_slacks
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The ECO judges by the sign-off's limits: no negative slack at either
# corner, no slew, capacitance or fanout over the limits, no antenna
proc misses {} {
  set found [dict create \
    setup     [expr { [worst_slack_of max] < 0 }] \
    hold      [expr { [worst_slack_of min] < 0 }] \
    slew      [limit_violations max_slew] \
    capacitance [limit_violations max_capacitance] \
    fanout    [fanout_over $::liberty_max_fanout] \
    antenna   [check_antennas]]
  puts "Misses on the routed layout: $found"
  return $found
}
timing_summary "Timing of the routed layout, before the ECO"

# A layout with nothing to repair is passed on unchanged, since each ECO
# costs a detailed route of its changed nets
set before [misses]
if { [lsort -unique [dict values $before]] eq {0} } {
  puts "Nothing to repair: the routed layout is passed on unchanged"
  save_stage $eco_output
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill comes out for the diodes and legalisation and goes back once the
# changed nets are routed again. Only new and resized cells may move, so
# every other placed cell is locked around legalisation.
remove_fillers
set masters [dict create]
foreach inst [[top_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The pins of each signal net, by instance and pin name. The timing repair
# also swaps the inputs of unchanged cells (86 instances in D4's ECO), and
# a net whose pins changed keeps wires that end on another net's pin, so
# nets are compared pin by pin before and after the repair.
proc net_pins {} {
  set pins [dict create]
  foreach net [[top_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]

# Legalises the new and resized cells with every other cell locked, and
# returns them
proc legalise_changed {} {
  set changed {}
  set locked {}
  foreach inst [[top_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $::masters $name] || [dict get $::masters $name] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# Drivers over the slew or capacitance limit are sized up, or get a buffer
# beside them, by the procedures of pd_load.tcl (size_up_over_limits,
# buffer_weak_drivers), on the routed parasitics.

repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin

global_route -start_incremental
puts "Buffers for nets over the fanout limit: [split_over_fanout $liberty_max_fanout $split_fanout $fanout_buffer]"
puts "Drivers sized up for slew and capacitance: [size_up_over_limits 4]"
puts "Buffers beside drivers that cannot grow: [buffer_weak_drivers $eco_drive_buffer]"
# Sizing alone took D2's worst setup from -2.437 to -1.047 ns (run X1), so
# the setup repair may buffer too
repair_timing -setup -verbose -setup_margin $eco_setup_margin
repair_timing -hold -verbose -hold_margin $eco_hold_margin -max_buffer_percent $cts_hold_buffer_percent
puts "Drivers sized up after the hold repair: [size_up_over_limits 2]"
set changed [legalise_changed]
puts "ECO cells new or resized: [llength $changed]"

# The router keeps the old wires of a net whose pins moved or changed, so
# those are taken out and the nets routed again: the nets of new, resized
# and moved cells, and every net whose pins differ from before the repair
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set reroute [$net getName] $net
    }
  }
}
set by_cells [dict size $reroute]
dict for {name pins} [net_pins] {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
    dict set reroute $name [[top_block] findNet $name]
  }
}
puts "Nets on new, resized or moved cells: $by_cells; with changed pins as well: [dict size $reroute]"
set rerouted 0
dict for {name net} $reroute {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "Nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $pd_dir/${eco_output}_congestion.rpt

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

# A route that stops (DRT-1231 for a pin without access, say) stops the
# stage: routing every net again took 2 h 57 min in D2
route_in_detail $pd_dir/${eco_output}_drc.rpt

# Rerouted long nets can break the antenna rule again (S3 ended with 2
# such nets after one round): diodes and a route of their nets, up to
# eco_antenna_rounds times, before the fill goes back
for { set round 0 } { $round < $eco_antenna_rounds } { incr round } {
  set violations [check_antennas]
  puts "Antenna violations after the ECO's route, round [expr { $round + 1 }]: $violations"
  if { $violations == 0 } {
    break
  }
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  connect_supplies
  route_in_detail $pd_dir/${eco_output}_drc.rpt
}

# Fill goes back once the changed nets are routed: refilled ahead of the
# route, every fill cell was new to the router, which then checked the
# whole die again (16,515 violations at its start, run D1)
filler_placement $fill_cells
connect_supplies
set violations [check_antennas -report_file $pd_dir/${eco_output}_antenna.rpt]
puts "Antenna violations after the ECO: $violations"
check_placement -verbose
save_stage $eco_output

extract_saved $eco_output
timing_summary "Timing of the routed layout, after the ECO"
