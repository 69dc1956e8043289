# ============================================================================
# final.tcl
# Final database, netlist, DEF, parasitics and reports
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

load_stage 12_eco_2
set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
connect_supplies
write_db      $pd_dir/final.odb
write_def     $pd_dir/final.def
write_verilog $pd_dir/final.v
write_verilog -include_pwr_gnd $pd_dir/final_pg.v
write_sdc     $pd_dir/final.sdc

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# Nominal parasitics for the views, and each corner's own for timing and
# the clock checks. adjust_rc scales the extracted values, not those of its
# last call.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pd_dir/final.spef
foreach {corner scale} $corner_cap_scale {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $pd_dir/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $pd_dir/final_$corner.spef
}

set report $pd_dir/final_timing.rpt
set channel [open $report w]
close $channel
report_corner_slacks $report
foreach delay {max min} {
  report_tns -$delay -digits 3 >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_design_area
