# ============================================================================
# corner_session.tcl
# One corner's libraries, database and SDC
# ============================================================================

source [file join [file dirname [info script]] .. flow pd_load.tcl]

# One corner only, as the sign-off loads them, so that no arrival mixes two.
# Parasitics come from a SPEF where one is named, else from the estimate.
proc load_corner { database corner tree spef estimate } {
  define_corners $corner
  foreach file [dict get $::corner_libs $corner] {
    read_liberty -corner $corner $file
  }
  read_db $database
  set ::clock_tree_built $tree
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
  source $::flow_dir/layer_rc.tcl
  if { $spef ne "" } {
    read_spef $spef
  } else {
    estimate_parasitics -$estimate
  }
}

# A check's verdict on one item, counting the failures in ::failures
set failures 0
proc verdict { pass } {
  if { $pass } {
    return ok
  }
  incr ::failures
  return FAIL
}
