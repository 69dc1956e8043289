# ============================================================================
# route_settings.tcl
# Global and detailed routing settings
# ============================================================================

# Share of each layer held back from global routing. With 0.65 on Metal2 and
# 0.5 on Metal3 the centre of the core overflowed by 26,119 (run R1); 0.40
# and 0.30 left 49 after ten rounds and one after thirty (run G2), and the
# present placement routed in 32 rounds and 16 minutes 51 seconds (G9);
# 0.30 and 0.20 routed it in 18 rounds and 5 minutes 54 seconds (E10, V4),
# but its detailed route took 2 h 57 min (D2) against 1 h 09 min for D1 on
# 0.40 and 0.30. The repaired design did route again on 0.40 and 0.30
# without overflow (E14b: total overflow 0 after 26 extra rounds; the
# stage's stop there came from a stale congestion report file, which the
# stage no longer reads), so the heavier reservations stand.
set route_adjustments           {Metal2 0.40 Metal3 0.30 Metal4 0.10 Metal5 0.10}
set route_congestion_iterations 50

# The clock trunk is routed alone first, on the clock layers, and holds
# its gcells' tracks while the other nets are routed (flow/trunk_route.tcl,
# flow/global_route_repair.tcl). Routed with the rest, the nets that leave
# the foot of the spine northward went round the congested centre of the
# core: the integrator's branch took 1,634 um of guides for 990 um of span,
# the correlator's balance net 1,634 um for 790 um (run G27). Alone, with
# every layer held back to trunk_route_adjustment (two of Metal4's fifteen
# tracks a gcell left, so that the trunk's wires spread over neighbouring
# gcells: four at most share one, in the row of the roots), they take 994
# um and 886 um of route (run G33). Each gcell then holds
# trunk_reserve_tracks tracks more than the trunk wires through it, of the
# tracks a gcell has on that layer (gcell_tracks, 7.2 um over the pitch).
# Holding the tracks of a trunk routed alone without that limit, in
# regions of one gcell each, the other nets' route ended with an overflow
# of 62 after 50 rounds (run G30).
set trunk_route_adjustment      0.85
set trunk_reserve_tracks        1
set gcell_size                  7.2
set gcell_tracks                {Metal4 15 Metal5 17}
set vertical_layers             {Metal2 Metal4}
set region_inset                2.0

# Each margin covers the 90th percentile of the global route's estimate
# less the final layout's extracted slack, over the final layout's worst
# 200 endpoints (run F2): +0.066 ns for setup at the slow corner (the SRAM
# read paths, +0.089 ns, the rest pessimistic) and +0.032 ns for hold at
# the fast corner. The hold margin above that was set for the 0.113 ns that
# extraction took from the shift paths after a repair to zero (run S1).
set grt_setup_margin            0.07
set grt_hold_margin             0.12

# Slew limit of the global route's electrical repair, as a share of the
# Liberty limit. On D4's extracted layout (1.12 times the nominal
# capacitance, as the sign-off reads the slow corner) the 400 longest nets
# carried 1.53 times the capacitance that placement estimated (median), and
# the worst cfg_clk path lost 2.3 ns between the global route (+1.680 ns)
# and the extracted layout (-0.595 ns), nearly all of it in one
# sg13g2_a221oi_1 on a long wire whose slew grew to 3.15 ns against the
# Liberty limit of 2.51 ns. Drivers over 0.7 times the limit at the global
# route are sized up or buffered before the detailed route.
set grt_slew_limit_share        0.7

set antenna_iterations          5
set antenna_ratio_margin        30

# Fill cells only, no decap, so that no cell is added after the route
set fill_cells                  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iterations        64

# The ECO on the routed layout repairs on extracted parasitics, so its hold
# margin covers only the rerouting of the changed nets
set eco_setup_margin            0.0
set eco_hold_margin             0.03

# Drives the loads of a weak driver that cannot be sized up
set eco_drive_buffer            sg13g2_buf_8
