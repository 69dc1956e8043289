# ============================================================================
# endpoint_slacks.tcl
# Endpoint slacks of a stage, for correlation
# ============================================================================

# Reads a database (IRC_SLACK_DB) at one corner (IRC_SLACK_CORNER) with the
# SPEF IRC_SLACK_SPEF or the estimate IRC_SLACK_PARASITICS (placement or
# global_routing). Without IRC_SLACK_LIST it writes the worst
# IRC_SLACK_COUNT endpoints for setup (slow) or hold (fast) to
# IRC_SLACK_OUT; with it, the slack of each listed endpoint. Before the
# tree is built, IRC_SLACK_TREE=0 keeps the clocks ideal, as the stage saw.

source [file join [file dirname [info script]] corner_session.tcl]

set database [env_or_default IRC_SLACK_DB $pd_dir/final.odb]
set corner   [env_or_default IRC_SLACK_CORNER slow]
set spef     [env_or_default IRC_SLACK_SPEF ""]
set rc_from  [env_or_default IRC_SLACK_PARASITICS placement]
set listing  [env_or_default IRC_SLACK_LIST ""]
set count    [env_or_default IRC_SLACK_COUNT 200]
set output   [env_or_default IRC_SLACK_OUT ""]
if { $output eq "" } {
  error "IRC_SLACK_OUT names no file"
}
set tree     [env_or_default IRC_SLACK_TREE 1]
set delay [dict get {slow max fast min} $corner]

load_corner $database $corner $tree $spef $rc_from

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set channel [open $output w]
if { $listing eq "" } {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set written 0
  foreach path $paths {
    if { $written >= $count } {
      break
    }
    puts $channel "[get_full_name [get_property $path endpoint]],[get_property $path slack]"
    incr written
  }
} else {
  set source [open $listing]
  set missing 0
  foreach line [split [string trim [read $source]] "\n"] {
    set name [lindex [split $line ,] 0]
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      set pin [get_ports -quiet $name]
    }
    if { [llength $pin] == 0 } {
      puts $channel "$name,missing"
      incr missing
      continue
    }
    puts $channel "$name,[get_property $pin slack_$delay]"
  }
  close $source
  puts "Endpoints not found: $missing"
}
close $channel
puts "Wrote $output"
