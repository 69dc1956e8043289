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

# ----------------------------------------------------------------------------
# Sizing for slew and capacitance
# ----------------------------------------------------------------------------

# repair_design is not used here: it counts the antenna diodes as loads
# (default_fanout_load 1) and at the global route split 87 such nets behind
# sg13g2_buf_1 cells, one of which then drove bank 3's A_WEN at 2.57 ns
# against 0.60 ns (run G10). The drivers of the pins over a limit are sized
# up instead, within their family, on the routed parasitics.
set size_library sg13g2_stdcell_slow_1p08V_125C

# Pins over the slew or capacitance limit at any corner, by name
proc over_limit_pins {} {
  set names {}
  foreach check {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> name] } {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

# The output pins that drive the pins over a limit, each once
proc over_limit_drivers {} {
  set drivers [dict create]
  foreach name [over_limit_pins] {
    set pin [get_pins $name]
    if { [get_property $pin direction] ne "output" } {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if { [llength $pin] == 1 } {
      dict set drivers [get_full_name $pin] $pin
    }
  }
  return [dict values $drivers]
}

# The next drive strength of a master's family (sg13g2_buf_1 to
# sg13g2_buf_2), or "" at the largest
proc next_drive { master } {
  if { ![regexp {^(.*_)(\d+)$} $master -> base size] } {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells ${::size_library}/${base}*] {
    set name [get_name $cell]
    if { [regexp "^[string map {. \\.} $base](\\d+)\$" $name -> other] && $other > $size &&
         ($best eq "" || $other < $best_size) && ![get_property $cell dont_use] } {
      set best $cell
      set best_size $other
    }
  }
  return $best
}

# Drivers of the pins over the slew or capacitance limit are sized up one
# step a round, until no pin is over or no driver can grow
proc size_up_over_limits { rounds } {
  set resized 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set drivers [dict create]
    foreach pin [over_limit_drivers] {
      set inst [get_cells -of_objects $pin]
      dict set drivers [get_full_name $inst] $inst
    }
    set grown 0
    dict for {name inst} $drivers {
      set db_inst [sta::sta_to_db_inst $inst]
      if { [$db_inst isDoNotTouch] || [[$db_inst getMaster] getType] ne "CORE" } {
        continue
      }
      set larger [next_drive [[$db_inst getMaster] getName]]
      if { $larger ne "" } {
        replace_cell $inst $larger
        incr grown
      }
    }
    puts "Round [expr { $round + 1 }] of sizing up: [dict size $drivers] drivers over a limit, $grown sized up"
    incr resized $grown
    if { $grown == 0 } {
      break
    }
  }
  return $resized
}

# Drivers over a limit that cannot grow within their family (sg13g2_mux4_1,
# a register, a hold delay cell) get a buffer beside them that takes over
# their loads: S3 left 41 pins over the slew limit behind such drivers on
# long wires, and an SRAM's data output (A_DOUT) over its 64 fF limit gets
# one beside its pin. Clock nets and do-not-touch drivers are left alone.
proc buffer_weak_drivers { buffer } {
  set added 0
  foreach pin [over_limit_drivers] {
    set net [get_nets -of_objects $pin]
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [$db_inst isDoNotTouch] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" ||
         ([$db_inst isCore] && [next_drive [[$db_inst getMaster] getName]] ne "") } {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set spot [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
                   [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    with_kit_cells_free {
      insert_buffer -buffer_cell $buffer -load_pins $loads -location $spot \
        -buffer_name eco_drive_$added -net_name eco_drive_$added
    }
    incr added
  }
  return $added
}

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

# The router keeps the old wires of a net whose pins moved, so those are
# taken out and the nets routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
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
