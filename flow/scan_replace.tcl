# ============================================================================
# scan_replace.tcl
# Flip-flops swapped for their scan twins
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

read_libraries
read_db $pd_dir/3_pins.odb

# The swap is done on the database because the tool's own scan_replace fails
# on this kit once a power grid exists. Each flop is rebuilt under its own
# name with the same nets, its scan enable on the port scan_en and its scan
# input left open until the chains are stitched after placement.

set database   [ord::get_db]
set scan_en    [port_net scan_en]
set replaced   [dict create]

proc find_master { name } {
  set master [$::database findMaster $name]
  if { $master eq "NULL" } {
    error "no cell $name in the libraries"
  }
  return $master
}

set flops {}
foreach inst [[top_block] getInsts] {
  if { [dict exists $scan_flop_map [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name      [$inst getName]
  set from      [[$inst getMaster] getName]
  set to        [find_master [dict get $scan_flop_map $from]]
  set nets      [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [top_block] $to $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en
  dict incr replaced "$from -> [$to getName]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set remaining 0
foreach inst [[top_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_df* $master] || [regexp {^sg13g2_dl[hl]} $master] } {
    puts "WARNING: [$inst getName] ($master) stays without scan"
    incr remaining
  }
}
dict for {swap count} $replaced {
  puts [format "%-40s %6d" $swap $count]
}
puts "Flip-flops replaced: [llength $flops], sequential cells left without scan: $remaining"

save_stage 4_scan
