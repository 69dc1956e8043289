# ============================================================================
# formal.mk
# Equivalence proofs of the surviving mutants
# ============================================================================

# Paths are from the project root. sby exits with 0 only on a pass, so a
# failed, undecided or timed-out proof stops the target.

FORMAL_SOURCES := tests/formal
FORMAL_CASES   := tests/cases/formal
FORMAL_WORK    := build/formal
FORMAL_SBY     := cd $(FORMAL_SOURCES) && sby -f --prefix ../../$(FORMAL_WORK)

FORMAL_MODELS  := $(FORMAL_SOURCES)/cell_models.sv $(FORMAL_SOURCES)/sram_model.sv $(FORMAL_SOURCES)/sram_free.sv
FORMAL_RTL     := $(sort $(wildcard rtl/*.sv))

# ============================================================================
# Mutants
# ============================================================================

# Each mutant is a sed script on a copy of one RTL file. The number of
# changed lines is checked, so a script that no longer matches fails.
FORMAL_MUTANT_22    := $(FORMAL_WORK)/survivor_22/irc_sweep_weights_mutant.sv
FORMAL_MUTANT_108   := $(FORMAL_WORK)/survivor_108/irc_bank_mutant.sv
FORMAL_MUTANT_109   := $(FORMAL_WORK)/survivor_109/irc_writer_mutant.sv
FORMAL_MUTANT_FAULT := $(FORMAL_WORK)/fault/irc_bank_mutant.sv

$(FORMAL_MUTANT_22): rtl/irc_sweep_weights.sv $(FORMAL_CASES)/survivor_22.sed
	mkdir -p $(@D)
	sed -f $(FORMAL_CASES)/survivor_22.sed $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" -eq 8 || (rm -f $@; false)

$(FORMAL_MUTANT_108): rtl/irc_bank.sv $(FORMAL_CASES)/survivor_108.sed
	mkdir -p $(@D)
	sed -f $(FORMAL_CASES)/survivor_108.sed $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" -eq 8 || (rm -f $@; false)

$(FORMAL_MUTANT_109): rtl/irc_writer.sv $(FORMAL_CASES)/survivor_109.sed
	mkdir -p $(@D)
	sed -f $(FORMAL_CASES)/survivor_109.sed $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" -eq 4 || (rm -f $@; false)

$(FORMAL_MUTANT_FAULT): rtl/irc_bank.sv $(FORMAL_CASES)/fault_return_flag.sed
	mkdir -p $(@D)
	sed -f $(FORMAL_CASES)/fault_return_flag.sed $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" -eq 4 || (rm -f $@; false)

# ============================================================================
# Proofs
# ============================================================================

# One pass file per sby task, written only when the task passed
FORMAL_PASSES := $(FORMAL_WORK)/weights_survivor_22.pass \
                 $(FORMAL_WORK)/weights_cover.pass \
                 $(FORMAL_WORK)/bank_survivor_108.pass \
                 $(FORMAL_WORK)/bank_cover_108.pass \
                 $(FORMAL_WORK)/writer_survivor_109.pass \
                 $(FORMAL_WORK)/writer_cover.pass \
                 $(FORMAL_WORK)/bank_survivor_109.pass \
                 $(FORMAL_WORK)/bank_cover_109.pass \
                 $(FORMAL_WORK)/environment_places.pass \
                 $(FORMAL_WORK)/environment_window.pass \
                 $(FORMAL_WORK)/environment_cover.pass

FORMAL_WEIGHTS     := $(FORMAL_SOURCES)/weights.sby $(FORMAL_SOURCES)/weights_miter.sv $(FORMAL_MODELS) $(FORMAL_RTL) $(FORMAL_MUTANT_22)
FORMAL_BANK        := $(FORMAL_SOURCES)/bank.sby $(FORMAL_SOURCES)/bank_miter.sv $(FORMAL_MODELS) $(FORMAL_RTL)
FORMAL_WRITER      := $(FORMAL_SOURCES)/writer.sby $(FORMAL_SOURCES)/writer_miter.sv $(FORMAL_MODELS) $(FORMAL_RTL) $(FORMAL_MUTANT_109)
FORMAL_ENVIRONMENT := $(FORMAL_SOURCES)/environment.sby $(FORMAL_SOURCES)/environment_check.sv $(FORMAL_MODELS) $(FORMAL_RTL)

$(FORMAL_WORK)/weights_%.pass: $(FORMAL_WEIGHTS)
	rm -f $@
	$(FORMAL_SBY)/weights weights.sby $*
	touch $@

$(FORMAL_WORK)/bank_survivor_108.pass $(FORMAL_WORK)/bank_cover_108.pass: $(FORMAL_MUTANT_108)

$(FORMAL_WORK)/bank_%.pass: $(FORMAL_BANK)
	rm -f $@
	$(FORMAL_SBY)/bank bank.sby $*
	touch $@

$(FORMAL_WORK)/writer_%.pass: $(FORMAL_WRITER)
	rm -f $@
	$(FORMAL_SBY)/writer writer.sby $*
	touch $@

# The window task assumes the place lemmas, so it counts only after the
# places task has proved them
$(FORMAL_WORK)/environment_window.pass: $(FORMAL_WORK)/environment_places.pass

# pdr's parameter line (the one with SolveAll, which reads no either way)
# shows TimeMax = 0 only with the anytime schedule off. sby passes its own
# -l, so a proof whose log lacks that line or gives another TimeMax fails.
FORMAL_PDR_TASKS := places window

$(FORMAL_PDR_TASKS:%=$(FORMAL_WORK)/environment_%.pass): $(FORMAL_WORK)/environment_%.pass: $(FORMAL_ENVIRONMENT)
	rm -f $@
	$(FORMAL_SBY)/environment environment.sby $*
	grep '^VarMax = .* SolveAll = ' $(FORMAL_WORK)/environment_$*/engine_0/logfile.txt | grep -q ' TimeMax = 0\. ' \
	  || { echo "environment_$*: pdr ran with a time limit (anytime schedule) or printed no parameters"; exit 1; }
	touch $@

$(FORMAL_WORK)/environment_%.pass: $(FORMAL_ENVIRONMENT)
	rm -f $@
	$(FORMAL_SBY)/environment environment.sby $*
	touch $@

.PHONY: formal formal-fault
formal: $(FORMAL_PASSES)
	@grep -h 'DONE' $(patsubst %.pass,%/logfile.txt,$(FORMAL_PASSES))

# The bank proof must fail on a mutant that changes the return flags, with
# a counterexample (sby exit code 2) and not an error or a time-out
formal-fault: $(FORMAL_MUTANT_FAULT) $(FORMAL_BANK)
	status=0; $(FORMAL_SBY)/bank bank.sby fault || status=$$?; test $$status -eq 2
	grep 'failed assertion' $(FORMAL_WORK)/bank_fault/logfile.txt
