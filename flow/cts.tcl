# ============================================================================
# cts.tcl
# Clock trunk, regional gates, leaf trees and repair
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

load_stage 8_place

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Roots and taps
# ----------------------------------------------------------------------------

proc place_at { inst x y } {
  $inst setPlacementStatus PLACED
  $inst setLocation [dbu $x] [dbu $y]
}

# The tree builder moves a root multiplexer or gate to the middle of its
# sinks, which would leave the trunk as an unbuffered port net. Roots and
# gates are fixed once legal.
proc fix_in_place { names } {
  foreach name $names {
    [[top_block] findInst $name] setPlacementStatus FIRM
  }
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
               [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Inputs on a cell's output net
proc clock_loads { inst } {
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Root multiplexers at the south end of the spine, above their clock pins
set core_box [[top_block] getCoreArea]
set core_llx [microns [$core_box xMin]]
set core_lly [microns [$core_box yMin]]
set core_urx [microns [$core_box xMax]]
set core_ury [microns [$core_box yMax]]
set centre_x [expr { ($core_llx + $core_urx) / 2.0 }]
set centre_y [expr { ($core_lly + $core_ury) / 2.0 }]

set root_of [dict create core_clk u_core_clock_mux.u_mux cfg_clk u_cfg_clock_mux.u_mux]
dict for {domain mux} $root_of {
  set pin_box [[lindex [[[top_block] findBTerm $domain] getBPins] 0] getBBox]
  set pin_x   [microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  set inst    [[top_block] findInst $mux]
  set width   [microns [[$inst getMaster] getWidth]]
  place_at $inst [expr { $pin_x - $width / 2 }] [expr { $core_lly + $root_row_offset }]
}

# Placement repair treats the scan clock as a signal and buffered its net
# toward where global placement had left the multiplexers. With the
# multiplexers now beside the pins such repeaters only lengthen the path (a
# buf_8 at 732, 318 um added 0.5 ns to scan_clk in run C8), so every buffer
# from the port to the multiplexers is taken out (remove_buffers refuses
# them, RSZ-0097), its loads joined to its input net, with the do-not-touch
# mark of the multiplexers lifted. One port buffer then goes back in at the
# pin, which the sign-off's electrical check requires. Alone it put scan_clk
# 0.124 ns behind core_clk in every region (release 1.0, run M1).
set repeaters {}
set frontier {}
foreach iterm [[[[top_block] findBTerm scan_clk] getNet] getITerms] {
  if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
    lappend repeaters [[$iterm getInst] getName]
    lappend frontier [$iterm getInst]
  }
}
while { [llength $frontier] > 0 } {
  set next {}
  foreach inst $frontier {
    foreach iterm [[output_net $inst] getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]] } {
        lappend repeaters [$load getName]
        lappend next $load
      }
    }
  }
  set frontier $next
}
with_kit_cells_free {
  foreach name $repeaters {
    set inst   [[top_block] findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [output_net $inst]
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
puts "Buffers taken out of the scan clock: [llength $repeaters]"

# The functional clocks get the same port buffer, so that scan_clk's path
# to the multiplexers has no stage that theirs lacks. Of the kit's buffers
# here, sg13g2_buf_8 brought scan_clk soonest to the multiplexers on
# release 1.0's final layout (0.121 ns, against 0.135 ns for sg13g2_buf_16,
# slow corner, maximum RC).
set clock_port_buffer sg13g2_buf_8
foreach clock_port {core_clk cfg_clk scan_clk} {
  set port_net [[[top_block] findBTerm $clock_port] getNet]
  set port_box [[lindex [[[top_block] findBTerm $clock_port] getBPins] 0] getBBox]
  set port_loads {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend port_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  with_kit_cells_free {
    insert_buffer -buffer_cell $clock_port_buffer -load_pins $port_loads \
      -location [list [microns [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]] \
                      [expr { $core_lly + $root_row_offset - 3.78 }]] \
      -buffer_name ${clock_port}_port_buffer -net_name ${clock_port}_port
  }
  if { [llength [$port_net getITerms]] != 1 } {
    error "no port buffer was inserted on $clock_port"
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Root gates, found as the gates whose clock comes straight from a root
# multiplexer
set root_gates [dict create]
dict for {domain mux} $root_of {
  foreach iterm [clock_loads [[top_block] findInst $mux]] {
    if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" } {
      dict set root_gates $domain [$iterm getInst]
    }
  }
  if { ![dict exists $root_gates $domain] } {
    error "no root gate on the $domain multiplexer"
  }
}

# Gates at their taps, each enable register beside its gate
set gates [dict create]
set gate_domain [dict create]
foreach inst [[top_block] getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    if { [is_root_gate [$inst getName]] } {
      continue
    }
    set region [region_of_gate [$inst getName]]
    dict set gates $region $inst
    dict set gate_domain $region [get_property [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0] name]
  }
}

# Registers behind a root gate but no regional gate hang on trunk branches
# of their own: the video input's holding and credit registers with the
# output's credit return, and the AXI channel registers. The registers on
# the roots themselves (the video input's port registers and the reset
# synchronisers) hang on stubs, branches from the multiplexer that run
# while the trunk is stopped.
set ungated [dict create]
set stubs [dict create]
dict for {domain mux} $root_of {
  foreach iterm [clock_loads [dict get $root_gates $domain]] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [regexp {\.enable_q} $name] } {
      continue
    }
    if { $domain eq "cfg_clk" } {
      dict lappend ungated ${domain}:axi $iterm
    } else {
      dict lappend ungated ${domain}:ports $iterm
    }
  }
  foreach iterm [clock_loads [[top_block] findInst $mux]] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if { $inst eq [dict get $root_gates $domain] || [regexp {\.enable_q} $name] } {
      continue
    }
    if { [regexp {^u_vin\.port_} $name] } {
      dict lappend stubs ${domain}:stub_ports $iterm
    } elseif { $domain eq "cfg_clk" } {
      dict lappend stubs ${domain}:stub_cfg $iterm
    } else {
      dict lappend stubs ${domain}:stub_core $iterm
    }
  }
}
# Each tap is the centre of the registers that it clocks, a gate's leaves or
# the registers of an ungated branch. Fencing the units to the floorplan
# left placement 2.7 to 15 ns short of setup (runs P5 to P7), so the taps
# follow the placement.
proc centre_of_pins { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [center_of [$iterm getInst]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

set taps [dict create]
dict for {region gate} $gates {
  set leaves {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend leaves $iterm
    }
  }
  dict set taps $region [centre_of_pins $leaves]
}
dict for {key iterms} [dict merge $ungated $stubs] {
  dict set taps [lindex [split $key :] 1] [centre_of_pins $iterms]
}

dict for {region gate} $gates {
  lassign [dict get $taps $region] tap_x tap_y
  place_at $gate $tap_x $tap_y
  set enable [[[$gate findITerm GATE] getNet] getFirstOutput]
  set register [$enable getInst]
  place_at $register [expr { $tap_x - [microns [[$register getMaster] getWidth]] - 1.0 }] $tap_y
}

detailed_placement

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Each domain's trunk runs from its root multiplexer through a buffer at the
# foot of the spine. The south taps branch there, and a spine buffered to
# the hub feeds the north and centre taps. Every path from the root to a tap
# gets the same number of buffers, spread evenly along its route, so the
# taps are balanced by stages of one cell and not by delay cells.
proc new_net { name } {
  set net [odb::dbNet_create [top_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer { name master x y input_net } {
  set inst [odb::dbInst_create [top_block] [[ord::get_db] findMaster $master] $name]
  place_at $inst $x $y
  [$inst findITerm A] connect $input_net
  set output [new_net ${name}_out]
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# Buffers in series along an L-shaped route (vertical first, then
# horizontal), the first one at the route's start, so that each drives one
# span of wire. With the last one at the end, the hub buffer of release 1.0
# drove all eight north branches (0.73 pF) and the foot the spine and the
# south branches (0.35 pF). Returns the last net.
proc buffer_route { prefix net from to count } {
  lassign $from x0 y0
  lassign $to x1 y1
  set vertical   [expr { abs($y1 - $y0) }]
  set horizontal [expr { abs($x1 - $x0) }]
  set length     [expr { max(1.0, $vertical + $horizontal) }]
  for { set step 1 } { $step <= $count } { incr step } {
    set along [expr { $length * ($step - 1) / double($count) }]
    if { $along <= $vertical } {
      set x $x0
      set y [expr { $y0 + ($y1 > $y0 ? 1 : -1) * $along }]
    } else {
      set x [expr { $x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical) }]
      set y $y1
    }
    set net [new_buffer ${prefix}_$step $::trunk_buffer $x $y $net]
  }
  return $net
}

proc stages_for { from to } {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr { max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::trunk_spacing))) }]
}

# A root gate's enable register is found by name, since an OR of its
# output and the enable's own cycle drives the gate
proc root_enable_register { gate } {
  set prefix [regsub {u_icg$} [$gate getName] ""]
  foreach inst [[top_block] getInsts] {
    if { [string first ${prefix}enable_q [$inst getName]] == 0 } {
      return $inst
    }
  }
  error "no enable register for [$gate getName]"
}

set trunk_cells {}
set hub [list $centre_x $centre_y]
set tap_nets [dict create]
set stub_nets [dict create]

# The roots and gates are do-not-touch kit cells, whose pins are moved here
with_kit_cells_free {
  dict for {domain mux} $root_of {
    set root_inst [[top_block] findInst $mux]
    set root_net  [output_net $root_inst]
    lassign [center_of $root_inst] root_x root_y
    set foot [list $root_x [expr { $root_y + $trunk_foot_offset }]]

    # The root gate stands one row above its multiplexer and drives the foot
    # one row above it. The gate is as slow as a regional one (0.30 ns into
    # a foot 30 um away, with 0.175 ns of slew from a multiplexer that also
    # drove the stubs), so the multiplexer drives only the gate and one
    # small buffer, the stubs' head, and the foot abuts the gate.
    set root_gate [dict get $root_gates $domain]
    set row_height [microns [[$root_gate getMaster] getHeight]]
    set gate_y [expr { $root_y - $row_height / 2 + $row_height }]
    place_at $root_gate [expr { $root_x - [microns [[$root_gate getMaster] getWidth]] / 2 }] $gate_y
    set stub_head [new_buffer ${domain}_stub_head $stub_head_buffer [expr { $root_x + 8.0 }] $gate_y $root_net]
    set register [root_enable_register $root_gate]
    place_at $register [expr { $root_x + 12.0 }] $gate_y
    [$register findITerm CLK] disconnect
    [$register findITerm CLK] connect $stub_head
    set gated_net [output_net $root_gate]

    # Loads of the gated net that move onto the trunk
    set root_loads [clock_loads $root_gate]
    foreach iterm $root_loads {
      $iterm disconnect
    }
    set foot_net [new_buffer ${domain}_trunk_foot $trunk_buffer {*}$foot $gated_net]

    # Taps of the domain, north ones from the hub
    set domain_taps {}
    dict for {region gate} $gates {
      if { [dict get $gate_domain $region] eq $domain && [tap_of_region $region] eq $region } {
        lappend domain_taps $region
      }
    }
    foreach key [dict keys $ungated ${domain}:*] {
      set region [lindex [split $key :] 1]
      if { $region ni $domain_taps } {
        lappend domain_taps $region
      }
    }
    set spine_stages [stages_for $foot $hub]
    set depth [dict create]
    foreach region $domain_taps {
      set tap [dict get $taps $region]
      if { [lindex $tap 1] > $centre_y - $hub_catchment } {
        dict set depth $region [expr { $spine_stages + [stages_for $hub $tap] }]
      } else {
        dict set depth $region [stages_for $foot $tap]
      }
    }
    set deepest [tcl::mathfunc::max {*}[dict values $depth]]

    set hub_net ""
    foreach region $domain_taps {
      set tap [dict get $taps $region]
      if { [lindex $tap 1] > $centre_y - $hub_catchment } {
        if { $hub_net eq "" } {
          set hub_net [buffer_route ${domain}_trunk_spine $foot_net $foot $hub $spine_stages]
        }
        # A tap beside the hub gets a spine of its own from the foot and no
        # branch buffer, which would only add a stage to the latest region
        # (the integrator's tree is the deepest)
        set count [expr { $deepest - $spine_stages }]
        lassign $tap tap_x tap_y
        if { abs($tap_x - $centre_x) + abs($tap_y - $centre_y) < $hub_reach } {
          set net [buffer_route ${domain}_trunk_$region $foot_net $foot $tap $spine_stages]
        } else {
          set net [buffer_route ${domain}_trunk_$region $hub_net $hub $tap $count]
        }
      } else {
        set net [buffer_route ${domain}_trunk_$region $foot_net $foot $tap $deepest]
      }
      dict set tap_nets ${domain}:$region $net
      puts [format "Tap %-8s %-6s at %7.1f %7.1f  %d stages" $domain $region {*}$tap $deepest]
    }

    # Stubs from the multiplexer to the registers on the root, with the
    # stages that their distance needs. A chain at each stub's leaf tree
    # brings it to the domain's mean once the trunk is balanced.
    foreach key [dict keys $stubs ${domain}:*] {
      set region [lindex [split $key :] 1]
      set tap [dict get $taps $region]
      foreach iterm [dict get $stubs $key] {
        $iterm disconnect
      }
      set root_pos [list [expr { $root_x + 8.0 }] [expr { $root_y + $row_height }]]
      set net [buffer_route ${domain}_$region $stub_head $root_pos $tap [stages_for $root_pos $tap]]
      dict set stub_nets $key $net
      puts [format "Stub %-8s %-11s at %7.1f %7.1f  %d stages" $domain $region {*}$tap [stages_for $root_pos $tap]]
    }
  }

  # Each tap net drives its gate, its enable register and a buffer for the
  # ungated registers there; a bank slice's tap also drives the slice's copy
  # gate, which stands among its registers. The enable registers get a
  # branch of their own once the leaf trees are built.
  set leaf_nets {}
  dict for {region gate} $gates {
    set net [dict get $tap_nets [dict get $gate_domain $region]:[tap_of_region $region]]
    [$gate findITerm CLK] connect $net
    set register [[[[$gate findITerm GATE] getNet] getFirstOutput] getInst]
    [$register findITerm CLK] connect $net

    # The gate cell (sg13g2_slgcp_1, the kit's only size) is weak: driving
    # its leaf tree's root buffers over 100 to 200 um it took 0.63 ns with a
    # 0.70 ns slew on placement parasitics and 0.81 ns with a 0.96 ns slew
    # extracted (bank 2, runs C9 and D2). A buffer abutting the gate drives
    # the leaf tree instead.
    set gclk_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gclk_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    lassign [center_of $gate] gate_x gate_y
    set drive_net [new_buffer [regsub -all {[^A-Za-z0-9]+} $region _]_gate_drive $gate_drive_buffer \
                     [expr { $gate_x + 8.0 }] $gate_y $gclk_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $drive_net
    }
    lappend leaf_nets $drive_net
  }
  set branch_nets [dict merge $tap_nets $stub_nets]
  dict for {key iterms} [dict merge $ungated $stubs] {
    lassign [split $key :] domain region
    lassign [dict get $taps $region] tap_x tap_y
    set net [new_buffer ${domain}_ungated_$region $trunk_buffer [expr { $tap_x + 12.0 }] $tap_y \
               [dict get $branch_nets $key]]
    foreach iterm $iterms {
      $iterm connect $net
    }
    lappend leaf_nets $net
  }
}
connect_supplies
detailed_placement
fix_in_place [concat [dict values $root_of] [lmap {domain gate} $root_gates { $gate getName }] \
                     [lmap {region gate} $gates { $gate getName }] [lmap inst $trunk_cells { $inst getName }]]

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The fanout limit of 8 in the cell Liberty binds the clock nets too, so
# leaves are clustered by 8. The tree builder makes only the trees below the
# gates and ungated branches, whose nets are named.
with_kit_cells_free {
  clock_tree_synthesis \
    -clk_nets                     [join [lmap net $leaf_nets { $net getName }] " "] \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size        $cts_cluster_size \
    -distance_between_buffers     $cts_buffer_distance \
    -apply_ndr                    none
}
report_cts

# The tree builder puts each leaf tree's root buffer at the middle of the
# tree, 100 to 300 um from the gate. With the gate and its enable register
# moved beside the root buffer of its registers, the gate drives that
# buffer over a few microns and the drive buffer leaves the path: one stage
# less behind every gate (0.15 to 0.18 ns at the slow corner on S5's final
# layout), while the tap net, driven by a trunk buffer, takes the distance.
# The drive buffer stays, beside the gate, only for what else the tree
# builder hung on it (an SRAM's own branch).
set collapsed 0
set passed_over 0
with_kit_cells_free {
  dict for {region gate} $gates {
    set drive     [[top_block] findInst [regsub -all {[^A-Za-z0-9]+} $region _]_gate_drive]
    set drive_net [output_net $drive]

    # Below a bank's gate the tree builder splits the SRAM from the
    # registers with a buffer that drives only the registers' root, one
    # stage more (0.17 ns at the slow corner in release 1.0). Such
    # single-load buffers are passed over.
    set root ""
    set passed {}
    foreach iterm [clock_loads $drive] {
      set inst [$iterm getInst]
      if { ![string match sg13g2_buf* [[$inst getMaster] getName]] } {
        continue
      }
      set chain {}
      while { [llength [clock_loads $inst]] == 1 } {
        set next [[lindex [clock_loads $inst] 0] getInst]
        if { ![string match sg13g2_buf* [[$next getMaster] getName]] } {
          break
        }
        lappend chain $inst
        set inst $next
      }
      if { $root eq "" || [llength [clock_loads $inst]] > [llength [clock_loads $root]] } {
        set root $inst
        set passed $chain
      }
    }
    if { $root eq "" } {
      puts "Gate $region keeps its drive buffer: no root buffer below it"
      continue
    }
    set gclk_net [[$gate findITerm GCLK] getNet]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $gclk_net
    foreach inst [lreverse $passed] {
      if { [llength [clock_loads $inst]] == 0 } {
        set passed_net [output_net $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $passed_net
        incr passed_over
      }
    }
    lassign [center_of $root] root_x root_y
    set gate_width [microns [[$gate getMaster] getWidth]]
    set gate_x     [expr { $root_x - $gate_width - 2.0 }]
    place_at $gate $gate_x $root_y
    set register [[[[$gate findITerm GATE] getNet] getFirstOutput] getInst]
    place_at $register [expr { $gate_x - [microns [[$register getMaster] getWidth]] - 1.0 }] $root_y
    # What stays on the drive buffer is an SRAM's own branch, which its
    # chain brings to the slice's mean later on. As a sg13g2_buf_16 it
    # doubled the gate's load (0.35 ns and 0.25 ns of slew at the bank
    # gates), and a sg13g2_buf_2 left 0.37 ns of slew at the branch.
    if { [llength [clock_loads $drive]] == 0 } {
      odb::dbInst_destroy $drive
      odb::dbNet_destroy $drive_net
    } else {
      $drive swapMaster [[ord::get_db] findMaster $sram_branch_buffer]
      place_at $drive $gate_x [expr { $root_y + 3.78 }]
    }
    incr collapsed
  }
}
puts "Gates beside their leaf tree's root buffer: $collapsed, single-load buffers passed over: $passed_over"

# The tree builder can hang a register on a branch net beside the leaf
# buffers that the net drives, where it sees the branch's slow edge (in
# release 1.1 an integrator register on a sg13g2_buf_8 that drove six leaf
# buffers, 0.27 pF). Such registers get a leaf buffer of their own, eight
# at most to one, so that they sit one level down like their neighbours.
# Moved onto the nearest leaf net instead, they overfilled it, and the
# split below added a level to the integrator's whole tree (+0.19 ns). The
# tree builder's dummy loads are buffers without an output, not branches.
set moved 0
set leaf_buffers 0
set branch_nets {}
foreach inst [[top_block] getInsts] {
  if { ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set buffers 0
  set sinks   {}
  foreach iterm [clock_loads $inst] {
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match sg13g2_buf* $master] } {
      if { [output_net [$iterm getInst]] ne "NULL" } {
        incr buffers
      }
    } elseif { [regexp {^sg13g2_s?df} $master] } {
      lappend sinks $iterm
    }
  }
  if { $buffers > 0 && [llength $sinks] > 0 } {
    lappend branch_nets [list [$inst getName] $sinks]
  }
}
foreach entry $branch_nets {
  lassign $entry driver sinks
  set base [regsub -all {[^A-Za-z0-9]+} $driver _]
  for { set first 0 } { $first < [llength $sinks] } { incr first $cts_cluster_size } {
    set group [lrange $sinks $first [expr { $first + $cts_cluster_size - 1 }]]
    lassign [centre_of_pins $group] x y
    set pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $cts_split_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${base}_leaf_$first -net_name ${base}_leaf_$first
    incr moved [llength $group]
    incr leaf_buffers
  }
}
puts "Registers moved off branch nets: $moved, behind $leaf_buffers new leaf buffers"
detailed_placement
fix_in_place [lmap {region gate} $gates { $gate getName }]

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The port budgets are taken from the mean arrival of the built tree, so the
# SDC is read again now that the tree exists.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The tree builder leaves the root buffer of a leaf tree driving up to 16
# loads (run G4), over the Liberty fanout limit of 8 that sign-off also
# holds clocks to. Such loads are split into groups of 8, each behind a
# buffer of its own, before the taps are balanced.
foreach inst [[top_block] getInsts] {
  if { ![regexp {^(clkbuf|delaybuf)} [$inst getName]] } {
    continue
  }
  set net [$inst findITerm X]
  if { [$net getNet] eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [[$net getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= $cts_cluster_size } {
    continue
  }
  set base [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  for { set first 0 } { $first < [llength $loads] } { incr first $cts_cluster_size } {
    set group [lrange $loads $first [expr { $first + $cts_cluster_size - 1 }]]
    lassign [center_of [[lindex $group 0] getInst]] x y
    set pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $cts_split_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${base}_split_$first -net_name ${base}_split_$first
  }
  puts "Split [llength $loads] loads of [$inst getName]"
}
estimate_parasitics -placement


proc arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [arrival $pin] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Register and SRAM clock pins below a net, through the tree's buffers
proc clock_sinks { net } {
  set pins {}
  if { $net eq "NULL" } {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf* [[$inst getMaster] getName]] } {
      lappend pins {*}[clock_sinks [[$inst findITerm X] getNet]]
    } elseif { [[$iterm getMTerm] getName] in {CLK A_CLK} } {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# A tap whose leaves arrive early gets more buffers at the tap, one stage at
# a time, until its mean is within a stage of the domain's latest.
proc tap_means { domain } {
  set means [dict create]
  dict for {key net} $::tap_nets {
    if { [lindex [split $key :] 0] ne $domain } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [$inst findITerm GCLK] ne "NULL" } {
        lappend pins {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
      } elseif { [string match sg13g2_buf* [[$inst getMaster] getName]] } {
        lappend pins {*}[clock_sinks [[$inst findITerm X] getNet]]
      }
    }
    if { [llength $pins] > 0 } {
      dict set means $key [mean_arrival $pins]
    }
  }
  return $means
}

foreach domain [dict keys $root_of] {
  for { set round 0 } { $round < 8 } { incr round } {
    set means [tap_means $domain]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {key mean} $means {
      if { $latest - $mean < $cts_balance_tolerance } {
        continue
      }
      set net   [dict get $tap_nets $key]
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      lassign [center_of [[$net getFirstOutput] getInst]] x y
      with_kit_cells_free {
        set output [new_buffer [regsub -all : $key _]_balance_$round $trunk_buffer $x $y $net]
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $output
        }
      }
      dict set tap_nets $key $output
      incr added
    }
    estimate_parasitics -placement
    dict for {key mean} [tap_means $domain] {
      puts [format "Balance round %d %-16s mean %6.3f ns" $round $key $mean]
    }
    if { $added == 0 } {
      break
    }
  }
}

# In shift mode scan_clk drives both trees as one clock, so the cfg_clk
# tree, which reaches fewer and nearer registers, gets buffers at its foot
# until the two trees together keep within the skew limit. This is the
# least padding that the shift mode needs, not a balance to the other
# domain's mean.
proc latest_mean { domain } {
  return [tcl::mathfunc::max {*}[dict values [tap_means $domain]]]
}
proc earliest_mean { domain } {
  return [tcl::mathfunc::min {*}[dict values [tap_means $domain]]]
}
set cfg_foot [[top_block] findNet cfg_clk_trunk_foot_out]
for { set step 0 } { $step < 12 } { incr step } {
  set gap [expr { [latest_mean core_clk] - [earliest_mean cfg_clk] }]
  puts [format "Shift-mode spread of the tap means %6.3f ns" $gap]
  if { $gap <= $cts_shift_spread } {
    break
  }
  set loads {}
  foreach iterm [$cfg_foot getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  lassign [center_of [[$cfg_foot getFirstOutput] getInst]] x y
  set cfg_foot [new_buffer cfg_clk_trunk_shift_$step $trunk_buffer $x [expr { $y + 10.0 }] $cfg_foot]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $cfg_foot
  }
  detailed_placement
  estimate_parasitics -placement
}

# A chain of small buffers in front of a clock pin brings it to a target
# arrival, one buffer a round. Legalisation spreads a chain's buffers and
# lengthens it, so each round of buffers is legalised before the chains are
# measured again.
proc grow_chains { pins targets spots } {
  for { set step 0 } { $step < 32 } { incr step } {
    set added 0
    dict for {name pin} $pins {
      if { [dict get $targets $name] - [arrival $pin] < $::cts_chain_tolerance } {
        continue
      }
      with_kit_cells_free {
        insert_buffer -buffer_cell $::enable_buffer -load_pins $pin -location [dict get $spots $name] \
          -buffer_name ${name}_clock_$step -net_name ${name}_clock_$step
      }
      incr added
    }
    if { $added == 0 } {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  dict for {name pin} $pins {
    puts [format "Chain %-17s %6.3f ns against %6.3f ns" $name [arrival $pin] [dict get $targets $name]]
  }
}

# A copy gate's few registers hang on a leaf tree of one or two levels,
# 0.6 ns ahead of its slice's registers on the same tap (run C14), so the
# copy gate's clock pin gets a chain that brings its leaves to the mean of
# the slice's leaves
set chain_pins [dict create]
set chain_targets [dict create]
set chain_spots [dict create]
dict for {region gate} $gates {
  set tap_region [tap_of_region $region]
  if { $tap_region eq $region } {
    continue
  }
  set own   [mean_arrival [clock_sinks [[$gate findITerm GCLK] getNet]]]
  set slice [mean_arrival [clock_sinks [[[dict get $gates $tap_region] findITerm GCLK] getNet]]]
  set pin   [get_pins [$gate getName]/CLK]
  dict set chain_pins    ${region}_gate $pin
  dict set chain_targets ${region}_gate [expr { [arrival $pin] + $slice - $own }]
  dict set chain_spots   ${region}_gate [center_of $gate]
}
grow_chains $chain_pins $chain_targets $chain_spots

# Each enable register leaves its tap net for a chain that brings it to its
# region's mean leaf arrival, so that it stays within the domain's skew and
# launches the enable after the leaves' edge. The tree builder clocks each
# SRAM from its own short branch, 0.5 ns before the registers of its slice,
# so the SRAM clock pin gets such a chain too.
set chain_pins [dict create]
set chain_targets [dict create]
set chain_spots [dict create]
dict for {region gate} $gates {
  set target [mean_arrival [clock_sinks [[$gate findITerm GCLK] getNet]]]
  set register [[[[$gate findITerm GATE] getNet] getFirstOutput] getInst]
  dict set chain_pins    ${region}_enable [get_pins [$register getName]/CLK]
  dict set chain_targets ${region}_enable $target
  dict set chain_spots   ${region}_enable [center_of $register]
}
dict for {bank sram} [sram_banks] {
  dict set chain_pins    bank${bank}_sram [get_pins [$sram getName]/A_CLK]
  dict set chain_targets bank${bank}_sram [dict get $chain_targets bank${bank}_enable]
  dict set chain_spots   bank${bank}_sram [center_of [[[[$sram findITerm A_CLK] getNet] getFirstOutput] getInst]]
}
grow_chains $chain_pins $chain_targets $chain_spots

# The registers on a root are clocked before the trunk's leaves by the root
# gate, the foot and the balance buffers. Each stub's leaf tree and each
# root gate's enable register get a chain that brings them to the mean of
# their domain's gated leaves, so that they stay within its skew.
proc domain_mean { domain } {
  set means [dict values [tap_means $domain]]
  return [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$means]] / [llength $means] }]
}

set chain_pins [dict create]
set chain_targets [dict create]
set chain_spots [dict create]
dict for {key net} $stub_nets {
  lassign [split $key :] domain region
  set buffer [[top_block] findInst ${domain}_ungated_$region]
  set pin    [get_pins [$buffer getName]/A]
  set own    [mean_arrival [clock_sinks [[$buffer findITerm X] getNet]]]
  dict set chain_pins    ${domain}_$region $pin
  dict set chain_targets ${domain}_$region [expr { [arrival $pin] + [domain_mean $domain] - $own }]
  dict set chain_spots   ${domain}_$region [center_of $buffer]
}
dict for {domain gate} $root_gates {
  set register [root_enable_register $gate]
  dict set chain_pins    ${domain}_root_enable [get_pins [$register getName]/CLK]
  dict set chain_targets ${domain}_root_enable [domain_mean $domain]
  dict set chain_spots   ${domain}_root_enable [center_of $register]
}
grow_chains $chain_pins $chain_targets $chain_spots

puts "Timing after the tree, before repair"
report_corner_slacks

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup first, then hold at both corners with a small margin. The SRAM
# inputs carry most of the hold repair, since their hold time at the slow
# corner exceeds the clock-to-output of a register.
save_stage 9_cts_tree

# The root gates' enable paths carry the wake terms from every unit across
# the die to the root, where the gate's latch is clocked about 2 ns before
# the registers that launch them. Placement times them with ideal clocks,
# and leaves weak gates driving long nets on them: in run C29 an o21ai_1
# drove 0.068 pF at 1.04 ns of slew, and repair_timing stopped at -1.002 ns
# on the core root gate's enable after the tree (and at -0.793 ns after the
# global route, G25). Each net of the enable cone whose driver shows more
# than wake_slew_limit at the placement estimate gets a wake_buffer beside
# its driver before repair; on C29's tree that took the worst slack from
# -6.886 to -0.720 ns before repair and to +0.323 ns after it.
set wake_slew_limit 0.35
set wake_buffer     sg13g2_buf_8

set wake_pins {}
dict for {domain gate} $root_gates {
  lappend wake_pins [get_pins [$gate getName]/GATE] \
    [get_pins [[root_enable_register $gate] getName]/D]
}

estimate_parasitics -placement
set wake_nets {}
foreach cell [get_fanin -to $wake_pins -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { $inst eq "NULL" || $inst eq "" } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [$inst isFixed] || [regexp {^sg13g2_(s?df|s?lgcp|dl)} $master] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { [get_property $pin slew_max] > $wake_slew_limit } {
      set box [$inst getBBox]
      lappend wake_nets [list [[$iterm getNet] getName] [microns [$box xMin]] [microns [$box yMin]]]
    }
  }
}
set index 0
foreach item $wake_nets {
  lassign $item name x y
  insert_buffer -buffer_cell $wake_buffer -net [get_nets $name] -location [list $x $y] \
    -buffer_name wake_buffer_$index -net_name wake_net_$index
  incr index
}
puts "Wake buffers on nets over $wake_slew_limit ns of slew: $index"
detailed_placement
estimate_parasitics -placement

# repair_design stops on a scan enable net that reaches a gate's SCE pin
# while the gate is marked do-not-touch (RSZ-3006)
with_kit_cells_free {
  repair_design_with_margins
}
repair_timing -setup -verbose -setup_margin $cts_setup_margin

# Chains of rebuffer cells come out, except on the root gates' enable
# paths, where removing them took the tree stage from -0.316 to -2.125 ns
# on the core root gate's enable (run C27)
set wake_cells [dict create]
foreach cell [get_fanin -to $wake_pins -flat -only_cells] {
  dict set wake_cells [get_full_name $cell] 1
}
set chained {}
set kept 0
foreach name [rebuffer_chains 3] {
  if { [dict exists $wake_cells $name] } {
    incr kept
  } else {
    lappend chained $name
  }
}
puts "Rebuffer cells in chains of three or more: [expr { [llength $chained] + $kept }], $kept of them kept on the root gates' enable paths"
if { [llength $chained] > 0 } {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -verbose -setup_margin $cts_setup_margin -skip_buffering
}
repair_timing -hold -verbose -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
repair_timing -setup -verbose -setup_margin $cts_setup_margin -skip_buffering
detailed_placement

# Legalisation moves cells up to 60 um beside the hold buffers, so sizing
# runs once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -verbose -setup_margin $cts_setup_margin -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report $pd_dir/9_cts_timing.rpt
set channel [open $report w]
close $channel
report_corner_slacks $report
foreach delay {max min} {
  report_worst_slack -$delay -digits 3
  report_tns -$delay -digits 3
  report_worst_slack -$delay -digits 3 >> $report
  report_tns -$delay -digits 3 >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $report
report_clock_latency -scenes slow -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_cts -out_file $pd_dir/9_cts_tree.rpt
report_design_area

save_stage 9_cts
