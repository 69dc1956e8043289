# ============================================================================
# detail_route.tcl
# Fill and detailed routing
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

load_stage 10_grt
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable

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
