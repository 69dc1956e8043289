# ============================================================================
# detail_route.tcl
# Fill and detailed routing
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

load_stage 10_grt

# Detailed routing takes most of the flow's time and scales with threads,
# so it has a thread count of its own, as fixed as the others
set_thread_count [env_or_default IRC_ROUTE_THREADS [env_or_default IRC_THREADS 4]]
set ::clock_tree_built 1
read_flow_constraints

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes in before the route, so that the router sees every cell that
# the layout will hold
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

route_in_detail $pd_dir/11_route_drc.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The detailed route leaves nets over the antenna ratio that the global
# route's repair did not foresee (81 on D2). They are repaired here, in the
# route's own session: the ECO stage's detailed route on the reloaded
# database stopped on DRT-1010 (run X1). The fill makes way for the diodes
# and goes back in after the route of the changed nets.
save_stage 11_route_first
set violations [check_antennas -report_file $pd_dir/11_route_first_antenna.rpt]
puts "Antenna violations after the route: $violations"
if { $violations > 0 } {
  remove_fillers
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  connect_supplies
  route_in_detail $pd_dir/11_route_drc.rpt
  filler_placement $fill_cells
  connect_supplies
}
set violations [check_antennas -report_file $pd_dir/11_route_antenna.rpt]
puts "Antenna violations after repair: $violations"
check_placement -verbose
save_stage 11_route

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

set ::routed_in_session 1
source [file join [file dirname [info script]] eco.tcl]
