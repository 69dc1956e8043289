# ============================================================================
# views.tcl
# Abstract and timing views of the final layout
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

# One corner a session, since with both loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses at the chip level
set corner    [env_or_default IRC_VIEW_CORNER slow]
set views_dir [env_or_default IRC_VIEWS build/views]
file mkdir $views_dir

define_corners $corner
foreach file [dict get $corner_libs $corner] {
  read_liberty -corner $corner $file
}
read_db $pd_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $pd_dir/final.spef

write_timing_model -library_name irc_$corner $views_dir/irc_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views_dir/irc.lef
}
