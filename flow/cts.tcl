# ============================================================================
# cts.tcl
# Clock trunk, regional gates, leaf trees and repair
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

load_stage 8_place

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layers $clock_layers

# ----------------------------------------------------------------------------
# Roots and taps
# ----------------------------------------------------------------------------

proc place_at { inst x y } {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# The tree builder moves a root multiplexer or gate to the middle of its
# sinks, which would leave the trunk as an unbuffered port net. Roots and
# gates are fixed once legal.
proc fix_in_place { names } {
  foreach name $names {
    [[top_block] findInst $name] setPlacementStatus FIRM
  }
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
               [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Root multiplexers at the south end of the spine, above their clock pins
set core_bottom [microns [[[top_block] getCoreArea] yMin]]
foreach {domain mux} {core_clk u_core_clock_mux.u_mux cfg_clk u_cfg_clock_mux.u_mux} {
  set pin_box [[lindex [[[top_block] findBTerm $domain] getBPins] 0] getBBox]
  set pin_x   [microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  set inst    [[top_block] findInst $mux]
  set width   [microns [[$inst getMaster] getWidth]]
  place_at $inst [expr { $pin_x - $width / 2 }] [expr { $core_bottom + $root_row_offset }]
}

# Each gate goes to the centre of its registers and its enable register
# beside it on the same row. The tap is thus wherever placement has put the
# region's registers.
set gate_taps [dict create]
foreach inst [[top_block] getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[output_net $inst] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [center_of [$iterm getInst]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr count
  }
  set tap_x [expr { $sum_x / $count }]
  set tap_y [expr { $sum_y / $count }]
  place_at $inst $tap_x $tap_y

  set enable [[[$inst findITerm GATE] getNet] getITerms]
  foreach iterm $enable {
    if { [$iterm isOutputSignal] } {
      set register [$iterm getInst]
      set width [microns [[$register getMaster] getWidth]]
      place_at $register [expr { $tap_x - $width - 1.0 }] $tap_y
    }
  }
  dict set gate_taps [$inst getName] $count
}
detailed_placement

set roots {u_core_clock_mux.u_mux u_cfg_clock_mux.u_mux}
fix_in_place [concat $roots [dict keys $gate_taps]]
foreach name [concat $roots [dict keys $gate_taps]] {
  set count [expr { [dict exists $gate_taps $name] ? [dict get $gate_taps $name] : "" }]
  puts [format "%-36s at %8.1f %8.1f  %s" $name {*}[center_of [[top_block] findInst $name]] $count]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The fanout limit of 8 in the cell Liberty binds the clock nets too, so
# leaves are clustered by 8 and the root buffers are spaced along the trunk.
with_kit_cells_free {
  clock_tree_synthesis \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size        $cts_cluster_size \
    -distance_between_buffers     $cts_buffer_distance \
    -balance_levels \
    -apply_ndr                    none
}
report_cts
detailed_placement

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The port budgets are taken from the mean arrival of the built tree, so the
# SDC is read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The tree builder left a root buffer of an ungated tree (cfg_root_regs)
# driving 16 loads, over the Liberty fanout limit of 8 that sign-off also
# holds clocks to. Such loads are split into groups of 8, each behind a
# buffer of its own.
foreach inst [[top_block] getInsts] {
  if { ![regexp {^(clkbuf|delaybuf)} [$inst getName]] } {
    continue
  }
  set net [$inst findITerm X]
  if { [$net getNet] eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [[$net getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= $cts_cluster_size } {
    continue
  }
  set base [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  for { set first 0 } { $first < [llength $loads] } { incr first $cts_cluster_size } {
    set group [lrange $loads $first [expr { $first + $cts_cluster_size - 1 }]]
    lassign [center_of [[lindex $group 0] getInst]] x y
    set pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${base}_split_$first -net_name ${base}_split_$first
  }
  puts "Split [llength $loads] loads of [$inst getName]"
}

proc arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [arrival $pin] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Delays the given loads by a chain of cells at their feet until the mean
# arrival at the probe pins reaches the target.
proc delay_loads { loads probes target prefix location } {
  for { set step 0 } { $step < 16 } { incr step } {
    set gap [expr { $target - [mean_arrival $probes] }]
    if { $gap < $::cts_balance_tolerance } {
      break
    }
    if { $gap > 0.9 } {
      set cell sg13g2_dlygate4sd3_1
    } elseif { $gap > 0.45 } {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_2
    }
    with_kit_cells_free {
      insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name ${prefix}_balance_$step -net_name ${prefix}_balance_$step
    }
  }
  return [mean_arrival $probes]
}

# Register clock pins below a net, through the tree's buffers
proc clock_sinks { net } {
  set pins {}
  if { $net eq "NULL" } {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf* [[$inst getMaster] getName]] } {
      lappend pins {*}[clock_sinks [[$inst findITerm X] getNet]]
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

# Target of each domain: the mean arrival at its registers
set domain_pins [dict create]
foreach inst [[top_block] getInsts] {
  if { ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  dict lappend domain_pins [get_property [lindex [get_property $pin clocks] 0] name] $pin
}
set domain_target [dict create]
dict for {domain pins} $domain_pins {
  dict set domain_target $domain [mean_arrival $pins]
}

# Paths between core_clk and cfg_clk are timed in one core_clk period, so
# both domains are balanced to the later mean. The earlier domain is
# delayed once, at its root.
set common 0.0
dict for {domain target} $domain_target {
  set common [expr { max($common, $target) }]
}
foreach {domain mux} {core_clk u_core_clock_mux.u_mux cfg_clk u_cfg_clock_mux.u_mux} {
  set before [dict get $domain_target $domain]
  if { $common - $before <= $cts_balance_tolerance } {
    continue
  }
  set loads {}
  foreach iterm [[output_net [[top_block] findInst $mux]] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set probes [lrange [dict get $domain_pins $domain] 0 127]
  set after  [delay_loads $loads $probes $common ${domain}_root [center_of [[top_block] findInst $mux]]]
  puts [format "Root %-8s mean %6.3f -> %6.3f ns (target %6.3f)" $domain $before $after $common]
}
dict for {domain target} $domain_target {
  dict set domain_target $domain $common
}

# A region whose leaves arrive early is delayed at its gate output, and
# every enable register is moved from the ungated tree onto its own gate's
# clock input and delayed there to the domain's mean. The tree builder
# hangs the enable registers on one ungated tree across the die, which
# reached the far taps 0.3 ns after the leaves.
dict for {name count} $gate_taps {
  set gate   [[top_block] findInst $name]
  set prefix [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_icg$} $name ""] _]
  set domain [get_property [lindex [get_property [get_pins $name/CLK] clocks] 0] name]
  set target [dict get $domain_target $domain]
  set spot   [center_of $gate]

  set leaves {}
  foreach iterm [[output_net $gate] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend leaves [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set probes [lrange [clock_sinks [output_net $gate]] 0 63]
  set before [mean_arrival $probes]
  if { $target - $before > $cts_region_tolerance } {
    set after [delay_loads $leaves $probes $target ${prefix}_leaves $spot]
    puts [format "Region %-28s leaves %6.3f -> %6.3f ns (target %6.3f)" $prefix $before $after $target]
  }
}

set enables [dict create]
dict for {name count} $gate_taps {
  set gate [[top_block] findInst $name]
  set register [[[[$gate findITerm GATE] getNet] getFirstOutput] getInst]
  set clock_pin [$register findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$gate findITerm CLK] getNet]
  dict set enables $name $register
}
estimate_parasitics -placement

dict for {name register} $enables {
  set prefix [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_icg$} $name ""] _]
  set domain [get_property [lindex [get_property [get_pins $name/CLK] clocks] 0] name]
  set target [dict get $domain_target $domain]
  set pin    [get_pins [$register getName]/CLK]
  set before [arrival $pin]
  set after  [delay_loads $pin [list $pin] $target ${prefix}_enable [center_of $register]]
  puts [format "Enable %-28s %6.3f -> %6.3f ns (target %6.3f)" $prefix $before $after $target]
}

puts "Timing after the tree, before repair"
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "Worst $delay slack, $corner corner"
    report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# repair_timing can string a dozen or more rebuffer cells in series on one
# path (21 on u_integ.weighted_sum[41] in the first run) and then fail on it.
# Such chains are removed by name, since remove_buffers with an empty list
# would strip every buffer and the clock tree with them.
proc rebuffer_chains { shortest } {
  set next [dict create]
  set has_previous [dict create]
  foreach inst [[top_block] getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]] } {
      dict set next $inst [lindex $loads 0]
      dict set has_previous [lindex $loads 0] 1
    }
  }
  set names {}
  dict for {inst unused} $next {
    if { [dict exists $has_previous $inst] } {
      continue
    }
    set chain [list $inst]
    while { [dict exists $next [lindex $chain end]] } {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if { [llength $chain] >= $shortest } {
      foreach member $chain {
        lappend names [$member getName]
      }
    }
  }
  return $names
}

# Setup first, then hold at both corners with a small margin. The SRAM
# inputs carry most of the hold repair, since their hold time at the slow
# corner exceeds the clock-to-output of a register.
save_stage 9_cts_tree

# repair_design stops on a scan enable net that reaches a gate's SCE pin
# while the gate is marked do-not-touch (RSZ-3006)
with_kit_cells_free {
  repair_design -verbose
}
repair_timing -setup -verbose -setup_margin $cts_setup_margin
set chained [rebuffer_chains 3]
puts "Rebuffer cells in chains of three or more: [llength $chained]"
if { [llength $chained] > 0 } {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -verbose -setup_margin $cts_setup_margin -skip_buffering
}
repair_timing -hold -verbose -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
repair_timing -setup -verbose -setup_margin $cts_setup_margin -skip_buffering
detailed_placement

# Legalisation moves cells up to 60 um beside the hold buffers, so sizing
# runs once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -verbose -setup_margin $cts_setup_margin -skip_buffering
detailed_placement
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

set report $pd_dir/9_cts_timing.rpt
set channel [open $report w]
close $channel
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "Worst $delay slack, $corner corner"
    report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3
    report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3 >> $report
  }
}
foreach delay {max min} {
  report_worst_slack -$delay -digits 3
  report_tns -$delay -digits 3
  report_worst_slack -$delay -digits 3 >> $report
  report_tns -$delay -digits 3 >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $report
report_clock_latency -scenes slow -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_cts -out_file $pd_dir/9_cts_tree.rpt
report_design_area

save_stage 9_cts
