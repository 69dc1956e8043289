# ============================================================================
# survivor_109.sed
# irc_writer with the write enable term of bank 2 stuck at 1
# ============================================================================

# Only the gate look-ahead of bank 2 loses 'beat_data & beat_index[0]'
s/^module irc_writer #(/module irc_writer_mutant #(/
s/^      write_next\[b\] = beat_data & beat_index\[0\] & (bank == 4'(b));$/      write_next[b] = ((b == 2) ? 1'b1 : (beat_data \& beat_index[0])) \& (bank == 4'(b));/
