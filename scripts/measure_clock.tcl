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
# buffers and inverters, or the root multiplexer for an ungated register.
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

set failures 0
proc verdict { pass } {
  if { $pass } {
    return ok
  }
  incr ::failures
  return FAIL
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
    if { $region ni {ungated port floating} } {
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
