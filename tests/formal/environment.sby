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
# Both proofs repeat the same search on every run. The places proof took 248
# to 270 s in the ten runs of T3, and the window proof 66 to 80 s in those
# of T2 on a fully loaded machine (57 to 68 s in T4). Each time-out is close
# to four times the slowest run.
places: timeout 1000
window: timeout 300
cover: mode cover
cover: depth 24
cover: timeout 300

[engines]
# sby adds pdr's anytime schedule (-l), whose limit per property is wall-clock
# time, so each proof took another path and time on every run. The second -l
# turns the schedule off, and pdr then repeats the same steps. formal.mk
# fails a run whose log shows the schedule on.
places: abc pdr -l
window: abc pdr -l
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

# The regional gates hang below the root gate. The first pass turns them
# into enables, but their latches' undefined branch still reads the root
# gate's clock as data, which keeps the root gate's latch until it is
# removed; the second pass then turns the root gate into an enable too.
formalff -declockgate
opt_expr -mux_undef
opt_clean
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
