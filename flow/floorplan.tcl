# ============================================================================
# floorplan.tcl
# Outline, rows and tracks from the synthesised area
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $::env(IRC_NETLIST)
link_design irc

# Kit cells instantiated in the RTL keep their size and their nets
foreach inst [[top_block] getInsts] {
  if { [[$inst getMaster] getName] in {sg13g2_mux2_2 sg13g2_slgcp_1} &&
       [regexp {(u_mux|u_icg)$} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# ABC's buffers carry no function, so they are removed before the area is
# taken. Repair adds back the ones that slew and load need.
set buffers_before [llength [get_cells -filter "is_buffer"]]
remove_buffers
puts "Synthesis buffers removed: $buffers_before"

# ----------------------------------------------------------------------------
# Area of the synthesised netlist
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [[top_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze (commit 74bc59f), when a core sized
# for the target utilisation gave this die, and the integrator's rebalance
# after freeze kept it. The core's height is whole rows and its width whole
# sites, with its corner on the site grid counted from the die's origin, so
# the margins are rounded up to that grid and the east margin takes the
# rest of the width.
set die_width  2190.89
set die_height 1564.92

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if { $site ne "NULL" } {
    break
  }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

proc snap { value grid } {
  return [expr { round(round($value / $grid) * $grid * 1000.0) / 1000.0 }]
}

set margin_y    [expr { ceil($core_margin / $row_height) * $row_height }]
set margin_x    [expr { ceil($core_margin / $site_width) * $site_width }]
set core_height [snap [expr { $die_height - 2.0 * $margin_y }] $row_height]
set core_width  [expr { floor(($die_width - 2.0 * $margin_x) / $site_width) * $site_width }]
set core_width  [snap $core_width $site_width]

set core_llx    [snap $margin_x $site_width]
set core_lly    [snap $margin_y $row_height]
set core_urx    [expr { $core_llx + $core_width }]
set core_ury    [expr { $core_lly + $core_height }]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      $site_name

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach layer $track_layers {
  make_tracks $layer -x_offset 0.0 -x_pitch $track_pitch_x -y_offset 0.0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# One tie cell for each load, so that none drives a net across the die
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set core_area   [expr { $core_width * $core_height }]
set die_area    [expr { $die_width * $die_height }]
set util_actual [expr { ($cell_area + $macro_area) / $core_area }]

set report [open $pd_dir/floorplan.rpt w]
foreach {label value} [list \
  "standard cells"              $cell_count \
  "standard cell area (um2)"    [format %.1f $cell_area] \
  "macro area (um2)"            [format %.1f $macro_area] \
  "die width (um)"              [format %.3f $die_width] \
  "die height (um)"             [format %.3f $die_height] \
  "die area (mm2)"              [format %.4f [expr { $die_area / 1e6 }]] \
  "die aspect"                  [format %.4f [expr { $die_width / $die_height }]] \
  "core width (um)"             [format %.3f $core_width] \
  "core height (um)"            [format %.3f $core_height] \
  "core area (mm2)"             [format %.4f [expr { $core_area / 1e6 }]] \
  "utilisation"                 [format %.4f $util_actual]] {
  set line [format "%-30s %s" $label $value]
  puts $line
  puts $report $line
}
close $report

save_stage 1_floorplan
