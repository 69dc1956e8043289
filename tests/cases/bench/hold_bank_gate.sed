# ============================================================================
# hold_bank_gate.sed
# Top level with bank 0's clock gate held open
# ============================================================================

# Deliberate fault for the idle gate checks: the enable of bank 0's gate is
# held high, so that slice is clocked while the block idles and the interval
# run must fail on idle_gates_closed. The enable also reaches the core root
# gate's wake term, since a bank gate passes no edge while the root is closed.
s/^      \.enable_next (bank_active_next\[b\]),$/      .enable_next (bank_active_next[b] | (b == 0)),/
s/^                   | (|bank_active_next);$/                   | (|bank_active_next) | 1'b1;/
