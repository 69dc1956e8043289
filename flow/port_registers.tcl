# ============================================================================
# port_registers.tcl
# Video port registers fixed beside their pins
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

load_stage 5_grid

set core [[top_block] getCoreArea]
set core_llx [microns [$core xMin]]
set core_urx [microns [$core xMax]]

# Macro outlines with a margin, which no port register may touch
set blocked {}
foreach inst [[top_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blocked [list [expr { [microns [$box xMin]] - $port_macro_margin }] \
                          [expr { [microns [$box yMin]] - $port_macro_margin }] \
                          [expr { [microns [$box xMax]] + $port_macro_margin }] \
                          [expr { [microns [$box yMax]] + $port_macro_margin }]]
  }
}

proc is_blocked { llx lly urx ury } {
  foreach box $::blocked {
    lassign $box bllx blly burx bury
    if { $llx < $burx && $urx > $bllx && $lly < $bury && $ury > $blly } {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Rows are taken nearest the pins first, and each register is followed by
# a gap as wide as itself for the logic and buffers between them.
set summary [list [format "%-10s %-5s %9s %9s %9s %9s %9s" group edge registers "pin x" "pin y" "block x" "block y"]]
set members {}

foreach {group pattern edge} $port_groups {
  set registers [port_group $pattern]
  if { [llength $registers] == 0 } {
    error "no port registers found for $pattern"
  }
  lassign [pin_centre $pattern] pin_x pin_y
  if { $edge eq "west" } {
    set near_x [expr { $core_llx + $port_edge_gap }]
    set far_x  [expr { $near_x + $port_block_depth }]
  } else {
    set far_x  [expr { $core_urx - $port_edge_gap }]
    set near_x [expr { $far_x - $port_block_depth }]
  }

  set rows {}
  foreach row [[top_block] getRows] {
    set box [$row getBBox]
    set row_y [microns [$box yMin]]
    set row_top [microns [$box yMax]]
    if { [microns [$box xMin]] > $near_x || [microns [$box xMax]] < $far_x ||
         [is_blocked $near_x $row_y $far_x $row_top] } {
      continue
    }
    lappend rows [list [expr { abs(($row_y + $row_top) / 2.0 - $pin_y) }] $row]
  }
  set rows [lmap entry [lsort -real -index 0 $rows] { lindex $entry 1 }]

  set pending [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $registers]
  set sum_x 0.0
  set sum_y 0.0
  foreach row $rows {
    if { [llength $pending] == 0 } {
      break
    }
    set site_width [microns [[$row getSite] getWidth]]
    set row_x [microns [[$row getBBox] xMin]]
    set row_y [microns [[$row getBBox] yMin]]
    set x [expr { $row_x + ceil(($near_x - $row_x) / $site_width) * $site_width }]
    while { [llength $pending] > 0 } {
      set inst [lindex $pending 0]
      set width [microns [[$inst getMaster] getWidth]]
      if { $x + $width > $far_x } {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation [dbu $x] [dbu $row_y]
      $inst setPlacementStatus FIRM
      set sum_x [expr { $sum_x + $x + $width / 2.0 }]
      set sum_y [expr { $sum_y + $row_y }]
      set x [expr { $x + ceil(2.0 * $width / $site_width) * $site_width }]
      set pending [lrange $pending 1 end]
    }
  }
  if { [llength $pending] > 0 } {
    error "[llength $pending] port registers of $group found no site beside the $edge pins"
  }
  set count [llength $registers]
  lappend summary [format "%-10s %-5s %9d %9.1f %9.1f %9.1f %9.1f" $group $edge $count $pin_x $pin_y \
    [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  foreach inst $registers {
    lappend members "$group [$inst getName]"
  }
}
set report [open $pd_dir/port_registers.rpt w]
puts $report [join [concat $summary [list ""] $members] "\n"]
close $report
puts [join $summary "\n"]

save_stage 5_ports
