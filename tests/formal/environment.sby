# ============================================================================
# environment.sby
# Proof of the bank slice constraints on irc
# ============================================================================

[tasks]
places proof
window proof
cover

[options]
proof: mode prove
proof: aigsmt z3
# ABC's pdr gives each property a time limit of its own within a pass, so
# the window proof's run time varies from run to run on the same input:
# 73, 114 and 189 s in passing runs, and over 300 s once (run S11, which
# timed out and failed). A time-out still fails the check.
places: timeout 900
window: timeout 900
cover: mode cover
cover: depth 24
cover: timeout 300

[engines]
proof: abc pdr
cover: smtbmc z3

[script]
places: read_slang --blackboxed-module irc_cfg --top environment_check cell_models.sv sram_free.sv irc_clock_mux.sv irc_clock_gate.sv irc_reset_sync.sv irc_sram.sv irc_vin.sv irc_lookahead.sv irc_bank.sv irc_corr.sv irc_writer.sv irc_sweep_weights.sv irc_reciprocal.sv irc_integ.sv irc_vout.sv irc_cfg.sv irc.sv environment_check.sv
window: read_slang -D ASSUME_PLACES -D CHECK_WINDOW --blackboxed-module irc_cfg --top environment_check cell_models.sv sram_free.sv irc_clock_mux.sv irc_clock_gate.sv irc_reset_sync.sv irc_sram.sv irc_vin.sv irc_lookahead.sv irc_bank.sv irc_corr.sv irc_writer.sv irc_sweep_weights.sv irc_reciprocal.sv irc_integ.sv irc_vout.sv irc_cfg.sv irc.sv environment_check.sv
cover: read_slang --blackboxed-module irc_cfg --top environment_check cell_models.sv sram_free.sv irc_clock_mux.sv irc_clock_gate.sv irc_reset_sync.sv irc_sram.sv irc_vin.sv irc_lookahead.sv irc_bank.sv irc_corr.sv irc_writer.sv irc_sweep_weights.sv irc_reciprocal.sv irc_integ.sv irc_vout.sv irc_cfg.sv irc.sv environment_check.sv
prep -flatten -top environment_check

# The register block runs on cfg_clk. Its instance is removed, so its
# outputs are free in every cycle, a superset of what it can drive.
select -assert-count 1 t:irc_cfg
delete t:irc_cfg

formalff -declockgate
opt_clean
select -assert-none t:$dlatch
async2sync
formalff -clk2ff -hierarchy -assume

[files]
cell_models.sv
sram_free.sv
environment_check.sv
../../rtl/irc_clock_mux.sv
../../rtl/irc_clock_gate.sv
../../rtl/irc_reset_sync.sv
../../rtl/irc_sram.sv
../../rtl/irc_vin.sv
../../rtl/irc_lookahead.sv
../../rtl/irc_bank.sv
../../rtl/irc_corr.sv
../../rtl/irc_writer.sv
../../rtl/irc_sweep_weights.sv
../../rtl/irc_reciprocal.sv
../../rtl/irc_integ.sv
../../rtl/irc_vout.sv
../../rtl/irc_cfg.sv
../../rtl/irc.sv
