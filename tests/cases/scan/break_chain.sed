# ============================================================================
# break_chain.sed
# Netlist with one scan data pin tied low
# ============================================================================

# Deliberate fault for the scan shift check: the first scan data pin in the
# netlist is tied low, so one chain stops passing its data on.
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
