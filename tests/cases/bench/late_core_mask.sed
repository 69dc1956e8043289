# ============================================================================
# late_core_mask.sed
# Top level whose video input never sees its port close
# ============================================================================

# Deliberate fault for the reset mask check: the video input's port_open is
# tied high, so core_in_reset rises only with the core reset itself, after
# the reset edge, and the resets run must fail on core_reset_masked.
s/^    \.port_open             (core_port_open),$/    .port_open             (1'b1),/
