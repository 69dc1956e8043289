# ============================================================================
# config.mk
# ORFS settings of the irc block
# ============================================================================

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME = irc
export PLATFORM    = ihp-sg13g2

NUM_BANKS ?= $(shell sed -n 's/.*parameter *int *NUM_BANKS *= *\([0-9][0-9]*\).*/\1/p' rtl/irc.sv | head -n 1)
export NUM_BANKS

export VERILOG_FILES      ?= $(sort $(wildcard rtl/*.sv))
export VERILOG_TOP_PARAMS  = NUM_BANKS $(NUM_BANKS)
export SDC_FILE            = constraints/irc_func.sdc

# ============================================================================
# Libraries
# ============================================================================

SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The kit's SRAM Liberty is used in place of the platform's copy, whose read
# data capacitance limit is written in farads.
export ADDITIONAL_LEFS       = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS   = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS       = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS        = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Mapping sees the slow corner, where the period binds
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = flow/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1

# Adders take the Kogge-Stone carry tree, and ABC alone maps the logic. Its
# delay script met the period at placement better than its area script did,
# with a fifth fewer cells.
export SYNTH_ARGS             = -noabc -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 8470

# ============================================================================
# Run
# ============================================================================

export NUM_CORES = 4
