# ============================================================================
# trunk_route.tcl
# Global route of the clock trunk alone
# ============================================================================

# The trunk's nets (trunk_guides.tcl) are routed on an empty grid, so that
# each takes the straight course that the tree stage balanced it for. The
# segments go to 10_trunk.segs, which the global route of the other nets
# reads (flow/global_route_repair.tcl): it holds the trunk's tracks while
# the rest are routed, and gives the trunk these routes.

source [file join [file dirname [info script]] pd_load.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] trunk_guides.tcl]

load_stage 10_grt_split

foreach layer [concat {Metal2 Metal3} $clock_layers] {
  set_global_routing_layer_adjustment $layer $trunk_route_adjustment
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set nets [trunk_nets]
foreach net $nets {
  grt::add_net_to_route $net
}
puts "Trunk nets: [llength $nets]"

# The trunk alone must route without overflow
set log [logged_route {
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose
}]
set overflow [route_overflow $log 1]
if { $overflow } {
  error "the trunk alone left an overflow of $overflow"
}
if { ![regexp "Routed nets: [llength $nets]\\M" $log] } {
  error "the global router did not route the [llength $nets] trunk nets alone"
}

set file $pd_dir/10_trunk.segs
write_global_route_segments $file
set segments [read_segments $file]

# Each segment's ends lie at gcell centres, as the guides written from them
# assume
set size [gcell_size]
dict for {name list} $segments {
  foreach segment $list {
    foreach coordinate [lmap index {0 1 3 4} { lindex $segment $index }] {
      if { ($coordinate * 2) % $size != 0 || ($coordinate * 2 / $size) % 2 != 1 } {
        error "segment of $name off the gcell centres of $gcell_size um: $segment"
      }
    }
  }
}
if { [dict size $segments] != [llength $nets] } {
  error "[dict size $segments] routes written for [llength $nets] trunk nets"
}

# Pin gcells, so that the route stage keeps these routes only for nets
# whose pins still lie where they were routed
set channel [open $pd_dir/10_trunk.pins w]
foreach net $nets {
  puts $channel [list [$net getName] [trunk_pin_gcells $net]]
}
close $channel

# Route length against span, each net
set report [open $pd_dir/10_trunk.rpt w]
puts $report [format "%-40s %8s %8s" net span route]
foreach net $nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set span [microns [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
  set length 0
  foreach segment [dict get $segments [$net getName]] {
    lassign $segment x1 y1 layer1 x2 y2 layer2
    set length [expr { $length + abs($x2 - $x1) + abs($y2 - $y1) }]
  }
  puts $report [format "%-40s %8.1f %8.1f" [$net getName] $span [microns $length]]
}
close $report
puts [exec cat $pd_dir/10_trunk.rpt]
