# ============================================================================
# check_reset_paths.tcl
# Paths from one domain's reset through asynchronous clear and preset pins
# to the other domain's registers
# ============================================================================

# OpenSTA times no path through a clear or preset pin unless
# sta_preset_clear_arcs_enabled is set, so a register that one domain's
# reset clears asynchronously and the other domain samples is otherwise left
# untimed. This check sets it and, for each rule of IRC_RESET_RULES, finds the
# paths launched by one clock that pass through any asynchronous pin of a
# register and end at an endpoint of the other clock, at one corner.
#
# A rule is FROM>TO:EXPECT, with EXPECT
#   none   no such path may exist: every register that TO samples changes
#          only at a clock edge;
#   timed  such paths must exist, and every one must meet its required time;
#          finding none fails, since the check is then not timing what it is
#          meant to;
#   masked such paths must exist, and with each pin of IRC_RESET_MASK held
#          at its value (PIN=VALUE, patterns allowed) every path that is
#          left must meet its required time. The mask is the register that
#          the other domain's reads select on while the clear acts, and a
#          bound assertion of the testbench holds it at that value whenever
#          the clear acts. VALUE is 0, 1 or reset: reset holds an output
#          pin at the value that its register's own clear or preset gives
#          it, read from the cell's clear and preset arcs, which is the
#          mask's value whenever the mask register is in its reset state
#          however synthesis has mapped it (a register that resets to one
#          is kept inverted on a kit whose flip-flops only clear). The
#          register's clear or preset pin must not be held inactive. The
#          unmasked figures are reported beside it.
# Before the rules are judged, each FROM clock must reach at least one
# endpoint through an asynchronous pin, which shows that the arcs are traced.
#
# Reads the database IRC_RESET_DB (default build/pd/final.odb) or, where
# IRC_RESET_NETLIST names one, a Verilog netlist of top IRC_RESET_TOP; the
# SDC IRC_SDC with propagated clocks; the SPEF IRC_RESET_SPEF where given,
# else the estimate IRC_RESET_PARASITICS (placement or global_routing) where
# given; at corner IRC_RESET_CORNER (slow). Exits 1 on a failed rule, and
# with an error on anything that stops it from measuring.

source [file join [file dirname [info script]] corner_session.tcl]

set database [env_or_default IRC_RESET_DB $pd_dir/final.odb]
set netlist  [env_or_default IRC_RESET_NETLIST ""]
set top      [env_or_default IRC_RESET_TOP irc]
set spef     [env_or_default IRC_RESET_SPEF ""]
set estimate [env_or_default IRC_RESET_PARASITICS ""]
set corner   [env_or_default IRC_RESET_CORNER slow]
set rules    [env_or_default IRC_RESET_RULES ""]
set shown    [env_or_default IRC_RESET_SHOW 3]
set masks    [env_or_default IRC_RESET_MASK ""]

if { [llength $rules] == 0 } {
  error "IRC_RESET_RULES names no rule"
}
set delay [dict get {slow max fast min} $corner]

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

define_corners $corner
foreach file [dict get $corner_libs $corner] {
  read_liberty -corner $corner $file
}
if { $netlist ne "" } {
  foreach lef [list $tech_lef $cell_lef $sram_lef] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $top
  set source "netlist [file tail $netlist]"
} else {
  read_db $database
  set source "database [file tail $database]"
}
set ::clock_tree_built 1
read_sdc $sdc_file
if { $spef ne "" } {
  read_spef $spef
  append source ", parasitics [file tail $spef]"
} elseif { $estimate ne "" } {
  source $platform/setRC.tcl
  source $flow_dir/layer_rc.tcl
  estimate_parasitics -$estimate
  append source ", $estimate estimate"
} else {
  append source ", no parasitics"
}

set ::sta_preset_clear_arcs_enabled 1
if { !$::sta_preset_clear_arcs_enabled } {
  error "sta_preset_clear_arcs_enabled did not take"
}

set async_pins [all_registers -async_pins]
if { [llength $async_pins] == 0 } {
  error "the design has no asynchronous clear or preset pin"
}
set async_names [dict create]
foreach pin $async_pins {
  dict set async_names [get_full_name $pin] 1
}

puts "Reset paths: $source, corner $corner, [llength $async_pins] asynchronous pins"

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Worst path to each endpoint through the asynchronous pins, launched by a
# register of clock from and, where to is given, captured by clock to. The
# paths start at the registers' clock pins: with the clock itself as -from,
# find_timing_paths of this OpenSTA finds nothing after its first call.
proc reset_paths { from { to "" } } {
  set arguments [list -path_delay $::delay -from [all_registers -clock $from -clock_pins] -through $::async_pins \
                   -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if { $to ne "" } {
    lappend arguments -to [get_clocks $to]
  }
  return [find_timing_paths {*}$arguments]
}

proc show_paths { from to } {
  report_checks -path_delay $::delay -from [all_registers -clock $from -clock_pins] -through $::async_pins \
    -to [get_clocks $to] \
    -group_path_count $::shown -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout cap slew} \
    -digits 3
}

# Each launching clock must reach some endpoint through an asynchronous pin
set launching {}
foreach rule $rules {
  if { ![regexp {^([A-Za-z_0-9]+)>([A-Za-z_0-9]+):(none|timed|masked)$} $rule -> from to expect] } {
    error "rule $rule is not FROM>TO:none, FROM>TO:timed or FROM>TO:masked"
  }
  if { $expect eq "masked" && [llength $masks] == 0 } {
    error "rule $rule needs IRC_RESET_MASK"
  }
  foreach clock [list $from $to] {
    if { [llength [get_clocks -quiet $clock]] == 0 } {
      error "rule $rule names clock $clock, which the SDC does not define"
    }
  }
  if { $from ni $launching } {
    lappend launching $from
  }
}
# A recovery or removal check ends at an asynchronous pin and needs no clear
# arc, so only endpoints past one count here
foreach from $launching {
  set count 0
  foreach path [reset_paths $from] {
    if { ![dict exists $async_names [get_full_name [get_property $path endpoint]]] } {
      incr count
    }
  }
  puts [format "%-5s %s reaches %d endpoints past asynchronous pins (clear and preset arcs traced)" \
          [verdict [expr { $count > 0 }]] $from $count]
}

# Endpoint count, violations and worst slack of a list of paths
proc path_figures { paths } {
  set worst ""
  set violations 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { ![string is double -strict $slack] } {
      error "path to [get_full_name [get_property $path endpoint]] has no slack ($slack)"
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      incr violations
    }
  }
  set worst_text [expr { $worst eq "" ? "none" : [format "%.3f ns" $worst] }]
  return [list [llength $paths] $violations $worst_text]
}

# The value that the clear or preset of pin's register gives pin: the
# output edge of the cell's clear and preset arcs to pin, from asynchronous
# pins of the instance that are not held inactive
proc reset_value { pin } {
  set instance [get_property $pin full_name]
  regsub {/[^/]+$} $instance {} instance
  set port [get_property $pin lib_pin_name]
  set cell [get_lib_cells -of_objects [get_cells $instance]]
  set values {}
  foreach arc_set [$cell timing_arc_sets] {
    if { [$arc_set role] ne "Reg Set/Clr" || [[$arc_set to] name] ne $port } {
      continue
    }
    set async [get_pins -quiet $instance/[[$arc_set from] name]]
    if { [llength $async] == 0 || ![dict exists $::async_names [get_full_name $async]] } {
      error "mask [get_full_name $pin]: [[$arc_set from] name] of $instance is not an asynchronous pin"
    }
    set held [sta::pin_sim_logic_value $async]
    if { $held in {0 1} } {
      error "mask [get_full_name $pin]: [get_full_name $async] is held at $held, so the register never takes its reset value"
    }
    foreach arc [$arc_set timing_arcs] {
      set value [dict get {rise 1 fall 0} [$arc to_edge_name]]
      if { $value ni $values } {
        lappend values $value
      }
    }
  }
  if { [llength $values] != 1 } {
    error "mask [get_full_name $pin]: the clear and preset arcs of [get_full_name [get_cells $instance]] give [expr { [llength $values] == 0 ? "no value" : "both values" }]"
  }
  return [lindex $values 0]
}

# Each mask pin held at its value, and the text that names them
proc hold_masks {} {
  set names {}
  foreach mask $::masks {
    if { ![regexp {^(.+)=([01]|reset)$} $mask -> pattern value] } {
      error "mask $mask is not PIN=0, PIN=1 or PIN=reset"
    }
    set pins [get_pins -quiet $pattern]
    if { [llength $pins] == 0 } {
      error "mask $pattern matches no pin"
    }
    foreach pin $pins {
      if { $value eq "reset" } {
        set held [reset_value $pin]
        set name "[get_full_name $pin]=$held (its reset value)"
      } else {
        set held $value
        set name "[get_full_name $pin]=$held"
      }
      set_case_analysis $held $pin
      lappend ::held_pins $pin
      lappend names $name
    }
  }
  return [join $names ", "]
}

set held_pins {}
foreach rule $rules {
  regexp {^([A-Za-z_0-9]+)>([A-Za-z_0-9]+):(none|timed|masked)$} $rule -> from to expect
  set paths [reset_paths $from $to]
  lassign [path_figures $paths] count violations worst_text
  if { $expect eq "none" } {
    set result [verdict [expr { $count == 0 }]]
    puts [format "%-5s %s to %s through asynchronous pins: %d endpoints, worst slack %s (none allowed)" \
            $result $from $to $count $worst_text]
  } elseif { $expect eq "timed" } {
    set result [verdict [expr { $count > 0 && $violations == 0 }]]
    puts [format "%-5s %s to %s through asynchronous pins: %d endpoints, %d violated, worst slack %s (timed)" \
            $result $from $to $count $violations $worst_text]
  } else {
    puts [format "      %s to %s through asynchronous pins, unmasked: %d endpoints, %d violated, worst slack %s" \
            $from $to $count $violations $worst_text]
    if { $count > 0 } {
      show_paths $from $to
    }
    set held [hold_masks]
    set paths [reset_paths $from $to]
    lassign [path_figures $paths] masked_count masked_violations masked_worst
    set result [verdict [expr { $count > 0 && $masked_violations == 0 }]]
    puts [format "%-5s %s to %s through asynchronous pins with %s: %d endpoints, %d violated, worst slack %s (masked)" \
            $result $from $to $held $masked_count $masked_violations $masked_worst]
    set count $masked_count
  }
  if { $count > 0 } {
    show_paths $from $to
  }
  foreach pins $::held_pins {
    unset_case_analysis $pins
  }
  set ::held_pins {}
}

if { $failures > 0 } {
  puts "RESET PATHS FAIL ($failures)"
  exit 1
}
puts "RESET PATHS PASS"
