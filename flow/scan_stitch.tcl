# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement within each clock domain
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

load_stage 6_global

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The clock domain of a net: the root multiplexer that it comes from, traced
# back through clock gates, buffers and inverters.
array set root_of {}
proc clock_domain { net } {
  set key [$net getName]
  if { [info exists ::root_of($key)] } {
    return $::root_of($key)
  }
  lassign [driver_of $net] kind driver
  if { $kind ne "pin" } {
    error "clock net [$net getName] is driven by $kind $driver, not by a root multiplexer"
  }
  set inst   [$driver getInst]
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if { [regexp {u_core_clock_mux[./]u_mux$} $name] } {
    set domain core
  } elseif { [regexp {u_cfg_clock_mux[./]u_mux$} $name] } {
    set domain cfg
  } elseif { [string match sg13g2_*lgcp* $master] } {
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
  } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] && [llength [single_input $inst]] == 1 } {
    set domain [clock_domain [[lindex [single_input $inst] 0] getNet]]
  } else {
    error "clock net [$net getName] passes through $name ($master)"
  }
  set ::root_of($key) $domain
  return $domain
}

# The port behind a net, through buffers only, or an empty string.
proc source_port { net } {
  lassign [driver_of $net] kind driver
  if { $kind eq "port" } {
    return $driver
  }
  if { $kind eq "pin" } {
    set inst [$driver getInst]
    if { [regexp {^sg13g2_buf} [[$inst getMaster] getName]] } {
      return [source_port [[lindex [single_input $inst] 0] getNet]]
    }
  }
  return ""
}

proc output_net { flop } {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [top_block] "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set scan_masters [dict values $scan_flop_map]
set domain_flops [dict create core {} cfg {}]
set first_stage  [dict create]
set second_after [dict create]

foreach inst [[top_block] getInsts] {
  if { [[$inst getMaster] getName] ni $scan_masters } {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  dict lappend domain_flops $domain $inst
  if { [source_port [[$inst findITerm D] getNet]] in {core_rst_n cfg_rst_n} } {
    dict set first_stage $inst 1
  }
}

# The second stage of a synchroniser follows its first stage in the chain, so
# that no chain ends on a first stage and the first stage drives nothing new.
dict for {first unused} $first_stage {
  set q [[$first findITerm Q] getNet]
  foreach iterm [$q getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] getName] in $scan_masters } {
      dict set second_after $first $inst
    }
  }
  if { ![dict exists $second_after $first] } {
    error "synchroniser [$first getName] has no second stage"
  }
}
set second_stages [dict values $second_after]
puts "Synchroniser first stages: [join [lmap inst [dict keys $first_stage] { $inst getName }] {, }]"

# ----------------------------------------------------------------------------
# Chains by region
# ----------------------------------------------------------------------------

# The domains share the chains so that the longest chain is the shortest
# possible
set core_count  [llength [dict get $domain_flops core]]
set cfg_count   [llength [dict get $domain_flops cfg]]
set cfg_chains  0
set best        $core_count
if { $cfg_count > 0 } {
  for {set count 1} {$count < $scan_chain_count} {incr count} {
    set longest [expr { max(ceil(double($core_count) / ($scan_chain_count - $count)),
                            ceil(double($cfg_count) / $count)) }]
    if { $cfg_chains == 0 || $longest < $best } {
      set best $longest
      set cfg_chains $count
    }
  }
}
set core_chains [expr { $scan_chain_count - $cfg_chains }]
puts "Scan flops: $core_count on core_clk in $core_chains chains, $cfg_count on cfg_clk in $cfg_chains chains"

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Splits points {inst x y} into count groups of equal size, cutting the
# longer side of their bounding box each time.
proc split_region { points count } {
  if { $count == 1 } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis   [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $points]
  set lower  [expr { $count / 2 }]
  set cut    [expr { round([llength $points] * double($lower) / $count) }]
  return [concat [split_region [lrange $sorted 0 [expr { $cut - 1 }]] $lower] \
                 [split_region [lrange $sorted $cut end] [expr { $count - $lower }]]]
}

# Orders a region as a U: up its west half and down its east half, in
# serpentine bands, so that the chain starts and ends near the region's
# south edge.
proc serpentine { points upward } {
  if { $points eq {} } {
    return {}
  }
  set band [dbu 10.0]
  set ys [lmap point $points { lindex $point 2 }]
  set base [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr { ($y - $base) / $band }]
    set along [expr { $row % 2 == 0 ? $x : -$x }]
    set row [expr { $upward ? $row : -$row }]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }]
}

proc order_region { points } {
  set sorted [lsort -integer -index 1 $points]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [serpentine [lrange $sorted 0 [expr { $half - 1 }]] 1] \
                 [serpentine [lrange $sorted $half end] 0]]
}

set chains {}
foreach {domain count} [list core $core_chains cfg $cfg_chains] {
  if { $count == 0 } {
    continue
  }
  set points {}
  foreach inst [dict get $domain_flops $domain] {
    if { $inst in $second_stages } {
      continue
    }
    lappend points [concat $inst [centre $inst]]
  }
  foreach region [split_region $points $count] {
    set order {}
    foreach inst [order_region $region] {
      lappend order $inst
      if { [dict exists $second_after $inst] } {
        lappend order [dict get $second_after $inst]
      }
    }

    # A scan output gets a net of its own, so the last flop must not drive
    # a port already
    for {set last [expr { [llength $order] - 1 }]} {$last >= 0} {incr last -1} {
      set inst [lindex $order $last]
      if { ![dict exists $first_stage $inst] && [llength [[output_net $inst] getBTerms]] == 0 } {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list $domain $order]
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Chains take the scan ports in the order of their first flop along x, so
# that the short hops from the south edge do not cross.
proc pin_x { name } {
  set box [[lindex [[[top_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}
set ports {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  lappend ports [list $index [pin_x "scan_in\[$index\]"]]
}
set ports  [lsort -integer -index 1 $ports]
proc by_start { a b } {
  return [expr { [lindex [centre [lindex $a 1 0]] 0] - [lindex [centre [lindex $b 1 0]] 0] }]
}
set chains [lsort -command by_start $chains]
if { [llength $chains] != $scan_chain_count } {
  error "built [llength $chains] chains for $scan_chain_count scan ports"
}

# Removes a net that lost its last load, with the tie cells and buffers that
# drove only it.
proc prune { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs [lmap pin [single_input $inst] { $pin getNet }]
    $iterm disconnect
    if { [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} ||
         [regexp {^sg13g2_buf} [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if { $input ne "NULL" } {
          prune $input
        }
      }
    }
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $pd_dir/scan_chains.rpt w]
set listing [open $pd_dir/scan_chains.tsv w]
puts $report [format "%-6s %-7s %7s  %-40s %s" chain domain length first last]
foreach chain $chains port $ports {
  lassign $chain domain order
  set index [lindex $port 0]

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  set scan_out [[top_block] findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $old ne "NULL" } {
    prune $old
  }

  puts $report [format "%-6d %-7s %7d  %-40s %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  set position 0
  foreach inst $order {
    puts $listing "$index\t$position\t$domain\t[$inst getName]"
    incr position
  }
}
close $report
close $listing

foreach line [split [string trim [read [set file [open $pd_dir/scan_chains.rpt]]]] "\n"] {
  puts $line
}
close $file

save_stage 7_stitch
