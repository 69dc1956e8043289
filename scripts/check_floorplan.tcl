# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

# Run with openroad from the repository root. IRC_PD names the folder of the
# stage databases (build/pd), IRC_CHECK_PLACED another placed database.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/pd_settings.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The outline was sized at RTL freeze for 0.53, and changes after freeze
# move the netlist's utilisation over that fixed core: 0.536 after the
# integrator's rebalance, 0.542 with the root gates' wake logic
set target_utilisation  0.53
set utilisation_band    0.015
set target_aspect       1.4
set aspect_tolerance    0.001
set target_chains       8
set chain_spread        0.10
set clock_reach         20.0
set target_layers       {Metal2 Metal5}
set forbidden_layers    {TopVia2 TopMetal2}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set misses 0
proc item { ok label detail } {
  if { $ok } {
    puts [format "PASS  %-34s %s" $label $detail]
  } else {
    puts [format "FAIL  %-34s %s" $label $detail]
    incr ::misses
  }
}

proc env_or_default { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set pd_dir       [env_or_default IRC_PD $project_dir/build/pd]
set placed_file  [env_or_default IRC_CHECK_PLACED $pd_dir/8_place.odb]
set plan_file    $pd_dir/1_floorplan.odb

foreach file [list $plan_file $placed_file] {
  if { ![file exists $file] } {
    puts "FAIL  database $file does not exist"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

item [expr { $utilisation == $target_utilisation }] "setting utilisation" $utilisation
item [expr { $die_aspect == $target_aspect }] "setting die aspect" $die_aspect
item [expr { $scan_chain_count == $target_chains }] "setting scan chains" $scan_chain_count
item [expr { $signal_layers eq $target_layers }] "setting signal layers" [join $signal_layers -]

# ----------------------------------------------------------------------------
# Utilisation at the floorplan
# ----------------------------------------------------------------------------

# Standard cells and macros of the synthesised netlist over the core. Tie
# cells are left out, since the floorplan splits them one per load.
set plan_db [odb::dbDatabase_create]
odb::read_db $plan_db $plan_file
set plan    [[$plan_db getChip] getBlock]
set unit    [$plan getDbUnitsPerMicron]

proc area_of { master } {
  return [expr { double([$master getWidth]) * [$master getHeight] / ($::unit * $::unit) }]
}

set used 0.0
foreach inst [$plan getInsts] {
  if { [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} } {
    continue
  }
  set used [expr { $used + [area_of [$inst getMaster]] }]
}
set core [$plan getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($unit * $unit) }]
set plan_utilisation [expr { $used / $core_area }]
item [expr { abs($plan_utilisation - $target_utilisation) <= $utilisation_band }] \
  "utilisation at floorplan" [format "%.4f (cells and macros %.0f um2, core %.0f um2)" \
  $plan_utilisation $used $core_area]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

read_db $placed_file
set block [ord::get_db_block]
proc microns { value } {
  return [expr { double($value) / $::unit }]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr { double([$die dx]) / [$die dy] }]
item [expr { abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect }] \
  "die aspect" [format "%.4f (%.2f x %.2f um)" $aspect [microns [$die dx]] [microns [$die dy]]]
set same_outline [expr { [$core xMin] == [[$plan getCoreArea] xMin] && [$core yMax] == [[$plan getCoreArea] yMax] &&
                         [$die dx] == [[$plan getDieArea] dx] && [$die dy] == [[$plan getDieArea] dy] }]
item $same_outline "outline kept from floorplan" ""

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [expr { round([[[ord::get_db] getTech] getManufacturingGrid]) }]
set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $sram_master } {
    if { ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] } {
      item 0 "macro name" [$inst getName]
      continue
    }
    dict set banks $bank $inst
  }
}
set bank_count [dict size $banks]
item [expr { [lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5} }] "bank count" $bank_count

# Each bank's orientation and the core edges that it stands against: the
# corner banks touch two edges, the upright ones the west or east edge, and
# every macro's pins face the centre.
set ring {
  0 R0   {west north}
  1 R0   {east north}
  2 R90  {west}
  3 R270 {east}
  4 MX   {west south}
  5 MX   {east south}
}
set macros_ok 1
foreach {bank want edges} $ring {
  if { ![dict exists $banks $bank] } {
    set macros_ok 0
    continue
  }
  set inst    [dict get $banks $bank]
  set box     [$inst getBBox]
  set flush   1
  foreach edge $edges {
    switch $edge {
      west  { set touches [expr { [$box xMin] == [$core xMin] }] }
      east  { set touches [expr { [$box xMax] == [$core xMax] }] }
      south { set touches [expr { [$box yMin] == [$core yMin] }] }
      north { set touches [expr { [$box yMax] == [$core yMax] }] }
    }
    set flush [expr { $flush && $touches }]
  }
  set on_grid [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }]
  set fixed   [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} }]
  set ok      [expr { [$inst getOrient] eq $want && $flush && $on_grid && $fixed }]
  if { !$ok } {
    set macros_ok 0
    item 0 "macro bank $bank" [format "orient %s (want %s), flush with %s %d, on grid %d, fixed %d" \
      [$inst getOrient] $want $edges $flush $on_grid $fixed]
  }
}
item $macros_ok "macro orientation and edges" "corner banks R0 north and MX south, upright banks R90 west and R270 east"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}
dict for {bank inst} $banks {
  lappend keepouts [$inst getBBox]
}
set intruders 0
set placed_cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
    continue
  }
  incr placed_cells
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if { [$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] &&
         [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin] } {
      incr intruders
      if { $intruders <= 5 } {
        puts "      [$inst getName] lies in a keep-out"
      }
      break
    }
  }
}
item [expr { $intruders == 0 }] "cells outside halos" "$intruders of $placed_cells cells inside, [llength [$block getBlockages]] blockages"
item [expr { $unplaced == 0 }] "every cell placed" "$unplaced unplaced"

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------

# Video ports between the south corner banks and the upright ones, the rest
# on the south edge between banks 4 and 5
proc bank_box { bank } {
  return [[dict get $::banks $bank] getBBox]
}
set spine_llx [[bank_box 4] xMax]
set spine_urx [[bank_box 5] xMin]
set west_lly  [[bank_box 4] yMax]
set west_ury  [[bank_box 2] yMin]
set east_lly  [[bank_box 5] yMax]
set east_ury  [[bank_box 3] yMin]
set spine_centre [expr { ($spine_llx + $spine_urx) / 2.0 }]

proc side_of { box } {
  set die $::die
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  return inside
}

set pin_misses {}
set pin_layers_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] != 1 } {
    lappend pin_misses "$name has [llength $pins] pins"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { $layer ni {Metal2 Metal3 Metal4 Metal5} } {
    set pin_layers_ok 0
    lappend pin_misses "$name on $layer"
  }
  set side [side_of $box]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  if { [string match vi_* $name] } {
    set ok [expr { $side eq "west" && $y > $west_lly && $y < $west_ury }]
  } elseif { [string match vo_* $name] } {
    set ok [expr { $side eq "east" && $y > $east_lly && $y < $east_ury }]
  } elseif { $name in {core_clk cfg_clk scan_clk} } {
    set ok [expr { $side eq "south" && abs($x - $spine_centre) <= $clock_reach * $unit }]
  } else {
    set ok [expr { $side eq "south" && $x > $spine_llx && $x < $spine_urx }]
  }
  if { !$ok } {
    lappend pin_misses [format "%s on %s at (%.2f, %.2f)" $name $side [microns $x] [microns $y]]
  }
}
foreach miss [lrange $pin_misses 0 9] {
  puts "      $miss"
}
item [expr { [llength $pin_misses] == 0 }] "pin sides by interface" \
  "vi_ west and vo_ east below the upright banks, the rest south on the spine, clocks at its centre"
item $pin_layers_ok "pin layers" "Metal2 to Metal5"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

proc box_layer { box } {
  if { [$box isVia] } {
    set via [$box getTechVia]
    if { $via eq "NULL" } {
      set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getName]
  }
  return [[$box getTechLayer] getName]
}

set forbidden 0
set high_signal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [box_layer $box] in $forbidden_layers } {
        incr forbidden
      }
    }
  }
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach shape [$wire getBoxes] {
      set layer [box_layer $shape]
      if { $layer in {TopMetal1 TopMetal2} } {
        incr high_signal
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] in $forbidden_layers } {
    incr forbidden
  }
}
item [expr { $forbidden == 0 }] "nothing on TopMetal2" "$forbidden shapes"
item [expr { $high_signal == 0 }] "signal wires up to Metal5" "$high_signal shapes above Metal5"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr floating
      if { $floating <= 5 } {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
item [expr { $floating == 0 }] "supply pins connected" "$floating unconnected"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_masters [dict values $scan_flop_map]

# Loads of a net through buffers, as instance pins
proc loads_through_buffers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_buf} [[$inst getMaster] getName]] } {
      set out [[$inst findITerm X] getNet]
      if { $out ne "NULL" } {
        set found [concat $found [loads_through_buffers $out]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Driver of a net through buffers: a port name or an instance pin
proc source_through_buffers { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_buf} [[$inst getMaster] getName]] } {
        return [source_through_buffers [[$inst findITerm A] getNet]]
      }
      return [list pin $iterm]
    }
  }
  return {none {}}
}

# Clock domain of a clock pin's net, through gates, buffers and inverters
proc domain_of { net } {
  lassign [source_through_buffers $net] kind driver
  if { $kind ne "pin" } {
    return "port:$driver"
  }
  set inst [$driver getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [regexp {u_core_clock_mux[./]u_mux$} $name] } { return core }
  if { [regexp {u_cfg_clock_mux[./]u_mux$} $name] } { return cfg }
  if { [string match sg13g2_*lgcp* $master] } {
    return [domain_of [[$inst findITerm CLK] getNet]]
  }
  if { [string match sg13g2_inv* $master] } {
    return [domain_of [[$inst findITerm A] getNet]]
  }
  return "unknown:$name"
}

# Every scan flop's output net leads to the next scan input
proc reaches_output { net index } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq "scan_out\[$index\]" } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^sg13g2_buf} [[$inst getMaster] getName]] } {
      if { [reaches_output [[$inst findITerm X] getNet] $index] } {
        return 1
      }
    }
  }
  return 0
}

set all_scan 0
set non_scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master in $scan_masters } {
    incr all_scan
  } elseif { [string match sg13g2_df* $master] } {
    incr non_scan
  }
}
item [expr { $non_scan == 0 }] "every flop is a scan flop" "$all_scan scan flops, $non_scan without scan"

set lengths {}
set chain_domains {}
set chained 0
set chain_misses {}
for {set index 0} {$index < $target_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if { $bterm eq "NULL" } {
    lappend chain_misses "no port scan_in\[$index\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last {}
  set visited [dict create]
  while { ![reaches_output $net $index] } {
    set next {}
    foreach iterm [loads_through_buffers $net] {
      if { [[$iterm getMTerm] getName] eq "SCD" && [[[$iterm getInst] getMaster] getName] in $scan_masters } {
        lappend next [$iterm getInst]
      }
    }
    if { [llength $next] != 1 } {
      lappend chain_misses "chain $index breaks after $length flops ([llength $next] scan inputs follow)"
      break
    }
    set flop [lindex $next 0]
    if { [dict exists $visited $flop] } {
      lappend chain_misses "chain $index loops at [$flop getName]"
      break
    }
    dict set visited $flop 1
    incr length
    dict set domains [domain_of [[$flop findITerm CLK] getNet]] 1
    set last $flop
    set net [[$flop findITerm Q] getNet]
    if { $net eq "NULL" } {
      lappend chain_misses "chain $index: [$flop getName] drives no net"
      break
    }
  }
  incr chained $length
  lappend lengths $length
  lappend chain_domains [join [dict keys $domains] ,]
  if { [dict size $domains] != 1 || [string match *:* [dict keys $domains]] } {
    lappend chain_misses "chain $index spans domains [dict keys $domains]"
  }
  if { $last ne {} } {
    lassign [source_through_buffers [[$last findITerm D] getNet]] kind driver
    if { $kind eq "port" && $driver in {core_rst_n cfg_rst_n} } {
      lappend chain_misses "chain $index ends on the synchroniser first stage [$last getName]"
    }
  }
  puts [format "      chain %d: %5d flops, domain %s" $index $length [join [dict keys $domains] ,]]
}
foreach miss $chain_misses {
  puts "      $miss"
}

# Chains of one domain differ by at most the spread from their mean, and
# none is longer than the spread over an even share of all scan flops.
set spread_ok 1
set domain_lengths [dict create]
foreach length $lengths domain $chain_domains {
  dict lappend domain_lengths $domain $length
}
dict for {domain group} $domain_lengths {
  set mean [expr { [::tcl::mathop::+ {*}$group] / double([llength $group]) }]
  foreach length $group {
    if { abs($length - $mean) > $chain_spread * $mean } {
      set spread_ok 0
    }
  }
}
set even_share [expr { double($all_scan) / $target_chains }]
set longest [expr { [llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0 }]
if { $longest > (1.0 + 2.0 * $chain_spread) * $even_share } {
  set spread_ok 0
}
item [expr { [llength $chain_misses] == 0 && [llength $lengths] == $target_chains }] \
  "scan chains" "$target_chains chains, one domain each, none ending on a synchroniser"
item [expr { $chained == $all_scan }] "every scan flop chained" "$chained of $all_scan"
item $spread_ok "chain lengths" [format "%s, longest %d against an even share of %.1f" \
  [join $lengths /] $longest $even_share]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if { $misses } {
  puts "check_floorplan: $misses item(s) missed"
  exit 1
}
puts "check_floorplan: all items pass"
exit 0
