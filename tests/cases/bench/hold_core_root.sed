# ============================================================================
# hold_core_root.sed
# Top level with the core root gate held open
# ============================================================================

# Deliberate fault for the root gate checks: the core root gate opens in
# every cycle, so the core trunk runs while the block idles and the interval
# run must fail on idle_root_closed.
s/^    \.enable_now  (core_wake),$/    .enable_now  (1'b1),/
