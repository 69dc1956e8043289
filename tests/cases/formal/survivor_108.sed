# ============================================================================
# survivor_108.sed
# irc_bank with sram_read never reset
# ============================================================================

# The register loses its reset: it is loaded at every edge of the slice
# clock, in reset too, and starts at any value
s/^module irc_bank (/module irc_bank_mutant (/
/^      sram_read    <= 1'b0;$/d
/^      sram_read  <= issue_read;$/d
/^endmodule/i\
  always_ff @(posedge gclk) begin\
    sram_read <= issue_read;\
  end\

