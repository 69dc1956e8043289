# ============================================================================
# macro_place.tcl
# Bank SRAMs in a ring along the core edges, pins toward the centre
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

read_libraries
read_db $pd_dir/1_floorplan.odb

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# The SRAM abstract blocks Metal1 to Metal4, so only Metal5, which runs east
# to west, crosses a macro. Every macro therefore stands against a core edge
# with its pins toward the centre, and no routing has to cross one: banks 0
# and 1 in the north corners, banks 2 and 3 upright on the west and east
# edges, banks 4 and 5 in the south corners (run G1 overflowed with a row of
# macros standing inside the core).
set banks [sram_banks]
if { [dict keys $banks] ne {0 1 2 3 4 5} } {
  error "the ring floorplan takes banks 0 to 5, found [dict keys $banks]"
}

set master       [[dict get $banks 0] getMaster]
set macro_width  [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

set core       [[top_block] getCoreArea]
set core_llx   [microns [$core xMin]]
set core_lly   [microns [$core yMin]]
set core_urx   [microns [$core xMax]]
set core_ury   [microns [$core yMax]]
set row_height [microns [[[lindex [[top_block] getRows] 0] getSite] getHeight]]

# Logic area of each bank slice, for its channel
set slice_area [dict create 0 0.0 1 0.0 2 0.0 3 0.0 4 0.0 5 0.0]
foreach inst [[top_block] getInsts] {
  set cell [$inst getMaster]
  if { [$cell isBlock] || ![regexp {^g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] } {
    continue
  }
  set area [expr { [microns [$cell getWidth]] * [microns [$cell getHeight]] }]
  dict set slice_area $bank [expr { [dict get $slice_area $bank] + $area }]
}

# Depth of the strip that a slice fills along its macro's pin edge
proc slice_depth { bank } {
  return [expr { [dict get $::slice_area $bank] / ($::macro_width * $::channel_density) + $::halo_pin_side }]
}

proc snap_row { value } {
  set steps [expr { round(($value - $::core_lly) / $::row_height) }]
  return [expr { round(($::core_lly + $steps * $::row_height) * 1000.0) / 1000.0 }]
}

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

# An upright macro stands between the strips of the corner macros above and
# below it, centred on the core's height.
set north_y  [expr { $core_ury - $macro_height }]
set south_y  $core_lly
set upright_y [snap_row [expr { ($core_lly + $core_ury - $macro_width) / 2.0 }]]

set gap_north [expr { $north_y - ($upright_y + $macro_width) }]
set gap_south [expr { $upright_y - ($south_y + $macro_height) }]
foreach {bank gap} [list 0 $gap_north 1 $gap_north 4 $gap_south 5 $gap_south] {
  if { $gap < [slice_depth $bank] + $halo_back_side } {
    error [format "gap of %.2f um beside bank %d is below its slice depth %.2f um" $gap $bank [slice_depth $bank]]
  }
}
puts [format "Gaps beside the upright macros: %.2f um north, %.2f um south" $gap_north $gap_south]

# Bank, orientation, lower-left corner, and the side that faces the centre.
# With the pins on the bottom edge in R0: R0 faces south, MX north, R90 east
# and R270 west.
set places [list \
  0 R0   $core_llx                         $north_y   south \
  1 R0   [expr { $core_urx - $macro_width }]  $north_y   south \
  2 R90  $core_llx                         $upright_y east \
  3 R270 [expr { $core_urx - $macro_height }] $upright_y west \
  4 MX   $core_llx                         $south_y   north \
  5 MX   [expr { $core_urx - $macro_width }]  $south_y   north]

# ----------------------------------------------------------------------------
# Placement and halos
# ----------------------------------------------------------------------------

set report [open $pd_dir/macros.rpt w]
puts $report [format "%-6s %-7s %-6s %10s %10s %10s %10s  %s" bank orient pins llx lly urx ury instance]
foreach {bank orient x y facing} $places {
  set inst [dict get $banks $bank]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  set llx [microns [$box xMin]]
  set lly [microns [$box yMin]]
  set urx [microns [$box xMax]]
  set ury [microns [$box yMax]]

  # The pins must lie on the side that faces the centre
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    if { $found } {
      set pin_x [expr { $pin_x + [microns $px] }]
      set pin_y [expr { $pin_y + [microns $py] }]
      incr pins
    }
  }
  set pin_x [expr { $pin_x / $pins }]
  set pin_y [expr { $pin_y / $pins }]
  set near [dict create \
    south [expr { abs($pin_y - $lly) }] north [expr { abs($ury - $pin_y) }] \
    west  [expr { abs($pin_x - $llx) }] east  [expr { abs($urx - $pin_x) }]]
  if { [dict get $near $facing] > 5.0 } {
    error [format "bank %d in %s: its pins lie %.1f um from the %s side" $bank $orient [dict get $near $facing] $facing]
  }
  puts $report [format "%-6d %-7s %-6s %10.3f %10.3f %10.3f %10.3f  %s" \
    $bank $orient $facing $llx $lly $urx $ury [$inst getName]]

  # Hard halo: wide on the pin side, narrow on the other inner sides, none
  # against the core edge.
  set halo [dict create south $halo_back_side north $halo_back_side west $halo_spine_side east $halo_spine_side]
  dict set halo $facing $halo_pin_side
  set hllx [expr { max($core_llx, $llx - [dict get $halo west]) }]
  set hlly [expr { max($core_lly, $lly - [dict get $halo south]) }]
  set hurx [expr { min($core_urx, $urx + [dict get $halo east]) }]
  set hury [expr { min($core_ury, $ury + [dict get $halo north]) }]
  odb::dbBlockage_create [top_block] [dbu $hllx] [dbu $hlly] [dbu $hurx] [dbu $hury]
}
close $report

# Rows under the macros go; the halos stay covered by their blockages
cut_rows -row_min_width 20

foreach line [split [string trim [read [set file [open $pd_dir/macros.rpt]]]] "\n"] {
  puts $line
}
close $file

save_stage 2_macros
