# ============================================================================
# Makefile
# Build, flow and sign-off targets of irc
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

THREADS := 8

# Detailed routing, most of the flow's time, runs on more threads. Each
# stage repeats exactly at its fixed count.
ROUTE_THREADS := 14

# Yosys's ABC can stall on a long temporary path
export TMPDIR := /tmp

# ============================================================================
# Design and paths
# ============================================================================

NUM_BANKS ?= $(shell sed -n 's/.*parameter *int *NUM_BANKS *= *\([0-9][0-9]*\).*/\1/p' rtl/irc.sv | head -n 1)

STAMPS        := build/stamps
SYNTH_WORK    := build/synth
SYNTH_RESULTS := $(SYNTH_WORK)/results/ihp-sg13g2/irc/base
SIGNOFF_CONFIG := signoff/irc.toml

export IRC_NETLIST   := $(SYNTH_RESULTS)/1_2_yosys.v
export IRC_SDC       := constraints/irc_func.sdc
export IRC_SHIFT_SDC := constraints/irc_shift.sdc
export IRC_PD        := build/pd
export IRC_THREADS   := $(THREADS)
export IRC_ROUTE_THREADS := $(ROUTE_THREADS)

# CI places without timing repair
export IRC_QUICK ?= 0

PLACED_DB := $(IRC_PD)/8_place.odb

ORFS     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
            WORK_HOME=$(SYNTH_WORK) NUM_BANKS=$(NUM_BANKS) NUM_CORES=$(THREADS)
OPENROAD := openroad -no_init -exit -threads $(THREADS)

TOOL_VERSIONS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

# ============================================================================
# Stamps
# ============================================================================

# A stage reruns when the hash of its inputs changes, whatever their dates.
# The stamp NAME.sha is rewritten only when its content changes, and
# NAME.done is touched once the stage has run on it.
define hash_inputs
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo "$(3)"; } > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth.tcl $(IRC_SDC)

$(STAMPS)/synth.sha: FORCE
	$(call hash_inputs,synth,$(SYNTH_INPUTS),NUM_BANKS=$(NUM_BANKS) $(TOOL_VERSIONS))

$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	test -s $(IRC_NETLIST)
	touch $@

.PHONY: synth synth-report
synth: $(STAMPS)/synth.done
	@grep -A2 'Chip area' $(SYNTH_WORK)/reports/ihp-sg13g2/irc/base/synth_stat.txt

# Timing of the mapped netlist, with ideal clocks and no wires
synth-report: synth
	$(ORFS) do-synth-report

# ============================================================================
# Physical stages
# ============================================================================

FLOORPLAN_SCRIPTS := floorplan macro_place pin_place scan_replace power_grid
PLACE_SCRIPTS     := port_registers global_place scan_stitch detail_place
CTS_SCRIPTS       := cts
ROUTE_SCRIPTS     := global_route trunk_route global_route_repair detail_route
ECO_SCRIPTS       := eco_round
FINAL_SCRIPTS     := final

PD_COMMON := flow/pd_load.tcl flow/pd_settings.tcl $(IRC_SDC) $(IRC_SHIFT_SDC)

# Stage NAME after stage UPSTREAM, running the listed flow scripts in order,
# with the stage's own settings files as further inputs
define pd_stage
$(STAMPS)/$(1).sha: $(STAMPS)/$(2).done FORCE
	$$(call hash_inputs,$(1),$(STAMPS)/$(2).sha $(PD_COMMON) $(3:%=flow/%.tcl) $(4),IRC_QUICK=$(IRC_QUICK) $(TOOL_VERSIONS))

$(STAMPS)/$(1).done: $(STAMPS)/$(1).sha
	@mkdir -p $(IRC_PD)/logs
	for script in $(3); do \
	  $(OPENROAD) flow/$$$$script.tcl 2>&1 | tee $(IRC_PD)/logs/$$$$script.log || exit 1; \
	done
	touch $$@

.PHONY: $(1)
$(1): $(STAMPS)/$(1).done
endef

$(eval $(call pd_stage,floorplan,synth,$(FLOORPLAN_SCRIPTS)))
$(eval $(call pd_stage,place,floorplan,$(PLACE_SCRIPTS),flow/port_groups.tcl))
$(eval $(call pd_stage,cts,place,$(CTS_SCRIPTS)))
# The ECO (flow/eco.tcl) runs inside the detailed route's session, which
# sources it, and extracts saved databases in sessions of their own
# (flow/extract.tcl): see those scripts for the runs behind it
$(eval $(call pd_stage,route,cts,$(ROUTE_SCRIPTS),flow/route_settings.tcl flow/trunk_guides.tcl flow/eco.tcl flow/extract.tcl))
# Hold delay cells on failing setup paths come out, and a second ECO round
# repairs on the result's own extracted parasitics (see flow/eco_round.tcl)
$(eval $(call pd_stage,eco_round,route,$(ECO_SCRIPTS),flow/route_settings.tcl flow/eco.tcl flow/extract.tcl))
$(eval $(call pd_stage,final,eco_round,$(FINAL_SCRIPTS)))

.PHONY: eco
eco: eco_round

# ============================================================================
# GDS
# ============================================================================

KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS  := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
KIT_GDS   := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
FINAL_GDS := $(IRC_PD)/final.gds

# The SRAM's bit-cell kit holds a few cells that have no drawing of their own
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The technology file finds its LEFs from the DEF's folder, so it is written
# there with absolute paths
$(STAMPS)/gds.done: $(STAMPS)/final.done
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output $(IRC_PD)/klayout.lyt \
	  --lef-files $(KIT_LEFS) --reference-dir $(abspath $(IRC_PD)) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	klayout -zz -rd design_name=irc -rd in_def=$(IRC_PD)/final.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file="" -rd out_file=$(FINAL_GDS) -rd tech_file=$(IRC_PD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(IRC_PD)/logs/stream.log
	test -s $(FINAL_GDS)
	touch $@

.PHONY: gds all
gds: $(STAMPS)/gds.done
all: gds

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS       := build/views
VIEW_FAULTS := build/view_faults
VIEW_TEXTS  := irc.lef irc_slow_1p08V_125C.lib irc_typ_1p20V_25C.lib irc_fast_1p32V_m40C.lib \
               irc_func.sdc irc_shift.sdc
VIEW_CHECKS := abstract netlist physical

# Corners go before modes, whose sessions read the corners' SPEFs. The text
# views are also copied into views/, where sign-off compares them with these.
$(STAMPS)/views.done: $(STAMPS)/gds.done flow/views.tcl $(PD_COMMON)
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs views $(STAMPS)
	for view in layout slow typ fast func shift; do \
	  IRC_VIEW=$$view IRC_VIEWS=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/$$view.log || exit 1; \
	done
	cp $(FINAL_GDS) $(VIEWS)/irc.gds
	cp $(VIEW_TEXTS:%=$(VIEWS)/%) views/
	ls -l $(VIEWS)
	touch $@

# Read-back of the views in folder $(1): one OpenROAD session a part, and
# the GDS in KLayout
check_views = status=0; \
	for part in $(VIEW_CHECKS); do \
	  IRC_CHECK=$$part IRC_VIEWS=$(1) $(OPENROAD) scripts/check_views.tcl || status=1; \
	done; \
	$(PYTHON_EXE) scripts/check_top_metal.py $(1)/irc.gds irc || status=1; \
	if [ $$status -eq 0 ]; then echo "VIEWS PASS"; else echo "VIEWS FAIL"; fi; \
	exit $$status

.PHONY: views views-check views-fault
views: $(STAMPS)/views.done

views-check: views
	( $(call check_views,$(VIEWS)) ) 2>&1 | tee $(VIEWS)/logs/check.log

# The check on a copy with one pin left out of the LEF and one missing port
# named in the functional SDC. This target succeeds only when the check
# fails on those two views and on no other.
views-fault: views
	@rm -rf $(VIEW_FAULTS) && mkdir -p $(VIEW_FAULTS)
	ln -s $(abspath $(VIEWS))/*.* $(VIEW_FAULTS)/
	rm $(VIEW_FAULTS)/irc.lef $(VIEW_FAULTS)/irc_func.sdc
	sed '/^  PIN vo_valid$$/,/^  END vo_valid$$/d' $(VIEWS)/irc.lef > $(VIEW_FAULTS)/irc.lef
	{ cat $(VIEWS)/irc_func.sdc; echo 'set_input_delay 1.0 -clock core_clk [get_ports {vi_missing}]'; } \
	  > $(VIEW_FAULTS)/irc_func.sdc
	@! cmp -s $(VIEWS)/irc.lef $(VIEW_FAULTS)/irc.lef
	( $(call check_views,$(VIEW_FAULTS)) ) > $(VIEW_FAULTS)/check.log 2>&1 || true
	@cat $(VIEW_FAULTS)/check.log
	@grep -q '^VIEWS FAIL' $(VIEW_FAULTS)/check.log
	@grep -q '^FAIL  lef pins .*missing vo_valid' $(VIEW_FAULTS)/check.log
	@grep -q '^FAIL  sdc func .*vi_missing' $(VIEW_FAULTS)/check.log
	@! grep '^FAIL' $(VIEW_FAULTS)/check.log | grep -v '^FAIL  \(lef\|top\|sdc func\) '

# ============================================================================
# Testbench
# ============================================================================

# Icarus does not elaborate parts of the RTL, so the four-state check runs
# on the synthesised netlist
XCHECK_NETLIST ?= $(IRC_NETLIST)

$(IRC_NETLIST): $(STAMPS)/synth.done ;

ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
else
.PHONY: bench xcheck
bench xcheck:
	@echo "tb/bench.mk is missing, so $@ cannot run"
	@false
endif

# ============================================================================
# Formal proofs
# ============================================================================

# Equivalence at the ports of the mutants that the sign-off's mutation check
# leaves alive, and the fault run that must fail
include tests/formal/formal.mk

# ============================================================================
# Checks
# ============================================================================

.PHONY: check early clock clock-final top-metal top-metal-fault

check: place
	$(OPENROAD) scripts/check_floorplan.tcl

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

# Insertion, skew and gated share of each region, one corner a session, in
# both modes, on the tree stage's and the global route's estimates. The
# limits keep the plan's 0.10 ns under 2.7 ns less the growth measured from
# each estimate to release 1.1's extracted layout (runs C17 and G17 against
# S11): +0.15 ns from the tree stage, -0.11 ns from the global route.
CLOCK_TREE_LIMIT  := 2.45
CLOCK_ROUTE_LIMIT := 2.70

# Every variable that measure_clock.tcl reads is cleared, and each run sets
# its own, so that the caller's environment changes no measurement
MEASURE_CLOCK := env $(addprefix -u ,IRC_CLOCK_DB IRC_CLOCK_SPEF IRC_CLOCK_PARASITICS IRC_CLOCK_CORNER \
                 IRC_CLOCK_MODE IRC_CLOCK_TABLE IRC_LIMIT_INSERTION IRC_LIMIT_SKEW IRC_LIMIT_GATED)

# A run whose log lacks the closing "Clock tree:" line did not measure. A
# missed limit (exit 1) still ends with that line.
clock_measured = grep -q '^Clock tree: ' $(1) || { tail -v -n 5 $(1); exit 1; }

clock: route
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(MEASURE_CLOCK) IRC_CLOCK_DB=$(IRC_PD)/9_cts.odb IRC_CLOCK_PARASITICS=placement IRC_CLOCK_CORNER=$$corner \
	      IRC_CLOCK_MODE=$$mode IRC_SDC=constraints/irc_$$mode.sdc IRC_LIMIT_INSERTION=$(CLOCK_TREE_LIMIT) \
	      $(OPENROAD) scripts/measure_clock.tcl || status=1; \
	    $(MEASURE_CLOCK) IRC_CLOCK_DB=$(IRC_PD)/10_grt.odb IRC_CLOCK_PARASITICS=global_routing IRC_CLOCK_CORNER=$$corner \
	      IRC_CLOCK_MODE=$$mode IRC_SDC=constraints/irc_$$mode.sdc IRC_LIMIT_INSERTION=$(CLOCK_ROUTE_LIMIT) \
	      $(OPENROAD) scripts/measure_clock.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Trunk report for the plan: every region at both corners in both modes,
# written into doc/ with its source named. CLOCK_REPORT_DB picks another
# database, read with placement parasitics where no SPEF is given. A missed
# limit is tabled, and a run that did not measure stops the target.
CLOCK_REPORT_DB   ?= $(IRC_PD)/final.odb
CLOCK_REPORT_SPEF ?= $(IRC_PD)/final_%.spef
CLOCK_REPORT_FROM ?= the final layout with each corner's extracted parasitics
CLOCK_REPORT_WORK := build/clock_report

.PHONY: clock-report
clock-report:
	@rm -rf $(CLOCK_REPORT_WORK) && mkdir -p $(CLOCK_REPORT_WORK)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(CLOCK_REPORT_WORK)/$${mode}_$$corner.log; \
	    $(MEASURE_CLOCK) IRC_CLOCK_DB=$(CLOCK_REPORT_DB) IRC_CLOCK_SPEF=$(subst %,$$corner,$(CLOCK_REPORT_SPEF)) \
	      IRC_CLOCK_PARASITICS=placement IRC_CLOCK_CORNER=$$corner IRC_CLOCK_MODE=$$mode \
	      IRC_SDC=constraints/irc_$$mode.sdc IRC_CLOCK_TABLE=$(CLOCK_REPORT_WORK)/rows.csv \
	      $(OPENROAD) scripts/measure_clock.tcl > $$log 2>&1; \
	    $(call clock_measured,$$log); \
	  done; \
	done
	python3 scripts/clock_report.py $(CLOCK_REPORT_WORK)/rows.csv "$(CLOCK_REPORT_FROM)" doc/clock_report.rst

# Both modes, since scan_clk drives both trees in shift mode, each corner
# on the parasitics that the sign-off times it with
clock-final: final
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(MEASURE_CLOCK) IRC_CLOCK_DB=$(IRC_PD)/final.odb IRC_CLOCK_SPEF=$(IRC_PD)/final_$$corner.spef \
	      IRC_CLOCK_CORNER=$$corner IRC_CLOCK_MODE=$$mode IRC_SDC=constraints/irc_$$mode.sdc \
	      $(OPENROAD) scripts/measure_clock.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Nothing on TopMetal2, which carries the chip's grid. The fault run must
# fail on a layout with one TopMetal2 box.
top-metal: gds
	$(PYTHON_EXE) scripts/check_top_metal.py $(FINAL_GDS) irc

top-metal-fault:
	@mkdir -p build/top_metal
	$(PYTHON_EXE) tests/cases/top_metal/make_cases.py build/top_metal
	$(PYTHON_EXE) scripts/check_top_metal.py build/top_metal/clean.gds irc
	! $(PYTHON_EXE) scripts/check_top_metal.py build/top_metal/top_metal.gds irc

# ============================================================================
# Reset paths between the domains
# ============================================================================

# Paths launched by one domain's registers through an asynchronous clear or
# preset pin to the other domain's registers, which OpenSTA leaves untimed
# unless told otherwise, on the final layout with each corner's extracted
# parasitics: setup at the slow corner, hold at the fast corner, in the
# functional mode (scan_mode holds both resets off in shift). No
# configuration clear may reach a core register, since the settings that
# the core reads reset at a cfg_clk edge. The core reset's clear of the
# status registers, which the configuration domain reads, must be found,
# and with core_in_reset held high every path left must be met: the bound
# assertion core_reset_masked (tb/irc_tb_reset_checks.sv) holds it high
# whenever the core reset clears, so the mask register is then in its reset
# state. The kit's flip-flops only clear, so synthesis keeps core_in_reset,
# which resets to one, inverted; the check holds the register's Q pin at
# the value that its own clear gives it (0), read from the cell's clear arc.
# The unmasked figures are reported too. A run whose log lacks its verdict
# line did not measure.
RESET_RULES := cfg_clk>core_clk:none core_clk>cfg_clk:masked
RESET_MASK  := core_in_reset*/Q=reset
RESET_PATHS := build/reset_paths
RESET_CASES := tests/cases/reset_paths
RESET_CHECK := env $(addprefix -u ,IRC_RESET_DB IRC_RESET_NETLIST IRC_RESET_TOP IRC_RESET_SPEF IRC_RESET_CORNER \
               IRC_RESET_RULES IRC_RESET_SHOW IRC_RESET_PARASITICS IRC_RESET_MASK)

.PHONY: reset-paths reset-paths-fault

reset-paths: final
	@mkdir -p $(RESET_PATHS)
	status=0; \
	for corner in slow fast; do \
	  log=$(RESET_PATHS)/func_$$corner.log; \
	  $(RESET_CHECK) IRC_RESET_DB=$(IRC_PD)/final.odb IRC_RESET_SPEF=$(IRC_PD)/final_$$corner.spef \
	    IRC_RESET_CORNER=$$corner IRC_SDC=constraints/irc_func.sdc IRC_RESET_RULES='$(RESET_RULES)' \
	    IRC_RESET_MASK='$(RESET_MASK)' $(OPENROAD) scripts/check_reset_paths.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^Reset paths: /,$$p' $$log; \
	  grep -q '^RESET PATHS \(PASS\|FAIL\)' $$log || { tail -v -n 5 $$log; status=1; }; \
	done; \
	exit $$status

# The check on a netlist of the kit's cells (good.v) as the rules want it,
# which must pass, and on bad inputs made from it: its configuration
# setting cleared asynchronously (clear_path), its clocks at a tenth of
# their periods (late), no core clear for the rule to find (no_path), and
# with the mask rule, the fast clocks with the status read past its mask
# (unmasked), which must fail, and with it (masked), which must pass; the
# mask register held at the value opposite to its reset value (inverted),
# and the reset value asked of a mask register whose clear is tied off
# (tied_mask), which must fail. This target succeeds only when each input
# gives its own result alone.
RESET_FAULTS := $(RESET_PATHS)/fault
RESET_TIMED  := cfg_clk>core_clk:none core_clk>cfg_clk:timed
RESET_MASKED := cfg_clk>core_clk:none core_clk>cfg_clk:masked

reset-paths-fault:
	@rm -rf $(RESET_FAULTS) && mkdir -p $(RESET_FAULTS)
	cp $(RESET_CASES)/good.v $(RESET_FAULTS)/good.v
	for case in clear_path no_path unmasked tied_mask; do \
	  sed -f $(RESET_CASES)/$$case.sed $(RESET_CASES)/good.v > $(RESET_FAULTS)/$$case.v; \
	  ! cmp -s $(RESET_CASES)/good.v $(RESET_FAULTS)/$$case.v || exit 1; \
	done
	for run in good:good:case:timed:reset clear_path:clear_path:case:timed:reset late:good:fast:timed:reset \
	           no_path:no_path:case:timed:reset masked:good:fast:masked:reset unmasked:unmasked:fast:masked:reset \
	           inverted:good:fast:masked:1 tied_mask:tied_mask:fast:masked:reset; do \
	  IFS=: read name netlist sdc kind mask <<< "$$run"; \
	  rules=$$( [ $$kind = timed ] && echo '$(RESET_TIMED)' || echo '$(RESET_MASKED)' ); \
	  $(RESET_CHECK) IRC_RESET_NETLIST=$(RESET_FAULTS)/$$netlist.v IRC_SDC=$(RESET_CASES)/$$sdc.sdc \
	    IRC_RESET_CORNER=slow IRC_RESET_RULES="$$rules" IRC_RESET_MASK="u_core_in_reset/Q=$$mask" \
	    IRC_RESET_SHOW=1 \
	    openroad -no_init -exit -threads 1 scripts/check_reset_paths.tcl > $(RESET_FAULTS)/$$name.log 2>&1; \
	  echo "$$name: exit $$?"; \
	  grep '^\(ok \|FAIL\|RESET PATHS\|Error\)' $(RESET_FAULTS)/$$name.log || true; \
	done
	grep -q '^RESET PATHS PASS$$' $(RESET_FAULTS)/good.log
	grep -q '^FAIL  cfg_clk to core_clk through asynchronous pins: 1 endpoints' $(RESET_FAULTS)/clear_path.log
	grep -q '^RESET PATHS FAIL (1)$$' $(RESET_FAULTS)/clear_path.log
	grep -q '^FAIL  core_clk to cfg_clk through asynchronous pins: 1 endpoints, 1 violated' $(RESET_FAULTS)/late.log
	grep -q '^RESET PATHS FAIL (1)$$' $(RESET_FAULTS)/late.log
	grep -q '^FAIL  core_clk reaches 0 endpoints' $(RESET_FAULTS)/no_path.log
	grep -q '^FAIL  core_clk to cfg_clk through asynchronous pins: 0 endpoints' $(RESET_FAULTS)/no_path.log
	grep -q '^RESET PATHS FAIL (2)$$' $(RESET_FAULTS)/no_path.log
	grep -q '^ok    core_clk to cfg_clk through asynchronous pins with u_core_in_reset/Q=0 (its reset value): 0 endpoints' \
	  $(RESET_FAULTS)/masked.log
	grep -q '^RESET PATHS PASS$$' $(RESET_FAULTS)/masked.log
	grep -q '^FAIL  core_clk to cfg_clk through asynchronous pins with u_core_in_reset/Q=0 (its reset value): 1 endpoints, 1 violated' \
	  $(RESET_FAULTS)/unmasked.log
	grep -q '^RESET PATHS FAIL (1)$$' $(RESET_FAULTS)/unmasked.log
	grep -q '^FAIL  core_clk to cfg_clk through asynchronous pins with u_core_in_reset/Q=1: 1 endpoints, 1 violated' \
	  $(RESET_FAULTS)/inverted.log
	grep -q '^RESET PATHS FAIL (1)$$' $(RESET_FAULTS)/inverted.log
	grep -q 'mask u_core_in_reset/Q: u_core_in_reset/RESET_B is held at 1, so the register never takes its reset value' \
	  $(RESET_FAULTS)/tied_mask.log
	! grep -q '^RESET PATHS' $(RESET_FAULTS)/tied_mask.log

# ============================================================================
# Scan shift
# ============================================================================

# The final netlist by default; NETLIST=file checks another one, against the
# chain listing beside it where there is one
SCAN_DIR     := build/scan
NETLIST      ?= $(IRC_PD)/final.v
SCAN_CHAINS  ?= $(wildcard $(dir $(NETLIST))scan_chains.tsv)
SCAN_FLAGS    = $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS))
SCAN_SOURCES := scripts/scan_shift.py tests/scan/scan_shift_tb.sv tests/scan/scan_cells.v

$(IRC_PD)/final.v: $(STAMPS)/final.done ;

.PHONY: scan-shift scan-shift-fault

scan-shift: $(NETLIST) $(SCAN_SOURCES)
	python3 scripts/scan_shift.py $(NETLIST) $(SCAN_DIR)/shift $(SCAN_FLAGS)

# The same check on a copy with one scan data pin tied low. This target
# succeeds only when the check fails on that one chain.
scan-shift-fault: $(NETLIST) $(SCAN_SOURCES) tests/cases/scan/break_chain.sed
	@rm -rf $(SCAN_DIR)/fault && mkdir -p $(SCAN_DIR)/fault
	sed -f tests/cases/scan/break_chain.sed $(NETLIST) > $(SCAN_DIR)/fault/netlist.v
	@! cmp -s $(NETLIST) $(SCAN_DIR)/fault/netlist.v
	python3 scripts/scan_shift.py $(SCAN_DIR)/fault/netlist.v $(SCAN_DIR)/fault $(SCAN_FLAGS) \
	  > $(SCAN_DIR)/fault/scan_shift.log 2>&1 || true
	@cat $(SCAN_DIR)/fault/scan_shift.log
	@grep -q '^SCAN SHIFT FAIL' $(SCAN_DIR)/fault/scan_shift.log
	@grep -q 'nothing scanned follows' $(SCAN_DIR)/fault/scan_shift.log
	@test $$(grep -c '^[0-9].* FAIL$$' $(SCAN_DIR)/fault/scan_shift.log) -eq 1

# ============================================================================
# Reports and pictures
# ============================================================================

.PHONY: trunk image image-final

# Trunk delay estimate at the floorplan
trunk: floorplan
	$(OPENROAD) flow/trunk_estimate.tcl

# Pictures of the placed and the routed design for the run records. The
# placed one colours the registers of each region and draws the trunk.
image: cts
	IRC_IMAGE_STAGE=9_cts IRC_REGION_DUMP=$(IRC_PD)/9_cts.regions $(OPENROAD) scripts/region_image.tcl
	python3 scripts/region_image.py $(IRC_PD)/9_cts.regions runs/irc_placed.png

image-final: final
	QT_QPA_PLATFORM=offscreen IRC_IMAGE_STAGE=final IRC_IMAGE=runs/irc_routed.png $(OPENROAD) flow/layout_image.tcl

# Estimates of the placement, tree and global-route stages against the final
# layout's extraction: the worst 200 setup endpoints (slow) and hold
# endpoints (fast), the clock arrivals per region at the tree stage, and
# the port groups' distance and slack. measure_clock.tcl exits 1 on a missed
# limit, and that run is tabled all the same.
CORRELATION := build/correlation
CORRELATION_STAGES := place:8_place:placement:0 cts:9_cts:placement:1 grt:10_grt:global_routing:1

.PHONY: correlation
correlation: final
	@rm -rf $(CORRELATION) && mkdir -p $(CORRELATION)
	for corner in slow fast; do \
	  IRC_SLACK_DB=$(IRC_PD)/final.odb IRC_SLACK_SPEF=$(IRC_PD)/final_$$corner.spef IRC_SLACK_CORNER=$$corner \
	    IRC_SLACK_OUT=$(CORRELATION)/final_$$corner.csv $(OPENROAD) scripts/endpoint_slacks.tcl || exit 1; \
	  for stage in $(CORRELATION_STAGES); do \
	    IFS=: read label db estimate tree <<< "$$stage"; \
	    IRC_SLACK_DB=$(IRC_PD)/$$db.odb IRC_SLACK_PARASITICS=$$estimate IRC_SLACK_TREE=$$tree \
	      IRC_SLACK_CORNER=$$corner IRC_SLACK_LIST=$(CORRELATION)/final_$$corner.csv \
	      IRC_SLACK_OUT=$(CORRELATION)/$${label}_$$corner.csv $(OPENROAD) scripts/endpoint_slacks.tcl || exit 1; \
	  done; \
	done
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(CORRELATION)/clock_cts_$${mode}_$$corner.log; \
	    $(MEASURE_CLOCK) IRC_CLOCK_DB=$(IRC_PD)/9_cts.odb IRC_CLOCK_PARASITICS=placement IRC_CLOCK_CORNER=$$corner \
	      IRC_CLOCK_MODE=$$mode IRC_SDC=constraints/irc_$$mode.sdc IRC_CLOCK_TABLE=$(CORRELATION)/clock_cts.csv \
	      $(OPENROAD) scripts/measure_clock.tcl > $$log 2>&1; \
	    $(call clock_measured,$$log); \
	    log=$(CORRELATION)/clock_final_$${mode}_$$corner.log; \
	    $(MEASURE_CLOCK) IRC_CLOCK_DB=$(IRC_PD)/final.odb IRC_CLOCK_SPEF=$(IRC_PD)/final_$$corner.spef \
	      IRC_CLOCK_CORNER=$$corner IRC_CLOCK_MODE=$$mode IRC_SDC=constraints/irc_$$mode.sdc \
	      IRC_CLOCK_TABLE=$(CORRELATION)/clock_final.csv $(OPENROAD) scripts/measure_clock.tcl > $$log 2>&1; \
	    $(call clock_measured,$$log); \
	    IRC_PORT_DB=$(IRC_PD)/final.odb IRC_PORT_SPEF=$(IRC_PD)/final_$$corner.spef IRC_PORT_CORNER=$$corner \
	      IRC_PORT_MODE=$$mode IRC_SDC=constraints/irc_$$mode.sdc IRC_PORT_TABLE=$(CORRELATION)/ports.csv \
	      $(OPENROAD) scripts/port_table.tcl > /dev/null || exit 1; \
	  done; \
	done
	python3 scripts/correlate.py slack $(CORRELATION)/final_slow.csv \
	  $(foreach stage,$(CORRELATION_STAGES),$(word 1,$(subst :, ,$(stage)))=$(CORRELATION)/$(word 1,$(subst :, ,$(stage)))_slow.csv) \
	  | tee $(CORRELATION)/setup.txt
	python3 scripts/correlate.py slack $(CORRELATION)/final_fast.csv \
	  $(foreach stage,$(CORRELATION_STAGES),$(word 1,$(subst :, ,$(stage)))=$(CORRELATION)/$(word 1,$(subst :, ,$(stage)))_fast.csv) \
	  | tee $(CORRELATION)/hold.txt
	python3 scripts/correlate.py clock $(CORRELATION)/clock_final.csv cts=$(CORRELATION)/clock_cts.csv \
	  | tee $(CORRELATION)/clock.txt
	column -t -s, $(CORRELATION)/ports.csv | tee $(CORRELATION)/ports.txt

# ============================================================================
# Power by part
# ============================================================================

# The sign-off's instance power table split into the root gates, the stubs
# and trunks, the regional gates with their leaf trees, the ungated
# branches, registers, logic, SRAMs and leakage. It reads the database and
# table that it is given and builds neither.
POWER_DB      ?= $(IRC_PD)/final.odb
POWER_TSV     ?= build/signoff/irc/power/instances.tsv
POWER_TABLE   ?= build/power/parts.rst
POWER_MAP     := $(basename $(POWER_TABLE)).map
POWER_FAULTS  := build/power/faults
POWER_THREADS := 4

.PHONY: power-parts power-parts-fault

power-parts:
	@mkdir -p $(dir $(POWER_TABLE))
	IRC_THREADS=$(POWER_THREADS) IRC_POWER_DB=$(POWER_DB) IRC_POWER_MAP=$(POWER_MAP) \
	  openroad -no_init -exit -threads $(POWER_THREADS) scripts/power_parts.tcl
	python3 scripts/power_parts.py $(POWER_MAP) $(POWER_TSV) $(POWER_TABLE)

# The same table with one gate's row taken out, and with its last column
# dropped. This target succeeds only when the script fails on both, naming
# the instance and the column.
power-parts-fault: power-parts
	@rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)
	for case in drop_row drop_column; do \
	  sed -f tests/cases/power/$$case.sed $(POWER_TSV) > $(POWER_FAULTS)/$$case.tsv; \
	  ! cmp -s $(POWER_TSV) $(POWER_FAULTS)/$$case.tsv || exit 1; \
	  python3 scripts/power_parts.py $(POWER_MAP) $(POWER_FAULTS)/$$case.tsv $(POWER_FAULTS)/$$case.rst \
	    > $(POWER_FAULTS)/$$case.log 2>&1 && exit 1; \
	  cat $(POWER_FAULTS)/$$case.log; \
	  test ! -e $(POWER_FAULTS)/$$case.rst || exit 1; \
	done
	grep -q '^power_parts: u_gate_vin.u_icg of the database is missing from the power table$$' $(POWER_FAULTS)/drop_row.log
	grep -q '^power_parts: .*: no column total_w$$' $(POWER_FAULTS)/drop_column.log

# ============================================================================
# Sign-off
# ============================================================================

# The project's own checks, beside the signoff command
OWN_CHECKS := bench bench-idle-fault bench-root-open-fault bench-root-closed-fault bench-reset-mask-fault check clock clock-final top-metal \
              top-metal-fault scan-shift scan-shift-fault xcheck xcheck-fault views-check views-fault formal formal-fault \
              power-parts-fault reset-paths reset-paths-fault

.PHONY: signoff
signoff: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# Coverage and mutants join once every bench run passes
CI_SIGNOFF := lock,design,bench,coverage,mutants

.PHONY: ci
ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF)
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory place early check IRC_QUICK=1

# ============================================================================
# Housekeeping
# ============================================================================

.PHONY: clean
clean:
	rm -rf $(STAMPS) $(SYNTH_WORK) $(IRC_PD)

# ============================================================================
# Pin map
# ============================================================================

# Pin map of the final layout for the integration notes, regenerated into
# doc/ and committed with its script
.PHONY: pin-map
pin-map: final
	IRC_THREADS=1 openroad -no_init -exit -threads 1 scripts/pin_map.tcl
