# ============================================================================
# global_place.tcl
# Global placement around the fixed macros and pins
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

load_stage 5_ports

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# The corner between bank 2's and bank 4's pin edges, beside the video
# input's port registers, holds the two SRAMs' pin traffic and the video
# input's paths to the core. With the root gates' wake logic the placer
# filled it with small cells (2,051 unnamed logic cells against 1,223 in
# x = 400 to 700 um and y = 280 to 520 um); the global route of the tree
# stage's database then read a horizontal overflow of 1,343 there before
# its congestion rounds (release 1.1: 209), and those rounds routed 77
# signal nets 0.3 to 6.7 mm longer than their span, the worst of them in
# the corner (release 1.1: 12 nets, at most 2.9 mm), which left the
# global route's repair at -7.36 ns (run G22). A partial blockage holds
# the placer's density there to half; the same placement then read an
# overflow of 15 there and 17 nets of at most 3.2 mm (run P23). The
# detailed placer would treat the blockage as a hard one, so it goes once
# the global placement is done. The placer's own routability mode did not
# act on this corner: it inflated no cell, with or without the global
# router as its congestion model.
set corner_box     {215 215 800 560}
set corner_density 50
set corner_blockage [odb::dbBlockage_create [top_block] {*}[lmap coordinate $corner_box { dbu $coordinate }]]
$corner_blockage setMaxDensity $corner_density

# Timing-driven placement stays off. Timing is repaired after the scan
# chains are stitched, since stitching changes the loads of every flop.
global_placement -density $place_density -routability_driven -skip_io
odb::dbBlockage_destroy $corner_blockage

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
