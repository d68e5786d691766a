# ----------------------------------------------------------------------------
# mutant_equiv.mk : port equivalence of mutated netlists
# ----------------------------------------------------------------------------

MUTANT_DIR       := build/mutants
MUTANT_THREADS   ?= 3
MUTANT_SURVIVORS := 0 2 5 14 24 101
MUTANT_CAUGHT    := 96 1
MUTANT_SHALLOW   := 96

# The reset is held for the specification's minimum of 8 cycles. A mutant
# that the check cannot settle in the wall budget ends as exit 2.
MUTANT_RESET_CYCLES ?= 8
MUTANT_WALL         ?= 1800

.PHONY: mutant-proofs mutant-proofs-fault
.PRECIOUS: $(MUTANT_DIR)/%/src.done $(MUTANT_DIR)/%/synth/$(DESIGN).v

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Each mutant is a copy of the RTL with its patch; "base" is the RTL as it
# stands, the control of every proof.
$(MUTANT_DIR)/base/src.done: $(RTL_FILES)
	rm -rf $(MUTANT_DIR)/base/src
	mkdir -p $(MUTANT_DIR)/base/src
	cp -r rtl $(MUTANT_DIR)/base/src/
	touch $@

$(MUTANT_DIR)/%/src.done: tests/mutants/mutant_%.patch $(RTL_FILES)
	rm -rf $(MUTANT_DIR)/$*/src
	mkdir -p $(MUTANT_DIR)/$*/src
	cp -r rtl $(MUTANT_DIR)/$*/src/
	patch --directory=$(MUTANT_DIR)/$*/src --strip=1 --forward --batch --no-backup-if-mismatch < $<
	touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The block's own script and settings, on the copy
$(MUTANT_DIR)/%/synth/$(DESIGN).v: $(MUTANT_DIR)/%/src.done constraints/flow.sdc tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_ENV) \
	    SYNTH_THREADS=$(MUTANT_THREADS) \
	    SYNTH_FILES="$(addprefix $(MUTANT_DIR)/$*/src/,$(RTL_FILES))" \
	    SYNTH_STAGES=$(@D)/stages \
	    SYNTH_REPORT_DIR=$(@D) \
	    SYNTH_NETLIST=$@ \
	    $(SYNTH_EXE) $(abspath tools/synth.tcl) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The mutated netlist against the unchanged RTL at the ports, in the job of
# the placed netlist's check. The exit code is kept, so that every mutant
# is reported before the targets below judge them.
$(MUTANT_DIR)/%/equiv.exit: $(MUTANT_DIR)/%/synth/$(DESIGN).v tools/equiv.py
	python3 tools/equiv.py --design $(DESIGN) --k $(K) --work $(abspath $(MUTANT_DIR))/$*/equiv \
	    --netlist $< --liberty $(SLOW_LIBS) --stages $(abspath $(MUTANT_DIR))/$*/synth/stages \
	    --rtl $(RTL_FILES) --threads $(MUTANT_THREADS) --wall $(MUTANT_WALL) \
	    --reset-cycles $(MUTANT_RESET_CYCLES) --trace > $(MUTANT_DIR)/$*/equiv.log 2>&1; \
	echo $$? > $@

# $(1) mutant names, $(2) file of their outcomes
define mutant_outcomes
	rm -f $(2); status=0; \
	for mutant in $(1); do \
	    python3 tools/equiv_outcome.py --work $(MUTANT_DIR)/$$mutant/equiv --label "mutant $$mutant" \
	        --exit $$(cat $(MUTANT_DIR)/$$mutant/equiv.exit) >> $(2) || status=1; \
	done; \
	cat $(2); exit $$status
endef

# The control and every survivor must prove equal (exit 0).
mutant-proofs: $(foreach mutant,base $(MUTANT_SURVIVORS),$(MUTANT_DIR)/$(mutant)/equiv.exit)
	$(call mutant_outcomes,base $(MUTANT_SURVIVORS),$(MUTANT_DIR)/survivors.txt)
	! grep -v ": exit 0 " $(MUTANT_DIR)/survivors.txt

# Mutants that the testbench catches are never proved equal, and the one
# with a difference at a port within a few cycles must be found different.
mutant-proofs-fault: $(foreach mutant,$(MUTANT_CAUGHT),$(MUTANT_DIR)/$(mutant)/equiv.exit)
	$(call mutant_outcomes,$(MUTANT_CAUGHT),$(MUTANT_DIR)/caught.txt)
	! grep ": exit 0 " $(MUTANT_DIR)/caught.txt
	grep -q "^mutant $(MUTANT_SHALLOW): exit 1 " $(MUTANT_DIR)/caught.txt
