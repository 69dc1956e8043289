# ============================================================================
# survivor_22.sed
# irc_sweep_weights with capture_slot never reset
# ============================================================================

# The register loses its reset: it is loaded at every edge of the integrator
# clock, in reset too, and starts at any value
s/^module irc_sweep_weights #(/module irc_sweep_weights_mutant #(/
/^      capture_slot    <= '0;$/d
/^      capture_slot    <= set_slot;$/d
/^endmodule/i\
  always_ff @(posedge clk) begin\
    capture_slot <= set_slot;\
  end\

