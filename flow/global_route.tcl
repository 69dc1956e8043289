# ============================================================================
# global_route.tcl
# Antenna cells, first global route, antenna repair and fanout split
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
# First global route and antennas
# ----------------------------------------------------------------------------

set_route_layers
route_without_overflow 10_grt_first
save_stage 10_grt_unrepaired

# Diodes go in ahead of timing repair, since the nets that they reroute
# reached 4.4 ns of slew when repaired last (run G2)
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
connect_supplies

# ----------------------------------------------------------------------------
# Weak drivers on long wires
# ----------------------------------------------------------------------------

# Drivers over grt_slew_limit_share (route_settings.tcl) times the Liberty
# slew limit on the first route's parasitics are sized up within their
# family. Those that cannot grow (an sg13g2_mux4_1, a register, an SRAM
# output) get a buffer beside them that takes over their loads; it goes in
# on placement estimates, since a buffer inserted on routed parasitics
# stopped the repair stage with EST-0104, and the design is routed again in
# full by global_route_repair.tcl. Clock nets and do-not-touch drivers are
# left alone. The design limit of 1,000 ns afterwards leaves each pin its
# Liberty limit again, as the sign-off reads it.
proc drive_weak_wires { buffer } {
  set channel [open [lindex [dict get $::corner_libs slow] 0]]
  set header [read $channel 20000]
  close $channel
  if { ![regexp {default_max_transition\s*:\s*([0-9.]+)} $header -> liberty_limit] } {
    error "no default_max_transition in the slow cell Liberty"
  }
  set limit [expr { $::grt_slew_limit_share * $liberty_limit }]
  set_max_transition $limit [current_design]
  estimate_parasitics -global_routing
  puts "Pins over the slew limit of $limit ns on the first route: [limit_violations max_slew]"
  puts "Drivers sized up: [size_up_over_limits 4]"
  set weak {}
  foreach pin [over_limit_drivers] {
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [get_nets -of_objects $pin]
    if { [$db_inst isDoNotTouch] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" ||
         ([$db_inst isCore] && [next_drive [[$db_inst getMaster] getName]] ne "") } {
      continue
    }
    lappend weak [get_full_name $pin]
  }
  set_max_transition 1000 [current_design]
  estimate_parasitics -placement
  set added 0
  foreach name $weak {
    set pin [get_pins $name]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set spot [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
                   [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    with_kit_cells_free {
      insert_buffer -buffer_cell $buffer -load_pins $loads -location $spot \
        -buffer_name grt_drive_$added -net_name grt_drive_$added
    }
    incr added
  }
  puts "Buffers beside drivers that cannot grow: $added"
}
drive_weak_wires $eco_drive_buffer

# ----------------------------------------------------------------------------
# Fanout split
# ----------------------------------------------------------------------------

# The diodes join their nets as loads (default_fanout_load 1) and take some
# over the Liberty fanout limit of 8 as report_check_types counts it; the
# sign-off's electrical check leaves antenna diodes out of the count, and
# so does the split now. A net over 8 gate loads is split here, on
# placement estimates, since with routed parasitics every inserted buffer
# had the router route its nets again and resolve the congestion around
# them (a split of 60 buffers unfinished after six minutes, run G8). The
# design is routed again in a session of its own (global_route_repair.tcl):
# a timing repair in one incremental route with the split waited on the
# router after every move (G9, E10), and one after a second full route in
# the same session stopped on EST-0104 (E12, V3), while one after the
# session's only full route ran 193 moves in a minute or two (V1).
estimate_parasitics -placement
puts "Buffers for nets over the fanout limit: [split_over_fanout $liberty_max_fanout $split_fanout $fanout_buffer]"
connect_supplies
detailed_placement
check_placement -verbose
save_stage 10_grt_split
