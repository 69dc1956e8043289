# ============================================================================
# pin_place.tcl
# Ports by interface on the west, east and south edges
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

read_libraries
read_db $pd_dir/2_macros.odb

# ----------------------------------------------------------------------------
# Spine and edge gaps from the placed macros
# ----------------------------------------------------------------------------

# The spine is the free stretch of the south edge between banks 4 and 5. The
# video ports take the west and east edges between the south corner macros
# and the upright ones (banks 2 and 3), beside the units that serve them.
set banks [sram_banks]
proc bbox_of { bank } {
  set box [[dict get $::banks $bank] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
lassign [bbox_of 4] - - spine_llx west_lly
lassign [bbox_of 5] spine_urx - - east_lly
lassign [bbox_of 2] - west_ury - -
lassign [bbox_of 3] - east_ury - -
set spine_centre [expr { ($spine_llx + $spine_urx) / 2.0 }]
puts [format "Spine %.2f to %.2f, west gap %.2f to %.2f, east gap %.2f to %.2f" \
  $spine_llx $spine_urx $west_lly $west_ury $east_lly $east_ury]

# Pins keep clear of the macro halos
set west_lly  [expr { $west_lly + $halo_back_side }]
set west_ury  [expr { $west_ury - $halo_back_side }]
set east_lly  [expr { $east_lly + $halo_back_side }]
set east_ury  [expr { $east_ury - $halo_back_side }]
set spine_llx [expr { $spine_llx + $halo_spine_side }]
set spine_urx [expr { $spine_urx - $halo_spine_side }]

proc ports { pattern } {
  set found [get_ports -quiet $pattern]
  if { [llength $found] == 0 } {
    error "no port matches $pattern"
  }
  return $found
}

proc span { from to } {
  return [format "%.2f-%.2f" $from $to]
}

# ----------------------------------------------------------------------------
# Clocks at the spine centre
# ----------------------------------------------------------------------------

set die       [[top_block] getDieArea]
set die_lly   [microns [$die yMin]]
set clock_gap 6.0
foreach {name offset} [list cfg_clk -1 core_clk 0 scan_clk 1] {
  place_pin -pin_name $name -layer $pin_layer_v \
    -location [list [expr { $spine_centre + $offset * $clock_gap }] $die_lly] \
    -pin_size {0.4 2.0} -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Video ports in the edge gaps
# ----------------------------------------------------------------------------

set_io_pin_constraint -region left:[span $west_lly $west_ury] \
  -pin_names [ports vi_*]
set_io_pin_constraint -region right:[span $east_lly $east_ury] \
  -pin_names [ports vo_*]

# ----------------------------------------------------------------------------
# Resets, test and AXI along the south end of the spine
# ----------------------------------------------------------------------------

# Each side of the clocks takes half of the spine. From the clocks outward
# the west half holds the resets, the scan inputs and the AXI write channels,
# the east half the test controls, the scan outputs and the read channels.
# Each group gets a share of its half in proportion to its pin count.
proc place_side { groups from to } {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set at $from
  foreach group $groups {
    set next [expr { $at + ($to - $from) * [llength $group] / double($total) }]
    set_io_pin_constraint -region bottom:[span [expr { min($at, $next) }] [expr { max($at, $next) }]] \
      -pin_names $group
    set at $next
  }
}

set clock_zone [expr { 2.0 * $clock_gap }]
place_side [list [ports *_rst_n] [ports scan_in*] [concat [ports axi_aw*] [ports axi_w*] [ports axi_b*]]] \
  [expr { $spine_centre - $clock_zone }] $spine_llx
place_side [list [concat [ports scan_mode] [ports scan_en]] [ports scan_out*] [concat [ports axi_ar*] [ports axi_r*]]] \
  [expr { $spine_centre + $clock_zone }] $spine_urx

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance $pin_min_distance

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set unplaced 0
foreach bterm [[top_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    puts "ERROR: port [$bterm getName] has no pin"
    incr unplaced
  }
}
if { $unplaced } {
  error "$unplaced ports unplaced"
}

save_stage 3_pins
