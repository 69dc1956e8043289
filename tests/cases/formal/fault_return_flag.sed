# ============================================================================
# fault_return_flag.sed
# irc_bank with a wrong return flag after a header
# ============================================================================

# Deliberate fault for the bank proof: one bit of the constant that a header
# loads into the return flags is inverted. Lane 0 of a bank that is not
# counted then reads as quiet, which changes the gating decision, so the
# proof must fail.
s/^module irc_bank (/module irc_bank_mutant (/
s/^        return_flag <= 2'b11;$/        return_flag <= 2'b10;/
