# ============================================================================
# macro_place.tcl
# Bank SRAMs in two columns of facing rows
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

read_libraries
read_db $pd_dir/1_floorplan.odb

# ----------------------------------------------------------------------------
# Banks and their slices
# ----------------------------------------------------------------------------

set banks      [sram_banks]
set bank_count [dict size $banks]
set row_count  [expr { ($bank_count + 1) / 2 }]
if { $bank_count < 6 || $bank_count > 10 } {
  error "found $bank_count SRAMs, the floorplan takes 6 to 10"
}
set expected {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  lappend expected $bank
}
if { [dict keys $banks] ne $expected } {
  error "bank indices are not 0 to [expr { $bank_count - 1 }]: [dict keys $banks]"
}

set master       [[dict get $banks 0] getMaster]
set macro_width  [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

set slice_area [dict create]
foreach bank [dict keys $banks] {
  dict set slice_area $bank 0.0
}
foreach inst [[top_block] getInsts] {
  set cell [$inst getMaster]
  if { [$cell isBlock] || ![regexp {^g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] } {
    continue
  }
  set area [expr { [microns [$cell getWidth]] * [microns [$cell getHeight]] }]
  dict set slice_area $bank [expr { [dict get $slice_area $bank] + $area }]
}

# ----------------------------------------------------------------------------
# Rows and gaps from north to south
# ----------------------------------------------------------------------------

# Row r (from 1) holds banks 2(r-1) (west) and 2(r-1)+1 (east). Odd rows face
# south and even rows north, so rows 1 and 2, 3 and 4 face each other across
# a channel. Rows 2 and 3 stand back to back across the band, as do rows 4
# and 5 across a narrow gap. An odd last row faces a channel of its own on
# the south core edge.
proc row_banks { row } {
  set west [expr { 2 * ($row - 1) }]
  set banks [list $west]
  if { $west + 1 < $::bank_count } {
    lappend banks [expr { $west + 1 }]
  }
  return $banks
}

set core       [[top_block] getCoreArea]
set core_llx   [microns [$core xMin]]
set core_lly   [microns [$core yMin]]
set core_urx   [microns [$core xMax]]
set core_ury   [microns [$core yMax]]
set row_height [microns [[[lindex [[top_block] getRows] 0] getSite] getHeight]]

proc snap_down { value } {
  set steps [expr { floor(($value - $::core_lly) / $::row_height + 1e-6) }]
  return [expr { round(($::core_lly + $steps * $::row_height) * 1000.0) / 1000.0 }]
}

proc snap_up { value } {
  set steps [expr { ceil(($value - $::core_lly) / $::row_height - 1e-6) }]
  return [expr { round(($::core_lly + $steps * $::row_height) * 1000.0) / 1000.0 }]
}

# A channel holds the slices of the rows that face it, column by column, at
# the channel density, plus a pin-side halo for each of those rows.
proc channel_height { rows } {
  set height 0.0
  foreach column {0 1} {
    set area 0.0
    foreach row $rows {
      set bank [lindex [row_banks $row] $column]
      if { $bank ne "" } {
        set area [expr { $area + [dict get $::slice_area $bank] }]
      }
    }
    set need [expr { $area / ($::macro_width * $::channel_density) + [llength $rows] * $::halo_pin_side }]
    set height [expr { max($height, $need) }]
  }
  return [expr { ceil(max($height, $::channel_min) / $::row_height) * $::row_height }]
}

# Rows 1 and 2 hang from the north edge, the rest stand on the south edge,
# and the band between rows 2 and 3 takes what is left.
set row_y [dict create]
set top [expr { $core_ury - $macro_height }]
dict set row_y 1 $top
set channel_1 [channel_height {1 2}]
dict set row_y 2 [snap_down [expr { $top - $channel_1 - $macro_height }]]

set bottom $core_lly
if { $row_count % 2 == 1 } {
  set bottom [expr { $bottom + [channel_height [list $row_count]] }]
}
for {set row $row_count} {$row >= 3} {incr row -1} {
  dict set row_y $row [snap_up $bottom]
  set bottom [expr { [dict get $row_y $row] + $macro_height }]
  if { $row - 1 < 3 } {
    break
  }
  if { ($row - 1) % 2 == 1 } {
    set bottom [expr { $bottom + [channel_height [list [expr { $row - 1 }] $row]] }]
  } else {
    set bottom [expr { $bottom + 2.0 * $halo_back_side }]
  }
}

set band_lly [expr { [dict get $row_y 3] + $macro_height }]
set band_ury [dict get $row_y 2]
set band     [expr { $band_ury - $band_lly }]
puts [format "Band between rows 2 and 3: %.2f um (%.2f to %.2f)" $band $band_lly $band_ury]
if { $band < $band_min } {
  error [format "band of %.2f um is below %.2f um: the core is too short for the channels" $band $band_min]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set report [open $pd_dir/macros.rpt w]
puts $report [format "%-6s %-4s %-6s %-7s %10s %10s  %s" bank row column orient x y instance]
dict for {bank inst} $banks {
  set row    [expr { $bank / 2 + 1 }]
  set column [expr { $bank % 2 == 0 ? "west" : "east" }]
  set orient [expr { $row % 2 == 1 ? "R0" : "MX" }]
  set x      [expr { $column eq "west" ? $core_llx : $core_urx - $macro_width }]
  set y      [dict get $row_y $row]

  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts $report [format "%-6d %-4d %-6s %-7s %10.3f %10.3f  %s" $bank $row $column $orient $x $y [$inst getName]]

  # Halo as a hard blockage: wide on the pin side, narrow at the back and on
  # the spine side, none on the core edge that the macro stands against.
  set box  [$inst getBBox]
  set llx  [microns [$box xMin]]
  set lly  [microns [$box yMin]]
  set urx  [microns [$box xMax]]
  set ury  [microns [$box yMax]]
  set south [expr { $orient eq "R0" ? $halo_pin_side : $halo_back_side }]
  set north [expr { $orient eq "R0" ? $halo_back_side : $halo_pin_side }]
  if { $column eq "west" } {
    set urx [expr { $urx + $halo_spine_side }]
  } else {
    set llx [expr { $llx - $halo_spine_side }]
  }
  set lly [expr { max($core_lly, $lly - $south) }]
  set ury [expr { min($core_ury, $ury + $north) }]
  odb::dbBlockage_create [top_block] [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
}
close $report

# Rows under the macros go; the halos stay covered by their blockages
cut_rows -row_min_width 20

foreach line [split [string trim [read [set file [open $pd_dir/macros.rpt]]]] "\n"] {
  puts $line
}
close $file

save_stage 2_macros
