# ============================================================================
# trunk_guides.tcl
# The clock trunk's nets, their routes and the capacity that they hold
# ============================================================================

# The trunk is every clock net that a cell of the tree stage's own drives:
# the port buffers, stub heads, feet, spines, branches, balance and shift
# buffers and the ungated branches' heads, all named after their domain's
# clock (flow/cts.tcl). The regional gates' leaf trees below are the tree
# builder's and are routed with the signal nets.
proc trunk_nets {} {
  set nets {}
  foreach net [[top_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    if { [regexp {^(core_clk|cfg_clk)_} [[$driver getInst] getName]] } {
      lappend nets $net
    }
  }
  if { [llength $nets] == 0 } {
    error "no trunk nets found"
  }
  return $nets
}

# The gcells of a trunk net's pins, as the global router places them, so
# that a net whose pins changed or moved to another gcell after its route
# was planned (a diode, a repeater, a legalised chain buffer) is known
proc trunk_pin_gcells { net } {
  set size [gcell_size]
  set gcells {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend gcells [expr { $x / $size }],[expr { $y / $size }]
  }
  return [lsort -unique $gcells]
}

# A segments file of the global router: a net's name, then "(", one line a
# segment (x1 y1 layer1 x2 y2 layer2, in database units at gcell centres;
# a via where the layers differ) and ")". Returns a dict from net name to
# its list of segments.
proc read_segments { file } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set segments [dict create]
  set net ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if { $line eq "" || $line eq "(" } {
      continue
    }
    if { $line eq ")" } {
      set net ""
      continue
    }
    if { [llength $line] == 1 } {
      set net $line
      dict set segments $net {}
      continue
    }
    if { $net eq "" || [llength $line] != 6 } {
      error "unreadable line in $file: $line"
    }
    dict lappend segments $net $line
  }
  return $segments
}

proc write_segments { file segments } {
  set channel [open $file w]
  dict for {net list} $segments {
    puts $channel $net
    puts $channel "("
    foreach segment $list {
      puts $channel $segment
    }
    puts $channel ")"
  }
  close $channel
}

proc gcell_size {} {
  return [dbu $::gcell_size]
}

# Gcells that each wire of the segments crosses, on its layer, with the
# number of wires in each: a dict from "layer,i,j" to the count
proc segment_gcells { segments layers } {
  set size [gcell_size]
  set count [dict create]
  dict for {net list} $segments {
    foreach segment $list {
      lassign $segment x1 y1 layer1 x2 y2 layer2
      if { $layer1 ne $layer2 || $layer1 ni $layers } {
        continue
      }
      for { set i [expr { min($x1, $x2) / $size }] } { $i <= max($x1, $x2) / $size } { incr i } {
        for { set j [expr { min($y1, $y2) / $size }] } { $j <= max($y1, $y2) / $size } { incr j } {
          dict incr count $layer1,$i,$j
        }
      }
    }
  }
  return $count
}

# The global router's guides of a net, rewritten from its segments in the
# router's own form: a wire's guide spans the gcells from one end to the
# other on its layer, a via's guide is the gcell on the lower layer with the
# upper one as its via layer, and Metal1 guides meet the pins
proc write_guides_from_segments { net list } {
  set size  [gcell_size]
  set tech  [[ord::get_db] getTech]
  set die   [[top_block] getDieArea]
  $net clearGuides
  foreach segment $list {
    lassign $segment x1 y1 layer1 x2 y2 layer2
    set lower [$tech findLayer $layer1]
    set upper [$tech findLayer $layer2]
    if { [$lower getRoutingLevel] > [$upper getRoutingLevel] } {
      lassign [list $upper $lower] lower upper
    }
    set llx [expr { max([$die xMin], (min($x1, $x2) / $size) * $size) }]
    set lly [expr { max([$die yMin], (min($y1, $y2) / $size) * $size) }]
    set urx [expr { min([$die xMax], (max($x1, $x2) / $size + 1) * $size) }]
    set ury [expr { min([$die yMax], (max($y1, $y2) / $size + 1) * $size) }]
    set box [odb::new_Rect $llx $lly $urx $ury]
    set guide [odb::dbGuide_create $net $lower $upper $box 0]
    if { [$lower getRoutingLevel] == 1 } {
      $guide setIsConnectedToTerm 1
    }
  }
}

# Runs of gcells along each layer's direction that carry the same number of
# trunk wires, as regions for the router's capacity adjustment: a list of
# {layer wires llx lly urx ury} in microns. A region shrinks by
# region_inset inside its gcells, since the router takes a region that
# reaches near a gcell's edge as covering the gcell beyond it too: one
# gcell's region 0.1 um inside its edges took 8 tracks off Metal4 at an
# adjustment of 0.5, and 2.0 um inside them 4 (run G31, whose regions of a
# gcell each left the other nets' route congested, 25 over in its final
# table).
proc trunk_regions { counts vertical_layers } {
  set lines [dict create]
  dict for {key wires} $counts {
    lassign [split $key ,] layer i j
    if { $layer in $vertical_layers } {
      dict lappend lines $layer,v,$i [list $j $wires]
    } else {
      dict lappend lines $layer,h,$j [list $i $wires]
    }
  }
  set size   $::gcell_size
  set inset  $::region_inset
  set regions {}
  dict for {key cells} $lines {
    lassign [split $key ,] layer direction fixed
    set cells [lsort -integer -index 0 $cells]
    set first ""
    foreach cell [concat $cells [list {-1 -1}]] {
      lassign $cell position wires
      if { $first ne "" && ($position != $last + 1 || $wires != $run_wires) } {
        set low  [expr { $first * $size + $inset }]
        set high [expr { ($last + 1) * $size - $inset }]
        set across_low  [expr { $fixed * $size + $inset }]
        set across_high [expr { ($fixed + 1) * $size - $inset }]
        if { $direction eq "v" } {
          lappend regions [list $layer $run_wires $across_low $low $across_high $high]
        } else {
          lappend regions [list $layer $run_wires $low $across_low $high $across_high]
        }
        set first ""
      }
      if { $position < 0 } {
        break
      }
      if { $first eq "" } {
        set first $position
        set run_wires $wires
      }
      set last $position
    }
  }
  return $regions
}

