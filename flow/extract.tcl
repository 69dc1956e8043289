# ============================================================================
# extract.tcl
# Parasitics of a saved routed database, one SPEF a corner
# ============================================================================

# Run by the ECO (eco.tcl) in a session of its own on a database that it has
# just saved (IRC_EXTRACT_STAGE), since OpenRCX re-encodes the wires that it
# reads and drops the router's patches: extracted in the route's session,
# run S3's final layout had 19,047 Min_Area shapes on Metal2 to Metal4 that
# the router had left clean. The sign-off reads the slow and fast corners
# with the nominal rules' capacitance times 1.12 and 0.88, so each corner's
# SPEF is scaled alike.

source [file join [file dirname [info script]] pd_load.tcl]

set name [env_or_default IRC_EXTRACT_STAGE ""]
if { $name eq "" } {
  error "IRC_EXTRACT_STAGE names no database"
}
read_db $pd_dir/$name.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# adjust_rc scales the extracted values, not those of its last call
foreach {corner scale} $corner_cap_scale {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $pd_dir/${name}_$corner.spef
  puts "Wrote $pd_dir/${name}_$corner.spef, capacitance times $scale"
}
