# ============================================================================
# eco_round.tcl
# Hold delay cells out of failing setup paths, and a second ECO round
# ============================================================================

# The route stage's ECO (eco.tcl, in the detailed route's session) repairs
# with its changed nets taken as ideal (EST-0027) and is judged only after
# its route. On D6's layout it left setup at -0.188 ns at the slow corner
# (1.12 times the capacitance): 36 of the 38 failing endpoints were reached
# from the vo_ready port through one sg13g2_dlygate4sd3_1 (0.65 ns at the
# slow corner) that the global route's hold repair had put on the port's
# net, while the hold paths through it had 0.389 ns to spare at the fast
# corner and 1.105 ns at the slow one. The timing repair does not take
# such cells out. Here, on the route stage's own extracted parasitics,
# every hold delay cell on a failing setup path whose hold paths keep
# hold_keep ns at both corners without it is taken out and its nets routed
# again (12_eco_hold). The result is then extracted in a session of its
# own and repaired by eco.tcl again (12_eco_2), in up to three rounds; a
# layout with nothing left to repair passes through unchanged.

source [file join [file dirname [info script]] pd_load.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

load_stage 12_eco
set_thread_count [env_or_default IRC_ROUTE_THREADS [env_or_default IRC_THREADS 4]]
set ::clock_tree_built 1
read_flow_constraints
set_route_layers
foreach corner {slow fast} {
  read_spef -corner $corner $pd_dir/12_eco_$corner.spef
}

# Hold slack that each hold path through a removed cell must keep at each
# corner, above the ECO's own hold margin, for the change of the merged
# net's wires
set hold_keep 0.10

# ----------------------------------------------------------------------------
# Hold delay cells on failing setup paths
# ----------------------------------------------------------------------------

# Worst hold slack through a cell's output at one corner, and the cell's own
# delay on that path
proc hold_through { inst corner } {
  set paths [find_timing_paths -path_delay min -through [get_pins $inst/X] -scenes $corner \
               -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return {}
  }
  set path [lindex $paths 0]
  set at_a ""
  set at_x ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if { $name eq "$inst/A" } {
      set at_a [get_property $point arrival]
    } elseif { $name eq "$inst/X" } {
      set at_x [get_property $point arrival]
    }
  }
  if { $at_a eq "" || $at_x eq "" } {
    error "the hold path through $inst/X was not read"
  }
  return [list [get_property $path slack] [expr { $at_x - $at_a }]]
}

set removable {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_dlygate*"] {
  set name [get_full_name $inst]
  set setup [get_property [get_pins $name/X] slack_max]
  if { $setup eq "" || $setup >= 0.0 } {
    continue
  }
  set keeps 1
  foreach corner {slow fast} {
    set hold [hold_through $name $corner]
    if { $hold eq "" } {
      continue
    }
    lassign $hold slack delay
    puts [format "%s: setup %.3f ns; at the %s corner hold %.3f ns through a delay of %.3f ns" \
            $name $setup $corner $slack $delay]
    if { $slack - $delay < $eco_hold_margin + $hold_keep } {
      set keeps 0
    }
  }
  if { $keeps } {
    lappend removable $name
  }
}
puts "Hold delay cells taken out of failing setup paths: [llength $removable]"

# ----------------------------------------------------------------------------
# Weak cells on the other failing setup paths
# ----------------------------------------------------------------------------

# The timing repair takes the nets of the cells that it changes as ideal
# (EST-0027), so its estimate for a resized cell reads optimistic: on D6's
# layout it took the two endpoints reached from u_vin.hold_data[0] to
# +0.047 ns with one cell resized, and they measured -0.005 ns once routed
# and extracted. Here each cell on a failing path that no removed hold
# cell serves, whose output transition exceeds slow_transition ns, is
# sized up one step, judged with the extracted parasitics of its nets,
# which sizing keeps.
set slow_transition 0.25
set sized [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  set points [get_property $path points]
  set names [lmap point $points { get_full_name [get_property $point pin] }]
  set served 0
  foreach name $removable {
    if { "$name/X" in $names } {
      set served 1
    }
  }
  if { $served } {
    continue
  }
  foreach point $points {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" || [get_property $pin slew_max] < $slow_transition } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set db_inst [sta::sta_to_db_inst $inst]
    if { [$db_inst isDoNotTouch] || [[$db_inst getMaster] getType] ne "CORE" ||
         [[$db_inst getMaster] isSequential] || [dict exists $sized [get_full_name $inst]] } {
      continue
    }
    set larger [next_drive [[$db_inst getMaster] getName]]
    if { $larger ne "" } {
      dict set sized [get_full_name $inst] [$db_inst getMaster]
      replace_cell $inst $larger
    }
  }
}
puts "Cells sized up on the other failing setup paths: [dict size $sized]"
puts "Worst setup slack with the extracted parasitics kept: [format %.3f [worst_slack_of max]] ns"

# ----------------------------------------------------------------------------
# Removal and route
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock nets over the clock-path slew limit
# ----------------------------------------------------------------------------

# Both modes' constraints hold every pin of the tree to 0.30 ns at the slow
# corner (set_max_transition -clock_path). A clock net whose routed wire
# leaves one of its loads over that limit on the extracted parasitics gets
# a sg13g2_buf_16 halfway along its global route, which takes over all its
# loads; both halves are routed again below with the sized cells. The
# trunk nets that leave the foot of the spine northward run through the
# channel between banks 4 and 5, and the global route takes them round it
# by the channel's east side, so a net's wire can run half as long again
# as its span. Halfway along the route, each half starts with about half
# of that wire and the resources that the old route freed; a point halfway
# between the driver and its loads' centre can lie off the route, and its
# halves are then routed round the same congestion again.
set clock_slew_limit 0.30
set clock_repeater   sg13g2_buf_16
set repeaters 0
proc sta_pin_of { iterm } {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    error "no timing pin for $name"
  }
  return $pin
}

# Point halfway along a net's global route from its driver, as a list
# {x y length} in database units. The guides are taken as boxes, joined
# where they touch whatever their layer, and walked from the box nearest
# the driver between box centres (Dijkstra) to the box farthest along the
# route. The point is moved along the route, a step of route_step at a
# time either way, until it lies clear of every macro by macro_clearance.
set route_step      [dbu 5.0]
set macro_clearance [dbu 15.0]
proc route_midpoint { db_net driver_xy } {
  set boxes {}
  foreach guide [$db_net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -unique $boxes]
  set n [llength $boxes]
  if { $n == 0 } {
    error "clock net [$db_net getName] has no global route guides"
  }
  lassign $driver_xy dx dy
  set start 0
  set nearest ""
  for { set i 0 } { $i < $n } { incr i } {
    lassign [lindex $boxes $i] x0 y0 x1 y1
    set d [expr { max(0, $x0 - $dx, $dx - $x1) + max(0, $y0 - $dy, $dy - $y1) }]
    if { $nearest eq "" || $d < $nearest } {
      set nearest $d
      set start $i
    }
  }
  set dist [lrepeat $n -1.0]
  set prev [lrepeat $n -1]
  set done [lrepeat $n 0]
  lset dist $start 0.0
  while { 1 } {
    set u -1
    for { set i 0 } { $i < $n } { incr i } {
      if { ![lindex $done $i] && [lindex $dist $i] >= 0.0 &&
           ($u < 0 || [lindex $dist $i] < [lindex $dist $u]) } {
        set u $i
      }
    }
    if { $u < 0 } {
      break
    }
    lset done $u 1
    lassign [lindex $boxes $u] a0 b0 a1 b1
    for { set v 0 } { $v < $n } { incr v } {
      lassign [lindex $boxes $v] c0 d0 c1 d1
      if { [lindex $done $v] || $c0 > $a1 || $c1 < $a0 || $d0 > $b1 || $d1 < $b0 } {
        continue
      }
      set w [expr { [lindex $dist $u] + abs(($c0 + $c1 - $a0 - $a1) / 2.0)
                                      + abs(($d0 + $d1 - $b0 - $b1) / 2.0) }]
      if { [lindex $dist $v] < 0.0 || $w < [lindex $dist $v] } {
        lset dist $v $w
        lset prev $v $u
      }
    }
  }
  set far $start
  for { set i 0 } { $i < $n } { incr i } {
    if { [lindex $dist $i] > [lindex $dist $far] } {
      set far $i
    }
  }
  # Points along the route, one each route_step from the driver's box
  set corners {}
  for { set i $far } { $i >= 0 } { set i [lindex $prev $i] } {
    lassign [lindex $boxes $i] x0 y0 x1 y1
    set corners [linsert $corners 0 [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]]
  }
  set points [list [lindex $corners 0]]
  for { set i 1 } { $i < [llength $corners] } { incr i } {
    lassign [lindex $corners [expr { $i - 1 }]] px py
    lassign [lindex $corners $i] qx qy
    set steps [expr { max(1, int(ceil((abs($qx - $px) + abs($qy - $py)) / $::route_step))) }]
    for { set k 1 } { $k <= $steps } { incr k } {
      lappend points [list [expr { $px + ($qx - $px) * $k / double($steps) }] \
                           [expr { $py + ($qy - $py) * $k / double($steps) }]]
    }
  }
  set macros {}
  foreach inst [[top_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [expr { [$box xMin] - $::macro_clearance }] [expr { [$box yMin] - $::macro_clearance }] \
                           [expr { [$box xMax] + $::macro_clearance }] [expr { [$box yMax] + $::macro_clearance }]]
    }
  }
  set half [expr { [llength $points] / 2 }]
  for { set offset 0 } { $offset <= $half } { incr offset } {
    foreach index [list [expr { $half + $offset }] [expr { $half - $offset }]] {
      lassign [lindex $points $index] x y
      set clear 1
      foreach box $macros {
        lassign $box x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          set clear 0
        }
      }
      if { $clear } {
        return [list [expr { round($x) }] [expr { round($y) }] [lindex $dist $far]]
      }
    }
  }
  error "no point of the route of [$db_net getName] lies clear of the macros"
}
# Clock nets over the limit, each with its driver, loads and repeater spot,
# read from the route before the incremental route opens
set over_limit {}
foreach db_net [[top_block] getNets] {
  if { [$db_net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$db_net getITerms] {
    set pin [sta_pin_of $iterm]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $pin
      set slew [get_property $pin slew_max]
      if { $slew eq "" } {
        error "no slew at clock pin [get_full_name $pin]"
      }
      set worst [expr { max($worst, $slew) }]
    }
  }
  if { $worst <= $clock_slew_limit || $driver eq "" } {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  if { !$found } {
    error "no location for the driver of [$db_net getName]"
  }
  lassign [route_midpoint $db_net [list $dx $dy]] mx my length
  set spot [list [microns $mx] [microns $my]]
  puts [format "Clock net %s: worst load slew %.3f ns over %.2f ns, %d loads, %.1f um of route, repeater at %s" \
          [$db_net getName] $worst $clock_slew_limit [llength $loads] [microns [expr { round($length) }]] $spot]
  lappend over_limit [list $loads $spot]
}

# The incremental global route routes only the nets that change while it
# is open, and learns of a new net only from the pins connected to it then,
# so it opens before the repeaters go in: a net made before it opened
# would get no guides, and the detailed route would leave it without a
# wire.
global_route -start_incremental
foreach entry $over_limit {
  lassign $entry loads spot
  set name eco_clock_repeater_$repeaters
  with_kit_cells_free {
    insert_buffer -buffer_cell $clock_repeater -load_pins $loads -location $spot \
      -buffer_name $name -net_name $name
  }
  # insert_buffer may append a number to the names that it is given, so
  # the repeater is found as the new driver of the loads
  set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  set repeater ""
  foreach iterm [$new_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set repeater [$iterm getInst]
    }
  }
  if { $repeater eq "" || [[$repeater getMaster] getName] ne $clock_repeater } {
    error "no repeater drives [$new_net getName] after its insertion"
  }
  $new_net setSigType CLOCK
  puts "Repeater [$repeater getName] drives [$new_net getName]"
  dict set sized [$repeater getName] [$repeater getMaster]
  incr repeaters
}
puts "Clock repeaters inserted: $repeaters"

if { [llength $removable] > 0 || [dict size $sized] > 0 } {
  # Sized cells are legalised with every other cell locked, and their nets
  # routed again
  remove_fillers
  set locked {}
  foreach inst [[top_block] getInsts] {
    if { ![dict exists $sized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name master} $sized {
    foreach iterm [[[top_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach name $removable {
    set inst   [[top_block] findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if { [$input getWire] ne "NULL" } {
      odb::dbWire_destroy [$input getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $pd_dir/12_eco_hold_congestion.rpt
  # Every signal net on a sized cell or a repeater must have guides, or the
  # detailed route leaves it open without a word
  dict for {name master} $sized {
    foreach iterm [[[top_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
           && [llength [$net getGuides]] == 0 } {
        error "net [$net getName] of $name has no global route guides"
      }
    }
  }
  route_in_detail $pd_dir/12_eco_hold_drc.rpt
  filler_placement $fill_cells
  connect_supplies
  check_placement -verbose
} else {
  global_route -end_incremental -congestion_report_file $pd_dir/12_eco_hold_congestion.rpt
}
save_stage 12_eco_hold

# ----------------------------------------------------------------------------
# Second ECO round
# ----------------------------------------------------------------------------

# eco.tcl extracts its input in a session of its own and repairs what is
# still over a limit, then extracts its result; it ends the session once
# nothing is left to repair. Its repair takes the changed nets as ideal and
# read optimistic after the route: on D6 the route stage's ECO estimated
# -0.069 ns and was measured at -0.188 ns, and this stage's first round
# estimated +0.009 ns on two endpoints reached from u_vin.hold_data[0] and
# was measured at -0.005 ns. Its rounds here therefore repair setup with a
# margin of 0.05 ns, up to three rounds, each on the last one's result.
set eco_setup_margin 0.05
set ::eco_input  12_eco_hold
set ::eco_output 12_eco_2
# eco.tcl counts its antenna rounds in 'round', so this loop counts apart
for { set ::eco_round_count 1 } { $::eco_round_count <= 3 } { incr ::eco_round_count } {
  puts "ECO round $::eco_round_count of this stage on $::eco_input"
  source [file join [file dirname [info script]] eco.tcl]
  set ::eco_input 12_eco_2
}
