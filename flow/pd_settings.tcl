# ============================================================================
# pd_settings.tcl
# Physical design settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The sign-off's slow corner reads the nominal extraction rules' capacitance
# times 1.12 (maximum RC), its fast corner times 0.88 (minimum RC)
set corner_cap_scale   {slow 1.12 fast 0.88}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilisation        0.53
set die_aspect         1.4
set core_margin        10.0
set site_name          CoreSite

# Every routing layer on the cell grid, so tracks meet the pins
set track_pitch_x      0.48
set track_pitch_y      0.42
set track_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set sram_master        RM_IHPSG13_1P_512x64_c2_bm_bist

# Halos by macro side; a bank slice is taken to fill the strip along its
# macro's pins at this density
set halo_pin_side      12.0
set halo_back_side     8.0
set halo_spine_side    10.0
set channel_density    0.45

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_h        Metal3
set pin_layer_v        Metal4
set pin_min_distance   1.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.44

# Metal5 straps every 18 rows, an odd number of row pairs, so that both the
# VDD and the VSS strap lie over a rail of their own net
set m5_core_width      2.0
set m5_core_pitch      68.04

set m5_sram_width      2.0
set m5_sram_pitch      20.0

# TopMetal1 covers 2 x 6 / 42 = 29% of the core, above the deck's 25% minimum
set tm1_width          6.0
set tm1_pitch          42.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count   8
set scan_flop_map      {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Target density of global placement. The root gates' wake logic added
# 2.5% more nets, mostly in small cells of many pins, and at 0.62 the
# placed design's global route, before its congestion rounds, read 11,443
# of overflow (release 1.1: 9,004), 862 of it horizontal in the corner
# between bank 2's and bank 4's pin edges (release 1.1: 93); the rounds
# then detoured 77 signal nets by up to 6.7 mm there once the tree was in
# (run G22). A partial blockage over that corner moved the overflow into
# the centre instead, where the trunk's spines took detours of up to 2.3
# mm (runs P23 to G23). At 0.56 the placed design reads 9,542, 156 of it
# horizontal in that corner (run P24).
set place_density      0.56
set signal_layers      {Metal2 Metal5}

# Video port registers in blocks beside their pins, clear of the port
# buffers at the edge and of the macros' halos
set port_edge_gap      10.0
set port_block_depth   60.0
set port_macro_margin  10.0

# Repair before routing keeps room for what routing adds. Routed nets ran
# longer than placement estimated, and gain-buffered control nets spanned
# 1,700 x 1,100 um with a buf_4 (slew up to 4.9 ns against 2.51 ns in run
# G4), hence the slew and capacitance margins and the wire length limit.
# Antenna diodes join the nets as loads: in G4 a net of 8 loads took up to
# 10 diodes, over the Liberty fanout limit of 8. Holding every net to 6
# loads at placement raised the placed wire length by 16% and left the
# global route congested after 40 rounds (run P8), so only the nets that
# the diodes take over 8 are split after the global route, down to 6.
set repair_slew_margin 20
set repair_cap_margin  20
set repair_max_wire    1000
set split_fanout       6
set liberty_max_fanout 8
set antenna_cell       sg13g2_antennanp
set fanout_buffer      sg13g2_buf_4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_layers         {Metal4 Metal5}
set root_row_offset      7.56
# A leaf tree's root buffer drives up to eight buffers across its region;
# as a sg13g2_buf_8 it took 0.33 ns with 0.22 ns of slew below a bank gate
set cts_root_buffer      sg13g2_buf_16
set cts_split_buffer     sg13g2_buf_8
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  250
# Setup and hold are repaired with margins on placement parasitics, so
# that the global route starts nearer closure: with 0.5 and 0.15 ns the
# route read -0.338 ns before its repair, against -0.801 ns with 0.0 and
# 0.05 ns (runs E9 and G9). On the fitted estimates the 90th percentile of
# the tree stage's slack less the final layout's, over its worst 200
# endpoints (run F2), is +0.173 ns for setup, leaving out the SRAM read
# paths (+0.992 ns, which only the route's wires show), and +0.064 ns for
# hold, both inside these margins.
set cts_setup_margin     0.5
set cts_hold_margin      0.15
set cts_hold_buffer_percent 30
# A tap whose leaves arrive this much before the latest tap's gets another
# trunk stage (about 0.1 ns). With 0.25 ns the taps of banks 2, 4 and 5
# stayed 0.22 to 0.23 ns early on placement parasitics (run C11), and the
# final layout's skew reached 0.656 ns (S5); 0.12 ns gave 0.238 ns on the
# same placement (run C12, the tree stage alone)
set cts_balance_tolerance 0.12

# Trunk: buffers of one cell every 1100 um at most, taps north of the
# catchment line fed from the hub at the core's centre
set trunk_buffer         sg13g2_buf_16
set trunk_spacing        1100.0
set trunk_foot_offset    7.56
set stub_head_buffer     sg13g2_buf_4
set hub_catchment        200.0
set hub_reach            250.0
set enable_buffer        sg13g2_buf_2
# Drives each gate's leaf tree from beside the gate (sg13g2_slgcp_1 is weak)
set gate_drive_buffer    sg13g2_buf_16
set sram_branch_buffer   sg13g2_buf_4
set cts_chain_tolerance  0.08

# Spread of the tap means of both trees together, for scan_clk in shift mode
set cts_shift_spread     0.30
