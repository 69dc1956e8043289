# ============================================================================
# check_views.tcl
# Hand-off views read back by OpenROAD
# ============================================================================

# Run with openroad from the repository root. IRC_VIEWS names the folder of
# the views (build/views) and IRC_CHECK the part: abstract (LEF and Liberty
# on a top that instantiates the block), netlist (logic netlist with the SDC
# of each mode and the SPEF of each corner) or physical (netlist with fill
# and supplies). Exits 1 on any fault.

source [file join [file dirname [info script]] .. flow pd_load.tcl]

set part      [env_or_default IRC_CHECK abstract]
set views_dir [file normalize [env_or_default IRC_VIEWS $project_dir/build/views]]
if { $part ni {abstract netlist physical} } {
  error "unknown part $part"
}

dict set corner_libs typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                               $kit_sram/lib/${sram_master}_typ_1p20V_25C.lib]

set corner_names [dict create \
  slow slow_1p08V_125C \
  typ  typ_1p20V_25C \
  fast fast_1p32V_m40C]

set mode_clocks [dict create \
  func  {cfg_clk core_clk} \
  shift {scan_clk}]

set supplies    {VDD POWER VSS GROUND}
set block_metal {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set misses 0
proc item { ok label detail } {
  if { $ok } {
    puts [format "PASS  %-24s %s" $label $detail]
  } else {
    puts [format "FAIL  %-24s %s" $label $detail]
    incr ::misses
  }
}

# Runs a command and returns the warnings and errors that it printed.
proc complaints_of { command } {
  tee -quiet -variable output $command
  return [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $output]
}

proc complaint_item { label complaints detail } {
  set count [llength $complaints]
  if { $count } {
    set detail "$count warnings: [lindex $complaints 0]"
  }
  item [expr { $count == 0 }] $label $detail
}

proc view_file { name } {
  set file $::views_dir/$name
  if { ![file exists $file] } {
    error "no view $file"
  }
  return $file
}

proc names_of { objects } {
  set names {}
  foreach object $objects {
    lappend names [get_name $object]
  }
  return [lsort $names]
}

proc exclude { items dropped } {
  set kept {}
  foreach item $items {
    if { $item ni $dropped } {
      lappend kept $item
    }
  }
  return $kept
}

# Names in one list and not in the other, for a report line.
proc difference { expected found } {
  set words {}
  set missing [exclude $expected $found]
  set extra   [exclude $found $expected]
  if { [llength $missing] } {
    lappend words "missing [lrange $missing 0 7]"
  }
  if { [llength $extra] } {
    lappend words "extra [lrange $extra 0 7]"
  }
  return [join $words ", "]
}

# ----------------------------------------------------------------------------
# Ports of the logic netlist
# ----------------------------------------------------------------------------

# The netlist's port declarations are the reference for every other view.
set channel [open [view_file irc.v]]
set netlist_text [read $channel]
close $channel
set declaration {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;}
set declarations [regexp -all -inline -line $declaration $netlist_text]
unset netlist_text

set ports [dict create]
set buses {}
foreach {line direction msb lsb name} $declarations {
  if { $msb eq "" } {
    dict set ports $name $direction
    continue
  }
  lappend buses $name
  for { set bit [expr { min($msb, $lsb) }] } { $bit <= max($msb, $lsb) } { incr bit } {
    dict set ports "$name\[$bit\]" $direction
  }
}
if { [dict size $ports] == 0 } {
  error "no port declarations in irc.v"
}

# ============================================================================
# LEF and Liberty
# ============================================================================

if { $part eq "abstract" } {
  read_lef $tech_lef
  read_lef $cell_lef
  complaint_item "lef read" [complaints_of [list read_lef [view_file irc.lef]]] irc.lef

  set master [[ord::get_db] findMaster irc]
  if { $master eq "NULL" } {
    error "irc.lef holds no macro irc"
  }

  # Pins
  set signal_pins [dict create]
  set supply_pins [dict create]
  set pin_layers  {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if { $type in {POWER GROUND} } {
      dict set supply_pins $name [list $type [lsort -unique $layers]]
    } else {
      dict set signal_pins $name [string tolower [$mterm getIoType]]
      lappend pin_layers {*}$layers
    }
  }
  set pin_layers [lsort -unique $pin_layers]

  set problem [difference [lsort [dict keys $ports]] [lsort [dict keys $signal_pins]]]
  item [expr { $problem eq "" }] "lef pins" \
    [expr { $problem eq "" ? "[dict size $signal_pins] signal pins" : $problem }]

  set wrong {}
  dict for {name direction} $signal_pins {
    if { [dict exists $ports $name] && [dict get $ports $name] ne $direction } {
      lappend wrong "$name $direction"
    }
  }
  item [expr { [llength $wrong] == 0 }] "lef directions" \
    [expr { [llength $wrong] ? [lrange $wrong 0 7] : "as in irc.v" }]

  set stray [exclude $pin_layers $block_metal]
  item [expr { [llength $pin_layers] && [llength $stray] == 0 }] "lef pin layers" $pin_layers

  foreach {name type} $supplies {
    set found [expr { [dict exists $supply_pins $name] ? [dict get $supply_pins $name] : "none" }]
    item [expr { $found eq [list $type TopMetal1] }] "lef $name" $found
  }

  # Obstructions
  set obstructed {}
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  set obstructed [lsort -unique $obstructed]
  item [expr { $obstructed eq [lsort $block_metal] }] "lef obstructions" $obstructed

  # Liberty of each corner
  define_corners {*}[dict keys $corner_names]
  dict for {corner name} $corner_names {
    set complaints [complaints_of [list read_liberty -corner $corner [view_file irc_$name.lib]]]
    complaint_item "lib $corner read" $complaints irc_$name.lib

    set cell [get_lib_cells -quiet irc_$name/irc]
    if { [llength $cell] == 0 } {
      item 0 "lib $corner pins" "no cell irc in library irc_$name"
      continue
    }
    set lib_ports [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
      set pin_name [get_name $pin]
      if { $pin_name ni $buses && $pin_name ni {VDD VSS} } {
        dict set lib_ports $pin_name [get_property $pin direction]
      }
    }
    set problem [difference [lsort [dict keys $ports]] [lsort [dict keys $lib_ports]]]
    set wrong {}
    dict for {pin_name direction} $lib_ports {
      if { [dict exists $ports $pin_name] && [dict get $ports $pin_name] ne $direction } {
        lappend wrong "$pin_name $direction"
      }
    }
    if { [llength $wrong] } {
      lappend problem "direction [lrange $wrong 0 7]"
    }
    item [expr { [llength $problem] == 0 }] "lib $corner pins" \
      [expr { [llength $problem] ? [join $problem ", "] : "[dict size $lib_ports] pins" }]
  }

  # Top that instantiates the block, with every port wired through
  file mkdir $views_dir/work
  set top_file $views_dir/work/check_top.v
  set channel [open $top_file w]
  set names [lsort -unique [lmap {line direction msb lsb name} $declarations { set name }]]
  puts $channel "module irc_top ([join $names {, }]);"
  foreach {line direction msb lsb name} $declarations {
    puts $channel "  $direction [expr { $msb eq "" ? "" : "\[$msb:$lsb\] " }]$name;"
  }
  puts $channel "  irc u_block ([join [lmap name $names { set name ".$name\($name\)" }] {, }]);"
  puts $channel "endmodule"
  close $channel

  # A pin that the LEF lacks is dropped from the instance without a warning,
  # so the instance's pins are counted too.
  read_verilog $top_file
  set complaints [complaints_of {link_design irc_top}]
  set connected  0
  foreach pin [get_pins -quiet u_block/*] {
    if { [dict exists $ports [regsub {^u_block/} [get_full_name $pin] {}]] } {
      incr connected
    }
  }
  set detail     "$connected of [dict size $ports] block pins linked"
  if { [llength $complaints] } {
    set detail "[llength $complaints] warnings: [lindex $complaints 0]"
  }
  item [expr { [llength $complaints] == 0 && $connected == [dict size $ports] }] "top link" $detail

  # Worst setup slack through the block at each corner, with every port on
  # one clock. A view written with the slow corner loaded would equal the slow
  # one instead of falling between.
  set clock_ports [dict get $mode_clocks func]
  foreach name $clock_ports {
    create_clock -name $name -period 10.0 [get_ports $name]
  }
  set_propagated_clock [all_clocks]
  set data_inputs [get_ports [exclude [names_of [all_inputs]] $clock_ports]]
  set_input_delay  0.0 -clock [lindex $clock_ports 0] $data_inputs
  set_output_delay 0.0 -clock [lindex $clock_ports 0] [all_outputs]

  set slacks {}
  foreach corner [dict keys $corner_names] {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] max]
    lappend slacks [format %.3f [expr { $slack * 1e9 }]]
  }
  lassign $slacks slow typ fast
  item [expr { $slow < $typ && $typ < $fast && $fast < 10.0 }] "lib corners" \
    "worst setup slack slow $slow, typ $typ, fast $fast ns"
}

# ============================================================================
# Logic netlist, SDC and SPEF
# ============================================================================

if { $part eq "netlist" } {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_libraries
  read_verilog [view_file irc.v]
  complaint_item "netlist link" [complaints_of {link_design irc}] irc.v

  set fill [get_cells -quiet -filter {ref_name =~ sg13g2_fill* || ref_name =~ sg13g2_decap*}]
  item [expr { [llength $fill] == 0 }] "netlist cells" \
    "[llength [get_cells *]] instances, [llength $fill] fill or decap"

  # Constraints of each mode, with nothing unmatched
  set clocks {}
  dict for {mode expected} $mode_clocks {
    set complaints [complaints_of [list read_sdc [view_file irc_$mode.sdc]]]
    complaint_item "sdc $mode" $complaints "irc_$mode.sdc"

    set added [exclude [names_of [all_clocks]] $clocks]
    item [expr { $added eq [lsort $expected] }] "sdc $mode clocks" $added
    lappend clocks {*}$added
  }

  # Parasitics of each corner. A driver whose net has no load (an unused
  # macro output, an unread port, a clock-tree dummy load) has no wire to
  # annotate, so it is counted apart.
  set block [ord::get_db_block]
  dict for {corner name} $corner_names {
    set complaints [complaints_of [list read_spef -name $corner -corner $corner [view_file irc_$name.spef]]]
    complaint_item "spef $corner read" $complaints irc_$name.spef

    tee -quiet -variable report [list report_parasitic_annotation -name $corner -report_unannotated]
    if { ![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
         || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] } {
      error "no annotation report for $corner"
    }
    set lines   [regexp -all -inline -line {^ (\S+)$} $report]
    set missing {}
    set idle    0
    foreach {line driver} $lines {
      if { [string first / $driver] >= 0 } {
        set term [$block findITerm $driver]
      } else {
        set term [$block findBTerm $driver]
      }
      if { $term eq "NULL" } {
        lappend missing $driver
        continue
      }
      set net [$term getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND}
           || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
        incr idle
      } else {
        lappend missing $driver
      }
    }
    if { [llength $lines] / 2 != $unannotated } {
      error "annotation report for $corner lists [expr { [llength $lines] / 2 }] of $unannotated drivers"
    }
    item [expr { [llength $missing] == 0 && $partial == 0 }] "spef $corner annotation" \
      "[llength $missing] unannotated, $partial partly, $idle without load [lrange $missing 0 3]"
  }
}

# ============================================================================
# Physical netlist
# ============================================================================

# Read against the LEF alone, as layout and LVS tools read it. The warning
# that a master has no Liberty cell is then expected and suppressed.
if { $part eq "physical" } {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  suppress_message ORD 2011
  read_verilog [view_file irc_pg.v]
  complaint_item "physical link" [complaints_of {link_design irc}] irc_pg.v

  set block [ord::get_db_block]
  set fill  0
  set open  0
  foreach inst [$block getInsts] {
    if { [string match sg13g2_fill* [[$inst getMaster] getName]] } {
      incr fill
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        incr open
      }
    }
  }
  item [expr { $fill > 0 }] "physical cells" "[llength [$block getInsts]] instances, $fill fill"
  item [expr { $open == 0 }] "physical supplies" "$open supply pins open"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if { $misses } {
  puts "VIEWS $part FAIL ($misses)"
  exit 1
}
puts "VIEWS $part PASS"
