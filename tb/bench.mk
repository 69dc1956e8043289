# =============================================================================
# bench.mk
# Testbench runs and four-state simulation
# =============================================================================

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS   := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
KIT_CELLS     := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
design_list    = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))$(1)))")
RTL_FILES     := $(call design_list,['files'])
BENCH_FILES   := $(call design_list,['bench']['files'])

# Assertions bound inside irc_integ, irc_corr and irc. Sign-off also runs
# its bench on netlists and allows it no reference inside the design, so
# design.json omits them.
BENCH_CHECKS  := tb/irc_tb_integ_checks.sv tb/irc_tb_copy_checks.sv tb/irc_tb_idle_checks.sv \
                 tb/irc_tb_reset_checks.sv

# -----------------------------------------------------------------------------
# bench: every run of design.json, judged as sign-off does, with assertions
# -----------------------------------------------------------------------------

BENCH_DIR     := build/tb/bench
BENCH_PERIOD  := 8.47
BENCH_FLAGS   := --cc --main --exe --timing --timescale 1ns/1ps --prefix Vbench -o bench \
                 --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                 -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY=

.PHONY: bench bench-idle-fault bench-root-open-fault bench-root-closed-fault bench-reset-mask-fault xcheck xcheck-fault

# Bench and assertions built into folder $(1) on the design files $(2)
define build_bench
	verilator $(BENCH_FLAGS) --top-module irc_tb --Mdir $(1)/obj \
	  tb/irc_tb_cells.sv $(SRAM_MODELS) $(2) $(BENCH_FILES) $(BENCH_CHECKS) > $(1)/build.log 2>&1 \
	  || (grep -m 20 '%Error' $(1)/build.log; exit 1)
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > $(1)/compile.log 2>&1 \
	  || (grep -m 20 'error' $(1)/compile.log; exit 1)
endef

$(BENCH_DIR)/obj/bench: $(RTL_FILES) $(BENCH_FILES) $(BENCH_CHECKS) tb/irc_tb_cells.sv design.json
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	$(call build_bench,$(BENCH_DIR),$(RTL_FILES))

# A run passes when its last line is BENCH PASS and nothing failed on the
# way. The report that Verilator prints at $finish starts with a dash.
bench: $(BENCH_DIR)/obj/bench
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
	  > $(BENCH_DIR)/runs.txt
	@status=0; total=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  seconds=$$(awk -v from=$$start -v to=$$(date +%s.%N) 'BEGIN { printf "%.2f", to - from }'); \
	  total=$$(awk -v sum=$$total -v add=$$seconds 'BEGIN { printf "%.2f", sum + add }'); \
	  if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; status=1; \
	  fi; \
	  printf '%-28s %-5s %6.2f s\n' "$$name" $$verdict $$seconds; \
	done < $(BENCH_DIR)/runs.txt; \
	printf '%-28s %-5s %6.2f s\n' "all runs" "" $$total; \
	exit $$status

# Run $(3) on a copy of the top level edited by sed case $(2), which must
# change $(4) lines, built in folder $(1). The run must not pass.
define fault_bench
	@rm -rf $(1) && mkdir -p $(1)
	sed -f $(2) rtl/irc.sv > $(1)/irc.sv
	test "$$(diff rtl/irc.sv $(1)/irc.sv | grep -c '^[<>]')" -eq $(4)
	$(call build_bench,$(1),$(filter-out rtl/irc.sv,$(RTL_FILES)) $(1)/irc.sv)
	$(1)/obj/bench +verilator+seed+1 +test=$(3) +period_ns=$(BENCH_PERIOD) > $(1)/$(3).log 2>&1 < /dev/null || true
	@cat $(1)/$(3).log
	@! grep -q '^BENCH PASS' $(1)/$(3).log
endef

FAULT_SOURCES := $(RTL_FILES) $(BENCH_FILES) $(BENCH_CHECKS) tb/irc_tb_cells.sv
FIRST_ERROR    = grep -m 1 -e 'Error' -e 'ERROR' -e 'BENCH FAIL' $(1)

# The interval run on a copy whose bank 0 gate is held open. This target
# succeeds only when the run stops on the idle gate assertion, naming that
# gate, before any other error.
IDLE_FAULT_DIR := build/tb/idle_fault

bench-idle-fault: $(FAULT_SOURCES) tests/cases/bench/hold_bank_gate.sed
	$(call fault_bench,$(IDLE_FAULT_DIR),tests/cases/bench/hold_bank_gate.sed,interval,4)
	@$(call FIRST_ERROR,$(IDLE_FAULT_DIR)/interval.log) \
	  | grep -q 'idle_gates_closed: idle gates: open while the block idles: bank 0 gate$$'

# The interval run on a copy whose core root gate is held open. This target
# succeeds only when the run stops on the idle root gate assertion, naming
# that gate, before any other error.
ROOT_OPEN_DIR := build/tb/root_open_fault

bench-root-open-fault: $(FAULT_SOURCES) tests/cases/bench/hold_core_root.sed
	$(call fault_bench,$(ROOT_OPEN_DIR),tests/cases/bench/hold_core_root.sed,interval,2)
	@$(call FIRST_ERROR,$(ROOT_OPEN_DIR)/interval.log) \
	  | grep -q 'idle_root_closed: idle gates: core root gate open while the block idles$$'

# The workload run on a copy whose core root gate is held closed. This
# target succeeds only when the bench's own reset check on vi_ready is the
# first error and the run ends on its failure line, so that an assertion or
# a crash does not count.
ROOT_CLOSED_DIR := build/tb/root_closed_fault

bench-root-closed-fault: $(FAULT_SOURCES) tests/cases/bench/close_core_root.sed
	$(call fault_bench,$(ROOT_CLOSED_DIR),tests/cases/bench/close_core_root.sed,workload,4)
	@$(call FIRST_ERROR,$(ROOT_CLOSED_DIR)/workload.log) \
	  | grep -q '^ERROR [0-9.]* ns, core edge [0-9]*: vi_ready not high one cycle after the core registers left reset$$'
	@grep -v '^- ' $(ROOT_CLOSED_DIR)/workload.log | tail -n 1 | grep -q '^BENCH FAIL: [0-9]* errors in test workload$$'

# The resets run on a copy whose video input never sees its port close, so
# that core_in_reset rises only after the core reset's clear. This target
# succeeds only when the run stops on the reset mask assertion first.
RESET_MASK_DIR := build/tb/reset_mask_fault

bench-reset-mask-fault: $(FAULT_SOURCES) tests/cases/bench/late_core_mask.sed
	$(call fault_bench,$(RESET_MASK_DIR),tests/cases/bench/late_core_mask.sed,resets,2)
	@$(call FIRST_ERROR,$(RESET_MASK_DIR)/resets.log) \
	  | grep -q 'core_reset_masked: reset checks: core registers cleared while the configuration domain reads them unmasked'

# -----------------------------------------------------------------------------
# xcheck: four-state simulation of the reset with Icarus Verilog
# -----------------------------------------------------------------------------

# The RTL by default. XCHECK_NETLIST=file runs the same check on a netlist.
XCHECK_DIR     := build/tb/xcheck
XCHECK_FLAGS   := -g2012 -gno-specify -DFUNCTIONAL -s irc_xcheck_tb
XCHECK_NETLIST ?=
XCHECK_DESIGN  := $(if $(XCHECK_NETLIST),$(XCHECK_NETLIST),$(RTL_FILES))

# The kit's cell models use timing-check constructs that Icarus does not
# support, reported as "sorry" lines; -gno-specify leaves them out.
xcheck: $(XCHECK_DESIGN) tests/xcheck/irc_xcheck_tb.sv
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	iverilog $(XCHECK_FLAGS) -o $(XCHECK_DIR)/xcheck.vvp $(KIT_CELLS) $(SRAM_MODELS) $(XCHECK_DESIGN) \
	  tests/xcheck/irc_xcheck_tb.sv > $(XCHECK_DIR)/compile.log 2>&1; \
	  status=$$?; grep -v 'sorry:' $(XCHECK_DIR)/compile.log | head -20; exit $$status
	vvp -n $(XCHECK_DIR)/xcheck.vvp | tee $(XCHECK_DIR)/xcheck.log
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# The same check on a copy whose core reset pin is tied off, so that no core
# register is ever reset. This target succeeds only when the check fails.
XCHECK_FAULT   := build/tb/xcheck_fault

xcheck-fault: $(XCHECK_DESIGN) tests/xcheck/irc_xcheck_tb.sv tests/cases/xcheck/break_reset.sed
	@rm -rf $(XCHECK_FAULT) && mkdir -p $(XCHECK_FAULT)/design
	cp $(XCHECK_DESIGN) $(XCHECK_FAULT)/design/
	sed -i -f tests/cases/xcheck/break_reset.sed $(addprefix $(XCHECK_FAULT)/design/,$(notdir $(XCHECK_DESIGN)))
	@cd $(XCHECK_FAULT)/design && ! cmp -s $(abspath $(firstword $(filter %/irc.sv %.v,$(XCHECK_DESIGN)))) \
	  $(notdir $(firstword $(filter %/irc.sv %.v,$(XCHECK_DESIGN))))
	iverilog $(XCHECK_FLAGS) -o $(XCHECK_FAULT)/xcheck.vvp $(KIT_CELLS) $(SRAM_MODELS) \
	  $(addprefix $(XCHECK_FAULT)/design/,$(notdir $(XCHECK_DESIGN))) tests/xcheck/irc_xcheck_tb.sv \
	  > $(XCHECK_FAULT)/compile.log 2>&1; \
	  status=$$?; grep -v 'sorry:' $(XCHECK_FAULT)/compile.log | head -20; exit $$status
	vvp -n $(XCHECK_FAULT)/xcheck.vvp > $(XCHECK_FAULT)/xcheck.log 2>&1 || true
	@cat $(XCHECK_FAULT)/xcheck.log
	@grep -q '^XCHECK FAIL' $(XCHECK_FAULT)/xcheck.log
