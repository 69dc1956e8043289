# ============================================================================
# port_groups.tcl
# Port registers of the video ports, by query
# ============================================================================

# A port's registers are those that reach it through logic alone: the first
# registers behind an input and the last ones ahead of an output. A port
# whose input reaches more than port_fanout_limit registers is a broadcast
# (vo_ready enables the whole output buffer), which no placement can hold at
# its pin, so it is left out and reported.
set port_fanout_limit 16

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^sg13g2_(s?df|dll)} [$master getName]] }]
}

# Registers reached forward from a net through logic, by data pin
proc registers_after { net } {
  set found {}
  set seen [dict create]
  set front [list $net]
  while { [llength $front] > 0 } {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [dict exists $seen [$inst getName]] } {
          continue
        }
        dict set seen [$inst getName] 1
        if { [is_register $inst] } {
          if { [[$iterm getMTerm] getName] ni {SCD SCE CLK} } {
            lappend found $inst
          }
          continue
        }
        if { [string match *gcp* [[$inst getMaster] getName]] } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}

# Registers reached backward from a net through logic
proc registers_before { net } {
  set found {}
  set seen [dict create]
  set front [list $net]
  while { [llength $front] > 0 } {
    set next {}
    foreach current $front {
      set driver [$current getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      if { [is_register $inst] } {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}

proc unit_of { inst } {
  return [lindex [split [$inst getName] .] 0]
}

# Port registers of the ports named by pattern, as a list of instances.
# Input groups also take their holding registers (one stage on from the
# capture registers) and the registers behind each registered output in
# the same unit (vi_ready's credit state).
proc port_group { pattern } {
  set group {}
  set capture {}
  set outputs {}
  foreach bterm [[top_block] getBTerms] {
    if { ![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL" } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" } {
      set registers [registers_after [$bterm getNet]]
      if { [llength $registers] > $::port_fanout_limit } {
        puts "Port [$bterm getName] reaches [llength $registers] registers, left to placement"
        continue
      }
      lappend capture {*}$registers
    } else {
      set registers [registers_before [$bterm getNet]]
      lappend outputs {*}$registers
    }
    lappend group {*}$registers
  }
  foreach register [lsort -unique $capture] {
    set output [$register findITerm Q]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    foreach next [registers_after [$output getNet]] {
      if { [unit_of $next] eq [unit_of $register] && [regexp {\.hold_} [$next getName]] } {
        lappend group $next
      }
    }
  }
  if { [llength $capture] > 0 } {
    foreach register [lsort -unique $outputs] {
      set input [$register findITerm D]
      if { $input eq "NULL" || [$input getNet] eq "NULL" } {
        continue
      }
      foreach previous [registers_before [$input getNet]] {
        if { [regexp {\.credits} [$previous getName]] } {
          lappend group $previous
        }
      }
    }
  }
  return [lsort -unique $group]
}

# Centre of the pins that a pattern names, in microns
proc pin_centre { pattern } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach bterm [[top_block] getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr count
  }
  if { $count == 0 } {
    error "no pin matches $pattern"
  }
  return [list [microns [expr { $sum_x / $count }]] [microns [expr { $sum_y / $count }]]]
}

# Video ports and the core edge that each group sits on
set port_groups {
  video_in  vi_*  west
  video_out vo_*  east
}
