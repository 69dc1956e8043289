# ============================================================================
# port_table.tcl
# Port register distance and port path slack
# ============================================================================

# Reads a database (IRC_PORT_DB) at one corner (IRC_PORT_CORNER) in one
# mode's SDC (IRC_SDC), with the SPEF IRC_PORT_SPEF where given and
# placement or global-route estimates otherwise (IRC_PORT_PARASITICS), and
# appends one row per port group and direction to IRC_PORT_TABLE.

source [file join [file dirname [info script]] corner_session.tcl]
source [file join [file dirname [info script]] .. flow port_groups.tcl]

set database [env_or_default IRC_PORT_DB $pd_dir/final.odb]
set corner   [env_or_default IRC_PORT_CORNER slow]
set spef     [env_or_default IRC_PORT_SPEF ""]
set rc_from  [env_or_default IRC_PORT_PARASITICS placement]
set table    [env_or_default IRC_PORT_TABLE ""]
set mode     [env_or_default IRC_PORT_MODE func]
set label    [env_or_default IRC_PORT_LABEL [file rootname [file tail $database]]]

load_corner $database $corner 1 $spef $rc_from
if { $spef ne "" } {
  set rc_from [file tail $spef]
}

# ----------------------------------------------------------------------------
# Slack of the port paths
# ----------------------------------------------------------------------------

proc worst_slack { delay direction ports } {
  if { $direction eq "input" } {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { [string is double -strict $slack] && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

proc format_slack { value } {
  if { $value eq "" } {
    return "-"
  }
  return [format %.3f $value]
}

set rows {}
foreach {group pattern edge} $port_groups {
  lassign [pin_centre $pattern] pin_x pin_y
  set registers [port_group $pattern]
  set distances [lmap inst $registers {
    lassign [$inst getLocation] x y
    expr { abs([microns $x] - $pin_x) + abs([microns $y] - $pin_y) }
  }]
  set mean_distance [expr { [tcl::mathop::+ {*}$distances] / [llength $distances] }]
  set max_distance  [tcl::mathfunc::max {*}$distances]
  foreach direction {input output} {
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    if { $direction eq "input" } {
      set ports [lsearch -all -inline -not -exact $ports [get_ports -quiet vo_ready]]
    }
    if { [llength $ports] == 0 } {
      continue
    }
    lappend rows [list $label $mode $corner $group $direction [llength $registers] \
      [format %.0f $mean_distance] [format %.0f $max_distance] \
      [format_slack [worst_slack max $direction $ports]] [format_slack [worst_slack min $direction $ports]] $rc_from]
  }
}

# The broadcast input, whose registers are left to placement
set ready [get_ports -quiet vo_ready]
if { [llength $ready] == 1 } {
  set box [[lindex [[[top_block] findBTerm vo_ready] getBPins] 0] getBBox]
  set ready_x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set ready_y [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set registers [registers_after [[[top_block] findBTerm vo_ready] getNet]]
  set distances [lmap inst $registers {
    lassign [$inst getLocation] x y
    expr { abs([microns $x] - $ready_x) + abs([microns $y] - $ready_y) }
  }]
  lappend rows [list $label $mode $corner vo_ready input [llength $registers] \
    [format %.0f [expr { [tcl::mathop::+ {*}$distances] / [llength $distances] }]] \
    [format %.0f [tcl::mathfunc::max {*}$distances]] \
    [format_slack [worst_slack max input $ready]] [format_slack [worst_slack min input $ready]] $rc_from]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

puts [format "%-12s %-5s %-4s %-10s %-6s %9s %8s %8s %8s %8s  %s" \
  stage mode corner group dir registers "mean um" "max um" setup hold parasitics]
foreach row $rows {
  puts [format "%-12s %-5s %-4s %-10s %-6s %9s %8s %8s %8s %8s  %s" {*}$row]
}
if { $table ne "" } {
  set channel [open $table a]
  foreach row $rows {
    puts $channel [join $row ,]
  }
  close $channel
}
