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
