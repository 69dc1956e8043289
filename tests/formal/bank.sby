# ============================================================================
# bank.sby
# Bank slice proofs of survivors 108 and 109
# ============================================================================

[tasks]
survivor_108 mutant proof
survivor_109 proof
fault mutant proof
cover_108 mutant cover
cover_109 cover

[options]
proof: mode prove
proof: depth 4
cover: mode cover
cover: depth 8
timeout 300

[engines]
smtbmc z3

[script]
survivor_108: read_slang -D SURVIVOR_108 --top bank_miter cell_models.sv sram_model.sv irc_clock_gate.sv irc_sram.sv irc_bank.sv irc_bank_mutant.sv bank_miter.sv
cover_108: read_slang -D SURVIVOR_108 --top bank_miter cell_models.sv sram_model.sv irc_clock_gate.sv irc_sram.sv irc_bank.sv irc_bank_mutant.sv bank_miter.sv
fault: read_slang -D SURVIVOR_108 --top bank_miter cell_models.sv sram_model.sv irc_clock_gate.sv irc_sram.sv irc_bank.sv irc_bank_mutant.sv bank_miter.sv
survivor_109: read_slang -D SURVIVOR_109 --top bank_miter cell_models.sv sram_model.sv irc_clock_gate.sv irc_sram.sv irc_bank.sv bank_miter.sv
cover_109: read_slang -D SURVIVOR_109 --top bank_miter cell_models.sv sram_model.sv irc_clock_gate.sv irc_sram.sv irc_bank.sv bank_miter.sv
prep -flatten -top bank_miter

# Gated clocks become clock enables, so one step is one root cycle. No latch
# may be left, or a register would see every root edge.
formalff -declockgate
opt_clean
select -assert-none t:$dlatch
async2sync
formalff -clk2ff -hierarchy -assume

[files]
cell_models.sv
sram_model.sv
bank_miter.sv
../../rtl/irc_clock_gate.sv
../../rtl/irc_sram.sv
../../rtl/irc_bank.sv
survivor_108: ../../build/formal/survivor_108/irc_bank_mutant.sv
cover_108: ../../build/formal/survivor_108/irc_bank_mutant.sv
fault: ../../build/formal/fault/irc_bank_mutant.sv
