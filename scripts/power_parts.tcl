# ============================================================================
# power_parts.tcl
# Layout instances sorted into the parts of the power table
# ============================================================================

source [file join [file dirname [info script]] .. flow pd_load.tcl]

set database [env_or_default IRC_POWER_DB $pd_dir/final.odb]
set map_file [env_or_default IRC_POWER_MAP $project_dir/build/power/parts.map]

read_liberty $kit_cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_db $database

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

set register_masters [dict create]
foreach inst [all_registers -cells] {
  dict set register_masters [get_property $inst ref_name] 1
}

# Kind of a master: macro, physical, buffer (inverters too), register, gate
# (a clock pin that is neither a register's nor a macro's) or logic
set kinds [dict create]
proc kind_of { inst } {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [dict exists $::kinds $name] } {
    return [dict get $::kinds $name]
  }
  set type [$master getType]
  if { $type eq "BLOCK" } {
    set kind macro
  } elseif { $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type] } {
    set kind physical
  } else {
    set cell [get_lib_cells -quiet */$name]
    if { [llength $cell] == 0 } {
      error "no Liberty cell for $name ([$inst getName])"
    }
    if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      set kind buffer
    } elseif { [dict exists $::register_masters $name] } {
      set kind register
    } else {
      set kind logic
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT" } {
          set kind gate
        }
      }
    }
  }
  dict set ::kinds $name $kind
  return $kind
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Input pins on a net, antenna diodes left out
proc loads_of { net } {
  set loads {}
  if { $net eq "NULL" } {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [kind_of [$iterm getInst]] ne "physical" } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_pin { iterm } {
  return [expr { [[$iterm getMTerm] getSigType] eq "CLOCK" }]
}

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------

# Every part as key, share and label. A split part holds internal and
# switching power, and its leakage goes to the leakage part; a whole part
# keeps all three.
set parts [list roots split "Clock pin buffers and root multiplexers"]

set part_of [dict create]
proc assign { inst part } {
  set name [$inst getName]
  if { [dict exists $::part_of $name] && [dict get $::part_of $name] ne $part } {
    error "$name falls in two parts, [dict get $::part_of $name] and $part"
  }
  dict set ::part_of $name $part
}

# ----------------------------------------------------------------------------
# Clock pins and root multiplexers
# ----------------------------------------------------------------------------

# Each functional clock runs through its port buffers to one multiplexer,
# which scan_clk must reach too
set domain_of [dict create]
foreach port {core_clk cfg_clk scan_clk} {
  set nets [list [[[top_block] findBTerm $port] getNet]]
  set reached {}
  while { [llength $nets] > 0 } {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      assign $inst roots
      if { [kind_of $inst] eq "buffer" } {
        lappend nets [output_net $inst]
      } elseif { [kind_of $inst] eq "logic" } {
        lappend reached $inst
      } else {
        error "$port reaches [$iterm getName] before a multiplexer"
      }
    }
  }
  if { $port ne "scan_clk" } {
    if { [llength $reached] != 1 } {
      error "$port reaches [llength $reached] multiplexers, not one"
    }
    dict set domain_of [lindex $reached 0] $port
  } elseif { [lsort $reached] ne [lsort [dict keys $domain_of]] } {
    error "scan_clk does not reach exactly the root multiplexers"
  }
}

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------

# A root gate takes its clock straight from a root multiplexer. Its GATE pin
# is driven by an OR of its enable register and the enable itself, so the
# register is found by name. Release 1.1 has no root gates.
set root_gates [dict create]
set root_enables [dict create]
dict for {mux domain} $domain_of {
  foreach iterm [loads_of [output_net $mux]] {
    set gate [$iterm getInst]
    if { [kind_of $gate] ne "gate" } {
      continue
    }
    if { [dict exists $root_gates $domain] } {
      error "$domain has two root gates, [dict get $root_gates $domain] and [$gate getName]"
    }
    dict set root_gates $domain [$gate getName]
    set prefix [regsub {u_icg$} [$gate getName] ""]
    set registers {}
    foreach inst [[top_block] getInsts] {
      if { [string first ${prefix}enable_q [$inst getName]] == 0 && [kind_of $inst] eq "register" } {
        lappend registers [$inst getName]
      }
    }
    if { [llength $registers] != 1 } {
      error "root gate [$gate getName] has [llength $registers] enable registers, not one"
    }
    dict set root_enables [lindex $registers 0] root_gate_$domain
  }
}

foreach domain {core_clk cfg_clk} {
  if { [dict exists $root_gates $domain] } {
    lappend parts root_gate_$domain split "Root gate $domain and its enable register"
  }
}

# ----------------------------------------------------------------------------
# Registers without a regional gate
# ----------------------------------------------------------------------------

# The port registers and reset synchronisers hang on stubs from the
# multiplexer, every other such register behind the root gate. In a layout
# without root gates they hang on the trunk, and their rows take the
# registers' names. The synchronisers' port_open registers take the names
# of their top-level nets.
set stub_rules {
  stub_ports {^u_vin\.port_}
  stub_core  {^(u_core_reset\.|core_port_open\$)}
  stub_cfg   {^(u_cfg_reset\.|cfg_port_open\$)}
}
foreach {part domain stub plain} {
  stub_ports core_clk "core_clk stub to the port registers"     "Video-in port registers"
  stub_core  core_clk "core_clk stub to the reset synchroniser" "core_clk reset synchroniser"
  stub_cfg   cfg_clk  "cfg_clk stub to the reset synchroniser"  "cfg_clk reset synchroniser"
} {
  lappend parts $part split [expr { [dict exists $root_gates $domain] ? $stub : $plain }]
}
lappend parts trunk_core_clk split "core_clk trunk" trunk_cfg_clk split "cfg_clk trunk"

# Regional enable registers drive their gate's GATE pin directly
set enable_registers [dict create]
foreach inst [[top_block] getInsts] {
  if { [kind_of $inst] eq "gate" && [$inst getName] ni [dict values $root_gates] } {
    set driver [[[$inst findITerm GATE] getNet] getFirstOutput]
    if { $driver eq "NULL" || [kind_of [$driver getInst]] ne "register" } {
      error "the enable of gate [$inst getName] comes from no register"
    }
    dict set enable_registers [[$driver getInst] getName] 1
  }
}

set trunk_rules {
  video_in {^(u_vin\.|vi_|credit_return)}
  axi      {^(u_cfg\.|axi_)}
  status   {^core_in_reset\$}
}
set ungated_parts [list \
  video_in split "Video-in holding, credit and credit return registers" \
  axi      split "AXI channel registers" \
  status   split "Core reset status register" \
  enables  split "Regional gate enable registers"]

# A register is looked up among the rules of where it hangs: root (before
# the root gate), trunk, or both in a domain without a root gate. A
# register that no rule there names stops the script.
proc ungated_part { inst places } {
  set name [$inst getName]
  foreach place $places {
    if { $place eq "root" } {
      if { [dict exists $::root_enables $name] } {
        return [dict get $::root_enables $name]
      }
      set rules $::stub_rules
    } else {
      if { [dict exists $::enable_registers $name] } {
        return enables
      }
      set rules $::trunk_rules
    }
    foreach {part pattern} $rules {
      if { [regexp $pattern $name] } {
        return $part
      }
    }
  }
  error "ungated register $name matches no part of the [join $places " or "] registers"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# What a clock net leads to, as far as the gates: whether it reaches a gate,
# whether it forks anywhere, and the ungated registers by part
proc survey { net places } {
  set gate 0
  set fork [expr { [llength [loads_of $net]] > 1 }]
  set counts [dict create]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    switch [kind_of $inst] {
      buffer {
        set below [survey [output_net $inst] $places]
        set gate  [expr { $gate || [dict get $below gate] }]
        set fork  [expr { $fork || [dict get $below fork] }]
        dict for {part count} [dict get $below counts] {
          dict incr counts $part $count
        }
      }
      gate {
        set gate 1
      }
      register {
        dict incr counts [ungated_part $inst $places]
      }
      macro {
        dict incr counts srams
      }
    }
  }
  return [dict create gate $gate fork $fork counts $counts]
}

proc largest { counts } {
  set best ""
  dict for {part count} $counts {
    if { $best eq "" || $count > [dict get $counts $best] } {
      set best $part
    }
  }
  return $best
}

# Below a gate everything is the gate's, registers and SRAMs apart
proc behind_gate { net part } {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    switch [kind_of $inst] {
      buffer {
        assign $inst $part
        behind_gate [output_net $inst] $part
      }
      register -
      macro {
        if { ![is_clock_pin $iterm] } {
          error "the clock behind $part reaches data pin [$iterm getName]"
        }
        assign $inst [expr { [kind_of $inst] eq "macro" ? "srams" : "gated" }]
      }
      default {
        error "the clock behind $part reaches [$iterm getName]"
      }
    }
  }
}

# Above the regional gates a buffer is the trunk when it leads to a gate,
# or when it is one of the single buffers that carry the clock to an
# ungated branch's first fork. Any other buffer goes with the registers
# below it, with the part that has most of them where they differ, and a
# dummy load with its driver. Before a root gate nothing is the trunk, so a
# stub's route, chain and leaf tree go with its registers.
proc distribute { net domain above places } {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set kind [kind_of $inst]
    if { $kind ne "buffer" && ![is_clock_pin $iterm] } {
      error "$domain reaches data pin [$iterm getName]"
    }
    switch $kind {
      gate {
        if { [$inst getName] in [dict values $::root_gates] } {
          assign $inst root_gate_$domain
          distribute [[$inst findITerm GCLK] getNet] $domain trunk_$domain trunk
        } else {
          set part gate_[region_of_gate [$inst getName]]
          assign $inst $part
          behind_gate [[$inst findITerm GCLK] getNet] $part
        }
      }
      register {
        assign $inst [ungated_part $inst $places]
      }
      macro {
        assign $inst srams
      }
      buffer {
        set output [output_net $inst]
        set below  [survey $output $places]
        set counts [dict get $below counts]
        if { $above eq "trunk_$domain" && ([dict get $below gate] || [dict size $counts] == 0 ||
             ([dict get $below fork] && [llength [loads_of $output]] == 1)) } {
          set part trunk_$domain
        } elseif { [dict size $counts] == 0 } {
          set part $above
        } else {
          set part [largest $counts]
        }
        assign $inst $part
        distribute $output $domain $part $places
      }
      default {
        error "$domain reaches [$iterm getName]"
      }
    }
  }
}

dict for {mux domain} $domain_of {
  if { [dict exists $root_gates $domain] } {
    distribute [output_net $mux] $domain roots root
  } else {
    distribute [output_net $mux] $domain trunk_$domain {root trunk}
  }
}

# Gate parts in the order of the plan's regions, banks last
set gate_parts {}
foreach part [lsort -unique [dict values $part_of]] {
  if { [string match gate_* $part] } {
    lappend gate_parts $part
  }
}
foreach region {vin corr integ vout cfg} {
  if { "gate_$region" in $gate_parts } {
    lappend parts gate_$region split "Gate $region and its leaf tree"
  }
}
foreach part [lsort -dictionary $gate_parts] {
  if { [regexp {^gate_bank(\d+)(_copy)?$} $part -> bank copy] } {
    lappend parts $part split "Gate bank $bank[expr { $copy ne "" ? " copy" : "" }] and its leaf tree"
  }
}
lappend parts {*}$ungated_parts

# ----------------------------------------------------------------------------
# Everything else
# ----------------------------------------------------------------------------

lappend parts \
  gated    split   "Registers behind the regional gates" \
  logic    split   "Combinational logic" \
  srams    whole   "SRAMs" \
  leakage  leakage "Standard cell leakage" \
  physical whole   "Physical cells"

foreach inst [[top_block] getInsts] {
  if { [dict exists $part_of [$inst getName]] } {
    continue
  }
  switch [kind_of $inst] {
    physical { assign $inst physical }
    macro    { assign $inst srams }
    logic    -
    buffer   { assign $inst logic }
    default  { error "[$inst getName] ([[$inst getMaster] getName]) is reached by no clock" }
  }
}

set keys [lmap {key share label} $parts { set key }]
foreach part [lsort -unique [dict values $part_of]] {
  if { $part ni $keys } {
    error "part $part has no row"
  }
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

# The power table names instances without the escapes of the database
set plain_names [dict create]
set sizes [dict create]
dict for {name part} $part_of {
  set plain [string map {\\ {}} $name]
  if { [dict exists $plain_names $plain] } {
    error "$name and another instance are both $plain in the power table"
  }
  dict set plain_names $plain $part
  dict incr sizes $part
}

file mkdir [file dirname $map_file]
set channel [open $map_file w]
puts $channel "# Generated by scripts/power_parts.tcl. Do not edit."
puts $channel [join [list database $database] \t]
foreach {key share label} $parts {
  puts $channel [join [list part $key $share $label] \t]
}
dict for {plain part} $plain_names {
  puts $channel [join [list instance $plain $part] \t]
}
close $channel

foreach {key share label} $parts {
  puts [format "%-18s %7d  %s" $key [expr { [dict exists $sizes $key] ? [dict get $sizes $key] : 0 }] $label]
}
puts "Wrote $map_file: [dict size $part_of] instances"
