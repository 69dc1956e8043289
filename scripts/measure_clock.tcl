# ============================================================================
# measure_clock.tcl
# Clock insertion, skew and gated share by region
# ============================================================================

# Reads a database with a built tree (IRC_CLOCK_DB, default build/pd/9_cts.odb)
# at one corner (IRC_CLOCK_CORNER, slow or fast), with extracted parasitics
# where IRC_CLOCK_SPEF names them, and exits 1 on any miss.
# Limits can be tightened by IRC_LIMIT_INSERTION, IRC_LIMIT_SKEW and
# IRC_LIMIT_GATED, never relaxed.

source [file join [file dirname [info script]] corner_session.tcl]

set database [env_or_default IRC_CLOCK_DB $pd_dir/9_cts.odb]
set corner   [env_or_default IRC_CLOCK_CORNER slow]
set rc_from  [env_or_default IRC_CLOCK_PARASITICS placement]
set spef     [env_or_default IRC_CLOCK_SPEF ""]

set limit_insertion 2.7
set limit_skew      0.6
set limit_gated     0.85

set limit_insertion [expr { min($limit_insertion, [env_or_default IRC_LIMIT_INSERTION $limit_insertion]) }]
set limit_skew      [expr { min($limit_skew, [env_or_default IRC_LIMIT_SKEW $limit_skew]) }]
set limit_gated     [expr { max($limit_gated, [env_or_default IRC_LIMIT_GATED $limit_gated]) }]

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

load_corner $database $corner 1 $spef $rc_from

# A corner's own SPEF is named after it; any other is taken as nominal
if { $spef ne "" } {
  if { [string match *_$corner.spef $spef] } {
    set rc_from "[file tail $spef] (nominal rules with capacitance times [dict get $corner_cap_scale $corner])"
  } else {
    set rc_from "[file tail $spef] (nominal rules)"
  }
}

# ----------------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------------

# A sink's region is the clock gate found by walking up through the tree's
# buffers and inverters, or the root multiplexer for a register on the root.
# A root gate's registers (u_root_gate_*) are not behind a regional gate.
proc region_of { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return "port"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $master eq "sg13g2_slgcp_1" } {
      return [regsub {\.u_icg$} [string map {\\ ""} [$inst getName]] ""]
    }
    if { ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master] } {
      return ungated
    }
    set net [[$inst findITerm A] getNet]
  }
  return floating
}

# Every register and SRAM clock pin, with its domain
set sinks {}
foreach inst [[top_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set pin_name A_CLK
  } elseif { [regexp {^sg13g2_s?df} [$master getName]] } {
    set pin_name CLK
  } else {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/$pin_name]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    puts "FAIL: [$inst getName]/$pin_name has [llength $clocks] clocks"
    incr failures
    continue
  }
  set kind [expr { [$master isBlock] ? "sram" : "register" }]
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    puts "FAIL: [$inst getName]/$pin_name has no clock arrival"
    incr failures
    continue
  }
  lappend sinks [list [get_property [lindex $clocks 0] name] [region_of $iterm] $kind \
                      $arrival [$inst getName]]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# The derates as the SDC sets them
set derates {}
set sdc_channel [open $sdc_file]
foreach line [split [read $sdc_channel] "\n"] {
  if { [regexp {^\s*set_timing_derate\s+(.*)$} $line -> arguments] } {
    lappend derates [string trim $arguments]
  }
}
close $sdc_channel
if { [llength $derates] == 0 } {
  puts "FAIL: no set_timing_derate in $sdc_file"
  incr failures
}

puts "Clock tree of $database, $corner corner, parasitics from $rc_from"
puts "Derates of [file tail $sdc_file]: [join $derates {; }]"
puts "Limits: insertion $limit_insertion ns, skew $limit_skew ns per domain, gated share $limit_gated"
puts ""
puts [format "%-10s %-16s %9s %6s %9s %9s %9s %7s  %s" \
  domain region registers srams "min (ns)" "max (ns)" "mean (ns)" spread result]

# With IRC_CLOCK_TABLE set, every row is also appended there for the trunk
# report, with the mode (IRC_CLOCK_MODE) and corner
set table [env_or_default IRC_CLOCK_TABLE ""]
set mode  [env_or_default IRC_CLOCK_MODE func]
proc table_row { fields } {
  if { $::table ne "" } {
    set channel [open $::table a]
    puts $channel [join [concat [list $::mode $::corner] $fields] ,]
    close $channel
  }
}

table_row [list (parasitics) "" "" "" "" "" "" "" $rc_from]
table_row [list (derates) "" "" "" "" "" "" "" [join $derates {; }]]

set gated 0
set registers 0
foreach domain [lsort -unique [lmap sink $sinks { lindex $sink 0 }]] {
  set domain_sinks [lsearch -all -inline -exact -index 0 $sinks $domain]
  foreach region [lsort -unique [lmap sink $domain_sinks { lindex $sink 1 }]] {
    set region_sinks [lsearch -all -inline -exact -index 1 $domain_sinks $region]
    set arrivals [lmap sink $region_sinks { lindex $sink 3 }]
    set srams [llength [lsearch -all -exact -index 2 $region_sinks sram]]
    set count [expr { [llength $region_sinks] - $srams }]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set result [verdict [expr { $high <= $limit_insertion }]]
    puts [format "%-10s %-16s %9d %6d %9.3f %9.3f %9.3f %7.3f  %s" $domain $region $count $srams \
      $low $high $mean [expr { $high - $low }] $result]
    table_row [list $domain $region $count $srams [format %.3f $low] [format %.3f $high] \
      [format %.3f $mean] [format %.3f [expr { $high - $low }]] $result]
    incr registers $count
    if { $region ni {ungated port floating} && ![string match u_root_gate_* $region] } {
      incr gated $count
    }
  }
  set arrivals [lmap sink $domain_sinks { lindex $sink 3 }]
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set late  [lindex [lsort -real -index 3 $domain_sinks] end]
  set early [lindex [lsort -real -index 3 $domain_sinks] 0]
  set result [verdict [expr { $high - $low <= $limit_skew }]]
  puts [format "%-10s %-16s %9s %6s %9.3f %9.3f %9s %7.3f  skew %s" $domain "(domain)" "" "" \
    $low $high "" [expr { $high - $low }] $result]
  table_row [list $domain (domain) "" "" [format %.3f $low] [format %.3f $high] "" \
    [format %.3f [expr { $high - $low }]] "skew $result"]
  puts "           earliest [lindex $early 4] ([lindex $early 1]), latest [lindex $late 4] ([lindex $late 1])"
}

# The latest sinks over the insertion limit, by name
set late_sinks {}
foreach sink [lsort -real -decreasing -index 3 $sinks] {
  if { [lindex $sink 3] <= $limit_insertion || [llength $late_sinks] >= 10 } {
    break
  }
  lappend late_sinks $sink
}
foreach sink $late_sinks {
  puts [format "  over the limit: %-60s %-22s %7.3f" [lindex $sink 4] [lindex $sink 1] [lindex $sink 3]]
}

# ----------------------------------------------------------------------------
# Root gates and clock-path slew
# ----------------------------------------------------------------------------

# Each root gate's own delay, from its clock pin to its output
set root_notes {}
foreach inst [[top_block] getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![is_root_gate [$inst getName]] } {
    continue
  }
  set name  [regsub {\.u_icg$} [$inst getName] ""]
  set delay [expr { [get_property [get_pins [$inst getName]/GCLK] arrival_max_rise] -
                    [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] }]
  puts [format "Root gate %-18s %6.3f ns" $name $delay]
  lappend root_notes [format "%s %.3f ns" $name $delay]
}
if { [llength $root_notes] != 2 } {
  puts "FAIL: [llength $root_notes] root gates found, 2 expected"
  incr failures
}
table_row [list (root) "" "" "" "" "" "" "" [join $root_notes {; }]]

# Every pin of the tree, from the clock ports through buffers, inverters,
# multiplexers and gates to the register and SRAM clock pins, against the
# SDC's clock-path transition limit
set slew_limit ""
set sdc_channel [open $sdc_file]
foreach line [split [read $sdc_channel] "\n"] {
  regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> slew_limit
}
close $sdc_channel
if { $slew_limit eq "" } {
  puts "FAIL: no set_max_transition -clock_path in $sdc_file"
  incr failures
  set slew_limit 0.0
}

set slews {}
set visited [dict create]
set frontier {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend frontier [[[top_block] findBTerm [get_full_name $port]] getNet]
  }
}
while { [llength $frontier] > 0 } {
  set next {}
  foreach net $frontier {
    if { [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name   "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin    [get_pins $name]
      lappend slews [list [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }] $name]
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {S GATE SCE} &&
           [regexp {^sg13g2_(buf|inv|mux2|slgcp|dlygate)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}
set slews [lsort -real -decreasing -index 0 $slews]
set worst [lindex $slews 0]
set over [llength [lmap entry $slews { expr { [lindex $entry 0] > $slew_limit ? 1 : [continue] } }]]
set result [verdict [expr { $over == 0 }]]
puts [format "Clock-path slew: %d pins, worst %.3f ns at %s, limit %.3f ns, %d over  %s" \
  [llength $slews] {*}$worst $slew_limit $over $result]
foreach entry [lrange $slews 0 [expr { min($over, 10) - 1 }]] {
  puts [format "  over the limit: %-60s %7.3f" [lindex $entry 1] [lindex $entry 0]]
}
table_row [list (slew) "" "" "" "" "" "" "" \
  [format "%d pins; worst %.3f ns at %s against %.3f ns; %s" [llength $slews] {*}$worst $slew_limit $result]]

set share [expr { double($gated) / $registers }]
set result [verdict [expr { $share >= $limit_gated }]]
puts ""
puts [format "Registers behind regional gates: %d of %d (%.1f%%)  %s" $gated $registers \
  [expr { 100.0 * $share }] $result]
table_row [list (gated) "" $gated $registers "" "" "" "" [format "%.1f%% %s" [expr { 100.0 * $share }] $result]]
table_row [list (end) "" "" "" "" "" "" "" ""]

if { $failures > 0 } {
  puts "Clock tree: $failures check(s) failed"
  exit 1
}
puts "Clock tree: every check passed"
