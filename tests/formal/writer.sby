# ============================================================================
# writer.sby
# Sweep writer proof of survivor 109
# ============================================================================

[tasks]
survivor_109 proof
cover

[options]
proof: mode prove
proof: depth 1
cover: mode cover
cover: depth 6
timeout 120

[engines]
smtbmc z3

[script]
read_slang --top writer_miter cell_models.sv irc_clock_gate.sv irc_writer.sv irc_writer_mutant.sv writer_miter.sv
prep -flatten -top writer_miter

# Gated clocks become clock enables, so one step is one root cycle. No latch
# may be left, or a register would see every root edge.
formalff -declockgate
opt_clean
select -assert-none t:$dlatch
async2sync
formalff -clk2ff -hierarchy -assume

[files]
cell_models.sv
writer_miter.sv
../../rtl/irc_clock_gate.sv
../../rtl/irc_writer.sv
../../build/formal/survivor_109/irc_writer_mutant.sv
