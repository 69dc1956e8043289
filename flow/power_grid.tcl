# ============================================================================
# power_grid.tcl
# Supply grid from Metal1 rails to TopMetal1 straps
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

read_libraries
read_db $pd_dir/4_scan.odb

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails feed up to TopMetal1 through stacked vias. Metal5 runs parallel to
# the rails and is tied to TopMetal1 only, since a rail-to-Metal5 connection
# would stack vias along the whole length of each strap. The Metal5 straps
# form a grid of their own: in the rails' grid the tool takes them for the
# rails' next layer and fails on channels that it cannot repair (PDN-0179).
# Each strap lies over a rail of its own net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset [expr { $tm1_pitch / 4.0 }] -spacing [expr { $tm1_pitch / 2.0 - $tm1_width }]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

set first_row   [lindex [[top_block] getRows] 0]
foreach row [[top_block] getRows] {
  if { [[$row getBBox] yMin] < [[$first_row getBBox] yMin] } {
    set first_row $row
  }
}
set row_height  [microns [[$first_row getSite] getHeight]]
set rail_rows   [expr { round($m5_core_pitch / $row_height) }]
set gap_rows    [expr { $rail_rows / 2 }]
if { $rail_rows % 2 || $gap_rows % 2 == 0 } {
  error "Metal5 strap pitch must be an odd number of row pairs"
}
# A row in R0 has VSS on its bottom edge, so the first VDD rail is one row
# up. The offset counts to the centre of the first strap.
set vdd_rail    [expr { [$first_row getOrient] eq "R0" ? 1 : 0 }]
set m5_offset   [expr { $vdd_rail * $row_height }]
set m5_spacing  [expr { $gap_rows * $row_height - $m5_core_width }]

define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $m5_core_width -pitch $m5_core_pitch \
  -offset $m5_offset -spacing $m5_spacing -starts_with POWER
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macro's supply pins run along its height on Metal4: VDD! only over its
# bottom 39 um, VDDARRAY! above it and VSS! over the full height. On the
# corner macros (R0, MX) they run north to south, and Metal5 straps every
# 20 um cross each of them. On the upright macros (R90, R270) they run east
# to west, parallel to Metal5, and the core's TopMetal1 straps cross them
# instead, joined by stacked vias.
define_pdn_grid -name sram -macro -cells $sram_master -orient {R0 MX R180 MY} -grid_over_boundary \
  -halo [list $halo_spine_side $halo_back_side $halo_spine_side $halo_back_side]

add_pdn_stripe -grid sram -layer Metal5 -width $m5_sram_width -pitch $m5_sram_pitch \
  -offset [expr { $m5_sram_pitch / 4.0 }] -spacing [expr { $m5_sram_pitch / 2.0 - $m5_sram_width }]

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_upright -macro -cells $sram_master -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary -halo [list $halo_back_side $halo_spine_side $halo_back_side $halo_spine_side]
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set top_layer_shapes 0
foreach net [[top_block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if { $layer in {TopMetal2 TopVia2} } {
        incr top_layer_shapes
      }
    }
  }
}
if { $top_layer_shapes } {
  error "$top_layer_shapes supply shapes reach TopMetal2"
}

save_stage 5_grid
