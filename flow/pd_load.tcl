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
    read_sdc $::sdc_file
    free_scan_enable
  } else {
    error "no SDC at $::sdc_file"
  }
  source $::platform/setRC.tcl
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

# Region of a clock gate, from its instance name
proc region_of_gate { name } {
  if { [regexp {^g_bank\\?\[(\d+)\\?\]\.} $name -> bank] } {
    return bank$bank
  }
  if { [regexp {^u_gate_([a-z]+)\.} $name -> unit] } {
    return $unit
  }
  error "clock gate $name names no region"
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

proc connect_supplies {} {
  with_kit_cells_free { global_connect }
}
