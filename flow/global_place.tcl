# ============================================================================
# global_place.tcl
# Global placement around the fixed macros and pins
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

load_stage 5_ports

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Timing-driven placement stays off. Timing is repaired after the scan
# chains are stitched, since stitching changes the loads of every flop.
global_placement -density $place_density -routability_driven -skip_io

# The port registers were held for the placer alone
set released 0
foreach inst [[top_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Port registers released after global placement: $released"

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 6_global
