# ============================================================================
# synth.tcl
# Yosys mapping of irc with named registers
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ============================================================================
# Generic synthesis
# ============================================================================

synth -flatten -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
opt -purge

# Each flip-flop takes the name of the register bit that it drives, which
# the equivalence checks and the scan scripts rely on.
splitnets
yosys rename -wire t:\$_*DFF*

# ============================================================================
# Mapping
# ============================================================================

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
