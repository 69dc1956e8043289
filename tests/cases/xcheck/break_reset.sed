# ============================================================================
# break_reset.sed
# Design with the core reset pin tied off
# ============================================================================

# Deliberate fault for the four-state check: the core reset pin no longer
# reaches its synchroniser, so no core register is ever reset.
s/(\s*core_rst_n\s*)/(1'b1)/
