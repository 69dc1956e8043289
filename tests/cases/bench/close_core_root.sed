# ============================================================================
# close_core_root.sed
# Top level with the core root gate held closed
# ============================================================================

# Deliberate fault for the functional runs: both enables of the core root
# gate are tied low, so no register behind it leaves its reset value and the
# video input never becomes ready.
s/^    \.enable_next (core_wake),$/    .enable_next (1'b0),/
s/^    \.enable_now  (core_wake),$/    .enable_now  (1'b0),/
