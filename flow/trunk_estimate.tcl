# ============================================================================
# trunk_estimate.tcl
# Clock trunk delay to the far corner banks, before the tree
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

# The trunk is modelled as its own buffered chain on the trunk layer, built
# beside the design in a session that is not saved: root multiplexer at the
# clock pin, buffers along the spine to the channel mouth and along the
# half-channel to the bank's clock gate, then the leaf run from the gate to
# the far end of the macro, where the last registers sit, with a few levels
# of fanout below it. Registers stand in for clock pins (their D pin has
# about the load of CLK).

set stage [env_or_default IRC_TRUNK_STAGE 5_grid]
load_stage $stage

# ----------------------------------------------------------------------------
# Wire model
# ----------------------------------------------------------------------------

# Metal5 with double width and spacing: half the resistance, and a tenth more
# capacitance, as the wider plate gains more than the spacing gives back.
set rc_file [open $flow_dir/layer_rc.tcl]
regexp {set_layer_rc -corner slow -layer Metal5 +-resistance (\S+) -capacitance (\S+)} [read $rc_file] -> layer_r layer_c
close $rc_file
set trunk_r [expr { $layer_r / 2.0 }]
set trunk_c [expr { $layer_c * 1.1 }]
set_wire_rc -signal -resistance $trunk_r -capacitance $trunk_c
set_wire_rc -clock  -resistance $trunk_r -capacitance $trunk_c

set trunk_cells    {sg13g2_buf_8 sg13g2_buf_16}
set trunk_spacings {300.0 400.0 600.0 800.0}
set leaf_cell      sg13g2_buf_4
set leaf_spacing   150.0
set leaf_levels    3
set leaf_fanout    8

# ----------------------------------------------------------------------------
# Geometry from the floorplan
# ----------------------------------------------------------------------------

set banks [sram_banks]
set spine_llx -1e9
set spine_urx  1e9
dict for {bank inst} $banks {
  set box [$inst getBBox]
  if { $bank % 2 == 0 } {
    set spine_llx [expr { max($spine_llx, [microns [$box xMax]]) }]
  } else {
    set spine_urx [expr { min($spine_urx, [microns [$box xMin]]) }]
  }
}
set clock_box [[lindex [[[top_block] findBTerm core_clk] getBPins] 0] getBBox]
set root_x [microns [expr { ([$clock_box xMin] + [$clock_box xMax]) / 2 }]]
set root_y [expr { [microns [$clock_box yMax]] + 5.0 }]

# Points along a Manhattan route, one every spacing, from the first corner
proc route_points { corners spacing } {
  set points {}
  set carried 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    set at [expr { $spacing - $carried }]
    while { $at < $length } {
      set fraction [expr { $at / $length }]
      lappend points [list [expr { $x0 + ($x1 - $x0) * $fraction }] [expr { $y0 + ($y1 - $y0) * $fraction }]]
      set at [expr { $at + $spacing }]
    }
    set carried [expr { $length - ($at - $spacing) }]
  }
  return $points
}

proc route_length { corners } {
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr { $length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
  }
  return $length
}

# ----------------------------------------------------------------------------
# Chain building
# ----------------------------------------------------------------------------

set database [ord::get_db]
set serial 0

proc place_new { master_name name x y } {
  set inst [odb::dbInst_create [top_block] [$::database findMaster $master_name] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net { name } {
  return [odb::dbNet_create [top_block] $name]
}

proc probe_port { name x y } {
  set net [new_net $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INPUT
  set pin [odb::dbBPin_create $bterm]
  set layer [[[ord::get_db] getTech] findLayer Metal4]
  odb::dbBox_create $pin $layer [dbu [expr { $x - 0.2 }]] [dbu $y] [dbu [expr { $x + 0.2 }]] [dbu [expr { $y + 1.0 }]]
  $pin setPlacementStatus FIRM
  return $net
}

# Drives a run of buffers from net over the points, returns the last net
proc buffer_run { net prefix cell points } {
  foreach point $points {
    incr ::serial
    set buffer [place_new $cell ${prefix}_$::serial {*}$point]
    [$buffer findITerm A] connect $net
    set net [new_net ${prefix}_net_$::serial]
    [$buffer findITerm X] connect $net
  }
  return $net
}

# One chain: port, root multiplexer, trunk, clock gate, leaf run, register
proc build_chain { tag corners leaf_corners cell spacing } {
  lassign [lindex $corners 0] x y
  set net [probe_port trunk_probe_$tag $x $y]
  set mux [place_new sg13g2_mux2_2 trunk_mux_$tag $x $y]
  [$mux findITerm A0] connect $net
  set net [new_net trunk_root_$tag]
  [$mux findITerm X] connect $net
  set net [buffer_run $net trunk_$tag $cell [route_points $corners $spacing]]

  lassign [lindex $leaf_corners 0] x y
  set gate [place_new sg13g2_slgcp_1 trunk_gate_$tag $x $y]
  [$gate findITerm CLK] connect $net
  set gate_in $net
  set net [new_net trunk_gclk_$tag]
  [$gate findITerm GCLK] connect $net
  set net [buffer_run $net leaf_$tag $::leaf_cell [route_points $leaf_corners $::leaf_spacing]]

  # The last levels fan out to the registers, the cluster limit at each
  lassign [lindex $leaf_corners end] x y
  for {set level 1} {$level <= $::leaf_levels} {incr level} {
    set buffer [place_new $::leaf_cell leaf_${tag}_level$level $x [expr { $y - 5.0 * $level }]]
    [$buffer findITerm A] connect $net
    set net [new_net leaf_${tag}_level${level}_net]
    [$buffer findITerm X] connect $net
    for {set load 1} {$load < $::leaf_fanout} {incr load} {
      set sink_x [expr { $x + 4.0 * $load * ($load % 2 ? 1 : -1) }]
      if { $level < $::leaf_levels } {
        set sink [place_new $::leaf_cell leaf_${tag}_load${level}_$load $sink_x [expr { $y - 5.0 * $level - 5.0 }]]
        [$sink findITerm A] connect $net
      } else {
        set sink [place_new sg13g2_sdfrbpq_1 leaf_${tag}_load${level}_$load $sink_x [expr { $y - 5.0 * $level - 5.0 }]]
        [$sink findITerm D] connect $net
      }
    }
  }
  set flop [place_new sg13g2_sdfrbpq_1 trunk_end_$tag $x [expr { $y - 5.0 * $level }]]
  [$flop findITerm D] connect $net
  return [list $mux $gate $flop]
}

# ----------------------------------------------------------------------------
# Far corner banks
# ----------------------------------------------------------------------------

# The northern row lies farthest from the clock pins. Its trunk runs up the
# spine to the mouth of channel A, then along the half-channel to the bank's
# clock pin, where the bank gate stands. The leaf run ends at the macro's
# outer end.
set chains {}
foreach bank {0 1} {
  set inst   [dict get $banks $bank]
  set box    [[$inst findITerm A_CLK] getBBox]
  set clk_x  [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set macro  [$inst getBBox]
  set lane_y [expr { [microns [$macro yMin]] - $halo_pin_side / 2.0 }]
  set mouth  [expr { $bank % 2 == 0 ? $spine_llx : $spine_urx }]
  set far_x  [microns [expr { $bank % 2 == 0 ? [$macro xMin] : [$macro xMax] }]]
  set corners [list [list $root_x $root_y] [list $root_x $lane_y] [list $mouth $lane_y] [list $clk_x $lane_y]]
  set leaf    [list [list $clk_x $lane_y] [list $far_x $lane_y]]
  foreach cell $trunk_cells {
    foreach spacing $trunk_spacings {
      set tag "b${bank}_[string map {sg13g2_ {}} $cell]_[expr { int($spacing) }]"
      lappend chains [list $tag $bank $cell $spacing [route_length $corners] [route_length $leaf] \
        {*}[build_chain $tag $corners $leaf $cell $spacing]]
    }
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The chains are timed as data paths from their probe port, with the late
# derate of the SDC. Arrivals are the worst over the corners, the slow one.
estimate_parasitics -placement

proc arrival_at { inst pin } {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc slew_at { inst pin } {
  return [get_property [get_pins "[$inst getName]/$pin"] slew_max]
}

foreach chain $chains {
  set_input_delay 0.0 -clock core_clk [get_ports trunk_probe_[lindex $chain 0]]
}

set report [open $pd_dir/trunk_estimate.rpt w]
set header [format "%-22s %5s %-13s %7s %8s %8s %9s %9s %9s %9s" \
  chain bank cell spacing trunk_um leaf_um gate_in gate_slew gate_out far_end]
puts $header
puts $report $header
foreach chain $chains {
  lassign $chain tag bank cell spacing trunk_length leaf_length mux gate flop
  set at_gate  [arrival_at $gate CLK]
  set at_gclk  [arrival_at $gate GCLK]
  set at_end   [arrival_at $flop D]
  set line [format "%-22s %5d %-13s %7.0f %8.0f %8.0f %9.3f %9.3f %9.3f %9.3f" $tag $bank $cell $spacing \
    $trunk_length $leaf_length $at_gate [slew_at $gate CLK] $at_gclk $at_end]
  puts $line
  puts $report $line
}
puts $report [format "Metal5 model: %.3g kohm/um, %.3g pF/um (double width and spacing)" $trunk_r $trunk_c]
close $report
