# ============================================================================
# global_route.tcl
# Antenna cells, global routing and repair
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

load_stage 9_cts
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# SRAM antenna cells
# ----------------------------------------------------------------------------

# The SRAM abstract has no antenna values, so check_antennas cannot see the
# nets across its edge. Each SRAM input gets an antenna cell at its pin,
# and each gate that an SRAM output drives gets one beside it.
set antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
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

# The stage runs on with overflow so that it is reported with the timing.
# The trunk keeps the default rule for now: with the double-width rule on its
# nets the router, short of room, dropped the rule from one net at a time and
# rerouted after each, four rounds in 30 minutes.
global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $pd_dir/10_grt_congestion.rpt

estimate_parasitics -global_routing
puts "Timing after global route"
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "Worst $delay slack, $corner corner"
    report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3
  }
}
report_tns -max -digits 3

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Antenna repair is held back while the route has overflow: its first round
# on this database added 779 diodes and then rerouted 5018 nets through the
# overflow for more than 15 minutes. The violations are counted instead.
check_antennas
puts "WARNING: antenna repair skipped, global route has overflow"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report $pd_dir/10_grt_timing.rpt
set channel [open $report w]
close $channel
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3 >> $report
  }
}
report_tns -max -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 10_grt
