# ============================================================================
# pd_load.tcl
# Libraries, corners and paths for the physical stages
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set flow_dir    [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/pd_settings.tcl

proc env_or_default { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set pd_dir   [env_or_default IRC_PD $project_dir/build/pd]
set sdc_file [env_or_default IRC_SDC $project_dir/constraints/irc_func.sdc]
file mkdir $pd_dir

set_thread_count [env_or_default IRC_THREADS 4]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# LEFs come from the PDK, whose TopVia1 rule keeps the Metal5 enclosure that
# the DRC deck asks for. Cell Liberty comes from the flow's platform, as in
# synthesis and sign-off timing, so that the stages' slack compares with both.
# The SRAM's Liberty comes from the PDK: the platform's copy gives the read
# data's load limit in farads where the unit is pF.
set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set kit_sram  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef  $kit_cells/lef/sg13g2_tech.lef
set cell_lef  $kit_cells/lef/sg13g2_stdcell.lef
set sram_lef  $kit_sram/lef/$sram_master.lef

set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

proc read_libraries {} {
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner files} $::corner_libs {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

# Reads a stage database with its libraries and, where it exists, the SDC.
proc load_stage { name } {
  read_libraries
  read_db $::pd_dir/$name.odb
  if { [file exists $::sdc_file] } {
    read_flow_constraints
  } else {
    error "no SDC at $::sdc_file"
  }
  source $::platform/setRC.tcl
  source $::flow_dir/layer_rc.tcl
}

# The functional SDC holds scan_en low, so repair would neither buffer its
# net nor see the shift paths from Q to SCD. In the flow it is an input on
# core_clk instead; sign-off keeps the case analysis of each mode.
proc free_scan_enable {} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_input_delay {*}[at_mean_arrival core_clk] -max 3.4 $port
  set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $port
}

# The SDC as the flow uses it, with the scan enable free. The video inputs
# also get the shift mode's early budget (0.0 ns against 0.8 ns in func),
# since the flow repairs hold in one session: on D2 the sign-off found
# three shift-mode hold misses from vi_data into the port registers
# (-0.009 ns at the fast corner, run S2).
proc read_flow_constraints {} {
  read_sdc $::sdc_file
  free_scan_enable
  set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {vi_valid vi_header vi_data[*]}]
}

# Repair of slew, capacitance, fanout and wire length with the flow's margins
proc repair_design_with_margins { args } {
  repair_design -verbose -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin \
    -max_wire_length $::repair_max_wire {*}$args
}

proc save_stage { name } {
  write_db $::pd_dir/$name.odb
  puts "Saved $::pd_dir/$name.odb"
}

# ----------------------------------------------------------------------------
# Queries shared by the stages
# ----------------------------------------------------------------------------

proc top_block {} {
  return [ord::get_db_block]
}

proc dbu { microns } {
  return [expr { round($microns * [[top_block] getDbUnitsPerMicron]) }]
}

proc microns { dbu } {
  return [expr { double($dbu) / [[top_block] getDbUnitsPerMicron] }]
}

# Every SRAM instance, as a dict of bank index to instance.
proc sram_banks {} {
  set banks [dict create]
  foreach inst [[top_block] getInsts] {
    if { [[$inst getMaster] getName] ne $::sram_master } {
      continue
    }
    if { ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] } {
      error "SRAM [$inst getName] carries no bank index"
    }
    dict set banks $bank $inst
  }
  set sorted [dict create]
  foreach bank [lsort -integer [dict keys $banks]] {
    dict set sorted $bank [dict get $banks $bank]
  }
  return $sorted
}

# Net of a port, by port name.
proc port_net { name } {
  set bterm [[top_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Runs a script with the do-not-touch mark lifted from the kit cells.
# global_connect skips marked cells, which would leave the clock
# multiplexers and gates without supplies, and buffer_ports refuses a port
# that reaches one of them (scan_en, scan_clk).
proc with_kit_cells_free { script } {
  set held {}
  foreach inst [[top_block] getInsts] {
    if { [$inst isDoNotTouch] } {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  uplevel 1 $script
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# Region of a clock gate, from its instance name. A bank slice's copy gate
# clocks the correlator's registers that serve that slice alone, and a root
# gate the whole trunk of its domain.
proc region_of_gate { name } {
  if { [regexp {^u_root_gate_([a-z]+)\.} $name -> domain] } {
    return root_$domain
  }
  if { [regexp {^g_bank\\?\[(\d+)\\?\]\.u_gate_copy\.} $name -> bank] } {
    return bank${bank}_copy
  }
  if { [regexp {^g_bank\\?\[(\d+)\\?\]\.} $name -> bank] } {
    return bank$bank
  }
  if { [regexp {^u_gate_([a-z]+)\.} $name -> unit] } {
    return $unit
  }
  error "clock gate $name names no region"
}

proc is_root_gate { name } {
  return [string match root_* [region_of_gate $name]]
}

# The tap that feeds a region's gate: a copy gate hangs on its slice's tap
proc tap_of_region { region } {
  return [regsub {_copy$} $region ""]
}

# Every detailed route of the flow: the first, the one after the antenna
# repair, the ECO's and the port buffer's; after the first each routes only
# the nets whose wires were taken out (route_settings.tcl sets the rounds)
proc route_in_detail { drc_report } {
  detailed_route \
    -droute_end_iter $::route_end_iterations \
    -output_drc      $drc_report \
    -verbose 1
}

# Worst slack of each path group at both corners, on the log and, where a
# report is named, appended to it
proc report_corner_slacks { {report ""} } {
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts "Worst $delay slack, $corner corner"
      report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3
      if { $report ne "" } {
        report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3 >> $report
      }
    }
  }
}

# repair_timing can string a dozen or more rebuffer cells in series on one
# path (21 on u_integ.weighted_sum[41] in the first run) and then fail on
# it. This lists the cells of chains of at least the given length, so that
# they are removed by name: remove_buffers with an empty list would strip
# every buffer and the clock tree with them.
proc rebuffer_chains { shortest } {
  set next [dict create]
  set has_previous [dict create]
  foreach inst [[top_block] getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]] } {
      dict set next $inst [lindex $loads 0]
      dict set has_previous [lindex $loads 0] 1
    }
  }
  set names {}
  dict for {inst unused} $next {
    if { [dict exists $has_previous $inst] } {
      continue
    }
    set chain [list $inst]
    while { [dict exists $next [lindex $chain end]] } {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if { [llength $chain] >= $shortest } {
      foreach member $chain {
        lappend names [$member getName]
      }
    }
  }
  return $names
}

# Pins over a limit (max_slew, max_capacitance or max_fanout) at any corner
proc limit_violations { check } {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)$} $text]
}

# Driver pins with more loads than the limit. Antenna diodes are left out
# of the count, as the sign-off's electrical check leaves them out; the
# Liberty count of report_check_types includes them (default_fanout_load 1).
proc fanout_over { limit } {
  set over 0
  foreach net [[top_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set drivers 0
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr drivers
        incr loads -1
      } elseif { [$iterm isInputSignal] &&
                 [[[$iterm getInst] getMaster] getName] ne $::antenna_cell } {
        incr loads
      }
    }
    if { $drivers > 0 && $loads > $limit } {
      incr over $drivers
    }
  }
  return $over
}

# Worst slack of a delay type (max or min) over both corners
proc worst_slack_of { delay } {
  sta::redirect_string_begin
  report_worst_slack -$delay -digits 3
  set text [sta::redirect_string_end]
  if { ![regexp {worst slack[^-0-9]*(-?[0-9.]+)} $text -> slack] } {
    error "no worst slack in: $text"
  }
  return $slack
}

# Nets whose loads, antenna diodes aside, exceed the threshold are split
# down to the limit: the loads farthest from the driver move behind a
# buffer placed at their centre, each diode together with the gate nearest
# to it, which it was placed to protect. Pins of do-not-touch cells (the
# kit's clock gates and multiplexers) stay. The buffers go in through the
# resizer, so that the parasitics estimate of an incremental route follows
# them; a split made on the database directly stopped the timing repair
# after it with EST-0104 (run G5). Returns the number of buffers added.
proc split_over_fanout { threshold limit buffer } {
  set added 0
  foreach net [[top_block] getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
      continue
    }
    set driver ""
    set gates {}
    set diodes {}
    set fixed {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        if { [[$iterm getInst] isDoNotTouch] } {
          lappend fixed $iterm
        } elseif { [[[$iterm getInst] getMaster] getName] eq $::antenna_cell } {
          lappend diodes $iterm
        } else {
          lappend gates $iterm
        }
      }
    }
    set remaining [expr { [llength $gates] + [llength $fixed] + [llength [$net getBTerms]] }]
    if { $driver eq "" || [llength $gates] == 0 || $remaining <= $threshold } {
      continue
    }
    set units [dict create]
    foreach gate $gates {
      dict set units $gate [list $gate]
    }
    foreach diode $diodes {
      lassign [[$diode getInst] getLocation] dx dy
      set nearest ""
      foreach gate $gates {
        lassign [[$gate getInst] getLocation] gx gy
        set distance [expr { abs($gx - $dx) + abs($gy - $dy) }]
        if { $nearest eq "" || $distance < $shortest } {
          set nearest $gate
          set shortest $distance
        }
      }
      dict lappend units $nearest $diode
    }
    lassign [[$driver getInst] getLocation] sx sy
    set order {}
    foreach gate $gates {
      lassign [[$gate getInst] getLocation] gx gy
      lappend order [list $gate [expr { abs($gx - $sx) + abs($gy - $sy) }]]
    }
    set order [lsort -real -decreasing -index 1 $order]
    while { $remaining > $limit && [llength $order] > 0 } {
      set group {}
      set moved 0
      while { [llength $order] > 0 } {
        set unit [dict get $units [lindex $order 0 0]]
        if { $moved > 0 && ($moved + 1 > $limit || $remaining - $moved + 1 <= $limit) } {
          break
        }
        lappend group {*}$unit
        incr moved
        set order [lrange $order 1 end]
      }
      set pins {}
      set xs 0
      set ys 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr xs $x
        incr ys $y
        lappend pins {*}[get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set centre [list [microns [expr { $xs / [llength $group] }]] [microns [expr { $ys / [llength $group] }]]]
      insert_buffer -buffer_cell $buffer -load_pins $pins -location $centre \
        -buffer_name fanout_split -net_name fanout_split_net
      set remaining [expr { $remaining - $moved + 1 }]
      incr added
    }
  }
  return $added
}

# ----------------------------------------------------------------------------
# Sizing and buffering for slew and capacitance
# ----------------------------------------------------------------------------

# Used at the global route's repair and by the ECO on the routed layout.
# repair_design is not used for this: it counts antenna diodes as loads
# (default_fanout_load 1) and at the global route split 87 such nets behind
# sg13g2_buf_1 cells, one of which then drove bank 3's A_WEN at 2.57 ns
# against 0.60 ns (run G10). Drivers of the pins over a limit are sized up
# within their family instead, and a driver that cannot grow gets a buffer
# beside it that takes over its loads.
set size_library sg13g2_stdcell_slow_1p08V_125C

# Pins over the slew or capacitance limit at any corner, by name
proc over_limit_pins {} {
  set names {}
  foreach check {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> name] } {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

# The output pins that drive the pins over a limit, each once
proc over_limit_drivers {} {
  set drivers [dict create]
  foreach name [over_limit_pins] {
    # A port over a limit is left to the repair of its stage
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      continue
    }
    if { [get_property $pin direction] ne "output" } {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if { [llength $pin] == 1 } {
      dict set drivers [get_full_name $pin] $pin
    }
  }
  return [dict values $drivers]
}

# The next drive strength of a master's family (sg13g2_buf_1 to
# sg13g2_buf_2), or "" at the largest
proc next_drive { master } {
  if { ![regexp {^(.*_)(\d+)$} $master -> base size] } {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells ${::size_library}/${base}*] {
    set name [get_name $cell]
    if { [regexp "^[string map {. \\.} $base](\\d+)\$" $name -> other] && $other > $size &&
         ($best eq "" || $other < $best_size) && ![get_property $cell dont_use] } {
      set best $cell
      set best_size $other
    }
  }
  return $best
}

# Drivers of the pins over the slew or capacitance limit are sized up one
# step a round, until no pin is over or no driver can grow
proc size_up_over_limits { rounds } {
  set resized 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set drivers [dict create]
    foreach pin [over_limit_drivers] {
      set inst [get_cells -of_objects $pin]
      dict set drivers [get_full_name $inst] $inst
    }
    set grown 0
    dict for {name inst} $drivers {
      set db_inst [sta::sta_to_db_inst $inst]
      if { [$db_inst isDoNotTouch] || [[$db_inst getMaster] getType] ne "CORE" } {
        continue
      }
      set larger [next_drive [[$db_inst getMaster] getName]]
      if { $larger ne "" } {
        replace_cell $inst $larger
        incr grown
      }
    }
    puts "Round [expr { $round + 1 }] of sizing up: [dict size $drivers] drivers over a limit, $grown sized up"
    incr resized $grown
    if { $grown == 0 } {
      break
    }
  }
  return $resized
}

# Drivers over a limit that cannot grow within their family (sg13g2_mux4_1,
# a register, a hold delay cell) get a buffer beside them that takes over
# their loads: S3 left 41 pins over the slew limit behind such drivers on
# long wires, and an SRAM's data output (A_DOUT) over its 64 fF limit gets
# one beside its pin. Clock nets and do-not-touch drivers are left alone.
proc buffer_weak_drivers { buffer { prefix eco_drive } } {
  set added 0
  foreach pin [over_limit_drivers] {
    set net [get_nets -of_objects $pin]
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [$db_inst isDoNotTouch] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" ||
         ([$db_inst isCore] && [next_drive [[$db_inst getMaster] getName]] ne "") } {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set spot [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
                   [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    with_kit_cells_free {
      insert_buffer -buffer_cell $buffer -load_pins $loads -location $spot \
        -buffer_name ${prefix}_$added -net_name ${prefix}_$added
    }
    incr added
  }
  return $added
}

# Routing layers and the reservations of route_settings.tcl
proc set_route_layers {} {
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# A route that overflows is saved for diagnosis and stops the stage, since
# detailed routing starts only from a route without overflow. The router's
# own log decides: its congestion warning (GRT-0115) and the total overflow
# of its final congestion table. Its congestion report file does not: after
# a full route that ended without overflow, the file held the three places
# of the session's earlier incremental route (run E14b).
proc logged_route { script } {
  utl::teeStringBegin
  set failed [catch { uplevel 1 $script } message options]
  set log [utl::teeStringEnd]
  if { $failed } {
    return -options $options $message
  }
  return $log
}

# Overflow of a route from its log: 1 on the congestion warning, else the
# total of the final congestion table. A full route whose table is missing
# or unreadable is an error, not a route without overflow.
proc route_overflow { log full } {
  if { [string match {*GRT-0115*} $log] } {
    return 1
  }
  set totals [regexp -all -inline -line \
    {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $log]
  if { [llength $totals] == 0 } {
    if { $full } {
      error "global route log has no final congestion table"
    }
    return 0
  }
  return [lindex $totals end]
}

proc route_without_overflow { name } {
  set report $::pd_dir/${name}_congestion.rpt
  file delete -force $report
  set log [logged_route {
    global_route -congestion_iterations $::route_congestion_iterations -allow_congestion -verbose \
      -congestion_report_file $report
  }]
  set overflow [route_overflow $log 1]
  puts "Global route $name: total overflow $overflow"
  if { $overflow } {
    save_stage ${name}_overflow
    error "global route left an overflow of $overflow, see $report"
  }
}

proc connect_supplies {} {
  with_kit_cells_free { global_connect }
}
