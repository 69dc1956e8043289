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
detailed_route \
  -droute_end_iter      $route_end_iterations \
  -output_drc           $pd_dir/11_route_drc.rpt \
  -verbose 1

set violations [check_antennas -report_file $pd_dir/11_route_antenna.rpt]
puts "Antenna violations after the route: $violations"
check_placement -verbose
save_stage 11_route
