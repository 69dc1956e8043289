# ============================================================================
# weights.sby
# Sweep settings proof of survivor 22
# ============================================================================

[tasks]
survivor_22 proof
cover

[options]
proof: mode prove
proof: aigsmt z3
cover: mode cover
cover: depth 12
timeout 600

[engines]
proof: abc pdr
cover: smtbmc z3

[script]
read_slang --top weights_miter cell_models.sv irc_clock_gate.sv irc_sweep_weights.sv irc_reciprocal.sv irc_sweep_weights_mutant.sv weights_miter.sv
prep -flatten -top weights_miter

# Gated clocks become clock enables, so one step is one root cycle. No latch
# may be left, or a register would see every root edge.
formalff -declockgate
opt_clean
select -assert-none t:$dlatch
async2sync
formalff -clk2ff -hierarchy -assume

[files]
cell_models.sv
weights_miter.sv
../../rtl/irc_clock_gate.sv
../../rtl/irc_sweep_weights.sv
../../rtl/irc_reciprocal.sv
../../build/formal/survivor_22/irc_sweep_weights_mutant.sv
