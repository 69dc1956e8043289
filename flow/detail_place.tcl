# ============================================================================
# detail_place.tcl
# Port buffers, design repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

load_stage 7_stitch

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

with_kit_cells_free {
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
}

# buffer_ports skips inputs under case analysis (scan_mode), so any input
# that still drives more than a buffer gets one by hand, at its pin.
foreach bterm [[top_block] getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {core_clk cfg_clk} } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if { [llength $loads] == 1 && [string match sg13g2_buf* [$first getName]] } {
    continue
  }
  set name [regsub -all {[][\\]} [$bterm getName] _]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set spot [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
                 [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  with_kit_cells_free {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $spot \
      -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  }
  puts "Buffered input [$bterm getName] by hand"
}

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

# Gain-based buffering sizes the fanout trees for their load. Without it
# repair strings sg13g2_buf_1 cells on the wide control nets, 1 ns a stage.
# The scan enable tree ends on the clock gates' SCE pins, which repair can
# only reach with the kit cells free. Their masters are checked afterwards.
set kit_cells [dict create]
foreach inst [[top_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    dict set kit_cells [$inst getName] [[$inst getMaster] getName]
  }
}
with_kit_cells_free {
  repair_design_with_margins -buffer_gain 4.0
}
dict for {name master} $kit_cells {
  set inst [[top_block] findInst $name]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne $master } {
    error "repair changed the kit cell $name"
  }
}

# Tie cells: repair_tie_fanout gave each load a tie cell of its own at the
# floorplan, but global placement spreads them. In V4 a tie cell of bank 2
# sat 300 um from the SRAM's A_BIST_DIN[42], whose slew reached 1.50 ns
# against the SRAM's 0.38 ns. Each tie cell goes back beside its load and
# the legaliser finds it a site there.
set tie_moved 0
foreach inst [[top_block] getInsts] {
  if { [[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi} } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] } {
        lappend loads $load
      }
    }
    if { [llength $loads] != 1 } {
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    if { $found } {
      $inst setLocation $x $y
      incr tie_moved
    }
  }
}
puts "Tie cells moved beside their loads: $tie_moved"
detailed_placement

# Chains of rebuffer cells that repair strings on a path are removed, and
# the paths are repaired again by sizing alone. The quick placement of CI
# (IRC_QUICK=1) leaves timing repair out.
if { ![env_or_default IRC_QUICK 0] } {
  estimate_parasitics -placement
  repair_timing -setup -verbose
  set chained [rebuffer_chains 3]
  puts "Rebuffer cells in chains of three or more: [llength $chained]"
  if { [llength $chained] > 0 } {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -verbose -skip_buffering
  }
  detailed_placement
}
optimize_mirroring
check_placement -verbose

connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Worst slack and TNS are taken over both corners. Setup binds at the slow
# one, and so does the hold time of the SRAM inputs.
set report $pd_dir/8_place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

puts "Placed timing"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

save_stage 8_place
write_def $pd_dir/8_place.def
write_verilog $pd_dir/8_place.v
