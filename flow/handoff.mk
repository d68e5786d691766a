# ----------------------------------------------------------------------------
# handoff.mk : views of the routed block for chip integration
# ----------------------------------------------------------------------------

# The views are built from the final routed database and from the sign-off
# run's output on it: its parasitics, resolved constraints and IR tables.
HANDOFF_DIR           ?= build/handoff
HANDOFF_SIGNOFF       ?= build/signoff/$(DESIGN)-workload
HANDOFF_SIGNOFF_SHIFT ?= build/signoff/$(DESIGN)-shift
FINAL_ODB             ?= $(FINAL_RESULTS)/6_final.odb
FINAL_GDS             ?= $(FINAL_RESULTS)/6_final.gds

HANDOFF_CHECKS  = $(HANDOFF_DIR)/checks
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   = func shift capture

# IR tables of each workload
HANDOFF_WORKLOADS       = functional shift
HANDOFF_IR_functional   = $(HANDOFF_SIGNOFF)/ir
HANDOFF_IR_shift        = $(HANDOFF_SIGNOFF_SHIFT)/ir

# Cell and SRAM views of each corner
HANDOFF_LIBS_slow_1p08V_125C = $(SCRIPTS_SLOW_LIBS)
HANDOFF_LIBS_typ_1p20V_25C   = $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
HANDOFF_LIBS_fast_1p32V_m40C = $(SCRIPTS_FAST_LIBS)

# IR is judged at the typical corner's supply, against the locked limit
HANDOFF_SUPPLY_V = 1.20
HANDOFF_IR_LIMIT = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/$(DESIGN).limits.toml)

HANDOFF_LAYOUT     = $(addprefix $(HANDOFF_DIR)/layout/$(DESIGN).,odb def gds)
HANDOFF_ABSTRACT   = $(HANDOFF_DIR)/abstract/$(DESIGN).lef
HANDOFF_MODELS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/liberty/$(DESIGN)_$(corner).lib)
HANDOFF_NETLIST    = $(HANDOFF_DIR)/netlist/$(DESIGN).v $(HANDOFF_DIR)/netlist/$(DESIGN).chains
HANDOFF_PARASITICS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/parasitics/$(DESIGN)_$(corner).spef)
HANDOFF_SDC        = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/constraints/$(mode).sdc \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/constraints/$(mode)_$(corner).sdc))
HANDOFF_IR         = $(foreach workload,$(HANDOFF_WORKLOADS),$(foreach net,VDD VSS, \
                     $(addprefix $(HANDOFF_DIR)/ir/$(workload)/$(net).,voltage.csv current.csv png)))
HANDOFF_READS      = $(addprefix $(HANDOFF_CHECKS)/,read_layout.done read_timer.done read_netlist.done read_gds.done)

.PHONY: handoff handoff-views handoff-read handoff-faults pin-table ir-pictures exit-excerpts clock-arrivals \
        clock-arrivals-faults

handoff: handoff-views handoff-read handoff-faults

handoff-views: $(HANDOFF_LAYOUT) $(HANDOFF_ABSTRACT) $(HANDOFF_MODELS) $(HANDOFF_NETLIST) $(HANDOFF_PARASITICS) \
               $(HANDOFF_SDC) $(HANDOFF_IR)

handoff-read: $(HANDOFF_READS)

# ----------------------------------------------------------------------------
# Routed database, DEF and merged GDS, as signed off
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/layout/$(DESIGN).odb: $(FINAL_ODB)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/layout/$(DESIGN).def: $(FINAL_DEF)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/layout/$(DESIGN).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
$(HANDOFF_ABSTRACT): $(FINAL_ODB) flow/handoff_abstract.tcl
	mkdir -p $(@D) $(HANDOFF_CHECKS)
	ABSTRACT_ODB=$< ABSTRACT_LEF=$@ $(LAYOUT_CMD) flow/handoff_abstract.tcl > $(HANDOFF_CHECKS)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECKS)/abstract.log; rm -f $@; exit 1; }
	grep "^handoff_abstract:" $(HANDOFF_CHECKS)/abstract.log

# ----------------------------------------------------------------------------
# Liberty models in functional mode, one corner a session
# ----------------------------------------------------------------------------
# The driving cell of the constraints would be counted into every arc of the
# model, so the model's constraints leave it out.
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/liberty/func_model.sdc

$(HANDOFF_MODEL_SDC): constraints/func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	! grep -q "set_driving_cell" $@

$(HANDOFF_DIR)/liberty/$(DESIGN)_%.lib: $(HANDOFF_DIR)/parasitics/$(DESIGN)_%.spef $(HANDOFF_MODEL_SDC) $(FINAL_ODB) \
                                       flow/handoff_model.tcl
	mkdir -p $(@D) $(HANDOFF_CHECKS)
	MODEL_CORNER=$* MODEL_LIBS="$(HANDOFF_LIBS_$*)" MODEL_ODB=$(FINAL_ODB) MODEL_SPEF=$< \
	MODEL_SDC=$(HANDOFF_MODEL_SDC) MODEL_LIB=$@ \
	    $(LAYOUT_CMD) flow/handoff_model.tcl > $(HANDOFF_CHECKS)/model_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECKS)/model_$*.log; rm -f $@; exit 1; }
	grep "^handoff_model:" $(HANDOFF_CHECKS)/model_$*.log

# ----------------------------------------------------------------------------
# Scan-inserted netlist and chain definition
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/netlist/$(DESIGN).v: $(FINAL_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/netlist/$(DESIGN).chains: $(SCAN_CHAINS) $(FINAL_NETLIST) flow/handoff_chains.py
	mkdir -p $(@D)
	python3 flow/handoff_chains.py --chains $(SCAN_CHAINS) --netlist $(FINAL_NETLIST) --output $@

# ----------------------------------------------------------------------------
# Parasitics and constraints, as signed off
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/parasitics/$(DESIGN)_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# Each mode's constraints as committed, and as sign-off resolved them at each
# corner, with the mean clock arrivals written out as reference pins.
define handoff_sdc_rules
$(HANDOFF_DIR)/constraints/$(1).sdc: constraints/$(1).sdc
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/constraints/$(1)_$(corner).sdc: $(HANDOFF_SIGNOFF)/timing/$(1)/$(corner)/effective.sdc
	mkdir -p $$(@D)
	cp $$< $$@
)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(mode))))

# ----------------------------------------------------------------------------
# IR maps of both workloads
# ----------------------------------------------------------------------------
define handoff_ir_rules
$(HANDOFF_DIR)/ir/$(1)/%.voltage.csv: $(HANDOFF_IR_$(1))/%.voltage.csv
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/ir/$(1)/%.current.csv: $(HANDOFF_IR_$(1))/%.current.csv
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/ir/$(1)/%.png: $(HANDOFF_DIR)/ir/$(1)/%.voltage.csv $(FINAL_DEF) flow/handoff_ir_map.py
	python3 flow/handoff_ir_map.py --voltage $$< --net $$* --supply $(HANDOFF_SUPPLY_V) --limit $(HANDOFF_IR_LIMIT) \
	    --def $(FINAL_DEF) --png $$@ | sed "s/^/$(1) /"
endef
$(foreach workload,$(HANDOFF_WORKLOADS),$(eval $(call handoff_ir_rules,$(workload))))

# ----------------------------------------------------------------------------
# Read-back of the views
# ----------------------------------------------------------------------------
# The abstract and the models are read by the layout tool and by the timer,
# the netlist by the simulator and the GDS by KLayout.
HANDOFF_READ_ENV = READ_TECH_LEF=$(KIT_CELLS)/lef/sg13g2_tech.lef

# $(1) command, $(2) log, $(3) abstract, $(4) models
define handoff_read
	$(HANDOFF_READ_ENV) READ_LEF=$(3) READ_LIBS="$(4)" $(1) flow/handoff_read.tcl > $(2) 2>&1; status=$$?; \
	grep "^handoff_read:" $(2); test $$status -eq 0 && grep -q "^handoff_read: pass" $(2)
endef

$(HANDOFF_CHECKS)/read_layout.done: $(HANDOFF_ABSTRACT) $(HANDOFF_MODELS) flow/handoff_read.tcl
	mkdir -p $(@D)
	$(call handoff_read,$(LAYOUT_CMD),$(HANDOFF_CHECKS)/read_layout.log,$(HANDOFF_ABSTRACT),$(HANDOFF_MODELS))
	touch $@

$(HANDOFF_CHECKS)/read_timer.done: $(HANDOFF_ABSTRACT) $(HANDOFF_MODELS) flow/handoff_read.tcl
	mkdir -p $(@D)
	$(call handoff_read,$(TIMER_CMD),$(HANDOFF_CHECKS)/read_timer.log,$(HANDOFF_ABSTRACT),$(HANDOFF_MODELS))
	touch $@

# $(1) run name, $(2) netlist
define handoff_read_netlist
	printf '%s\n' $(2) $(KIT_MODELS) > $(HANDOFF_CHECKS)/$(1).f && \
	$(call SIM_ELAB,$(HANDOFF_CHECKS)/$(1).f,$(DESIGN)) > $(HANDOFF_CHECKS)/$(1).log 2>&1
endef

$(HANDOFF_CHECKS)/read_netlist.done: $(HANDOFF_DIR)/netlist/$(DESIGN).v
	mkdir -p $(@D)
	$(call handoff_read_netlist,read_netlist,$<) || { tail -5 $(HANDOFF_CHECKS)/read_netlist.log; exit 1; }
	echo "handoff_read: netlist elaborated"
	touch $@

# $(1) GDS, $(2) log
define handoff_read_gds
	klayout -b -r flow/handoff_gds.py -rd gds=$(1) -rd layout_def=$(FINAL_DEF) -rd top=$(DESIGN) > $(2) 2>&1; \
	status=$$?; grep "^handoff_gds:" $(2); test $$status -eq 0 && grep -q "^handoff_gds: pass" $(2)
endef

$(HANDOFF_CHECKS)/read_gds.done: $(HANDOFF_DIR)/layout/$(DESIGN).gds $(FINAL_DEF) flow/handoff_gds.py
	mkdir -p $(@D)
	$(call handoff_read_gds,$<,$(HANDOFF_CHECKS)/read_gds.log)
	touch $@

# ----------------------------------------------------------------------------
# Fault cases of the read-back
# ----------------------------------------------------------------------------
# Each view cut off halfway, and the netlist with one cell of a name that no
# library holds, must fail its read-back, and the chain definition must refuse
# a chain file with one register missing.
HANDOFF_FAULTS = $(HANDOFF_CHECKS)/faults

# $(1) file, $(2) cut copy
define handoff_cut
	head -c $$(( $$(stat -c %s $(1)) / 2 )) $(1) > $(2)
endef

handoff-faults: $(HANDOFF_ABSTRACT) $(HANDOFF_MODELS) $(HANDOFF_DIR)/netlist/$(DESIGN).v $(HANDOFF_DIR)/layout/$(DESIGN).gds
	mkdir -p $(HANDOFF_FAULTS)
	$(call handoff_cut,$(HANDOFF_ABSTRACT),$(HANDOFF_FAULTS)/cut.lef)
	$(call handoff_cut,$(firstword $(HANDOFF_MODELS)),$(HANDOFF_FAULTS)/cut.lib)
	! ( $(call handoff_read,$(LAYOUT_CMD),$(HANDOFF_FAULTS)/layout_cut_lef.log,$(HANDOFF_FAULTS)/cut.lef,$(HANDOFF_MODELS)) )
	! ( $(call handoff_read,$(TIMER_CMD),$(HANDOFF_FAULTS)/timer_cut_lef.log,$(HANDOFF_FAULTS)/cut.lef,$(HANDOFF_MODELS)) )
	! grep -q "^handoff_read: abstract" $(HANDOFF_FAULTS)/layout_cut_lef.log $(HANDOFF_FAULTS)/timer_cut_lef.log
	! ( $(call handoff_read,$(LAYOUT_CMD),$(HANDOFF_FAULTS)/layout_cut_lib.log,$(HANDOFF_ABSTRACT),$(HANDOFF_FAULTS)/cut.lib) )
	! ( $(call handoff_read,$(TIMER_CMD),$(HANDOFF_FAULTS)/timer_cut_lib.log,$(HANDOFF_ABSTRACT),$(HANDOFF_FAULTS)/cut.lib) )
	grep -q "^handoff_read: FAIL .*cut.lib can't be read" $(HANDOFF_FAULTS)/layout_cut_lib.log
	grep -q "^handoff_read: FAIL .*cut.lib can't be read" $(HANDOFF_FAULTS)/timer_cut_lib.log
	sed '0,/^ *sg13g2_buf_\([0-9]*\) /s//  sg13g2_buf_\1_unknown /' $(HANDOFF_DIR)/netlist/$(DESIGN).v > $(HANDOFF_FAULTS)/unknown_cell.v
	! cmp -s $(HANDOFF_DIR)/netlist/$(DESIGN).v $(HANDOFF_FAULTS)/unknown_cell.v
	! ( $(call handoff_read_netlist,faults/unknown_cell,$(HANDOFF_FAULTS)/unknown_cell.v) )
	grep -q "_unknown" $(HANDOFF_FAULTS)/unknown_cell.log
	$(call handoff_cut,$(HANDOFF_DIR)/layout/$(DESIGN).gds,$(HANDOFF_FAULTS)/cut.gds)
	! ( $(call handoff_read_gds,$(HANDOFF_FAULTS)/cut.gds,$(HANDOFF_FAULTS)/cut_gds.log) )
	awk '/^  / && !done {done = 1; next} {print}' $(SCAN_CHAINS) > $(HANDOFF_FAULTS)/short.chains
	! python3 flow/handoff_chains.py --chains $(HANDOFF_FAULTS)/short.chains --netlist $(FINAL_NETLIST) \
	    --output $(HANDOFF_FAULTS)/short.chains.out
	@echo "handoff-faults: every bad view failed its read-back"

# ----------------------------------------------------------------------------
# Pin table of the integration notes and the committed IR pictures
# ----------------------------------------------------------------------------
# Both come from a named run and are committed, so RUN must name it.
pin-table: $(FINAL_DEF) flow/pin_table.py
	test -n "$(RUN)" || { echo "pin-table: name the run, RUN=NAME"; exit 1; }
	python3 flow/pin_table.py --def $(FINAL_DEF) --run $(RUN) --output doc/integration_pins.inc

ir-pictures: $(filter %.png,$(HANDOFF_IR))
	test -n "$(RUN)" || { echo "ir-pictures: name the run, RUN=NAME"; exit 1; }
	for workload in $(HANDOFF_WORKLOADS); do for net in VDD VSS; do \
	    cp $(HANDOFF_DIR)/ir/$$workload/$$net.png runs/ir-$(RUN)-$$workload-$$net.png; \
	done; done

# ----------------------------------------------------------------------------
# Clock arrivals of the integration notes
# ----------------------------------------------------------------------------
# Functional mode, one corner a session, on the final DEF with sign-off's
# extraction at that corner. A missing parasitics file, and one cut off
# halfway, must each fail the run.
ARRIVAL_DIR     ?= build/clock_arrivals
ARRIVAL_THREADS ?= 3
ARRIVAL_TIMER    = openroad -exit -no_init -threads $(ARRIVAL_THREADS)
ARRIVAL_CORNERS  = slow fast
ARRIVAL_SPEF_slow = $(HANDOFF_SIGNOFF)/parasitics/slow_1p08V_125C.spef
ARRIVAL_SPEF_fast = $(HANDOFF_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
ARRIVAL_LIBS_slow = $(SCRIPTS_SLOW_LIBS)
ARRIVAL_LIBS_fast = $(SCRIPTS_FAST_LIBS)

# $(1) log name, $(2) corner, $(3) parasitics
define arrival_run
	ARRIVAL_CORNER=$(2) ARRIVAL_LIBS="$(ARRIVAL_LIBS_$(2))" ARRIVAL_LEFS="$(SCRIPTS_LEFS)" ARRIVAL_DEF=$(FINAL_DEF) \
	ARRIVAL_SPEF=$(3) ARRIVAL_SDC=constraints/func.sdc ARRIVAL_CHAINS=$(SCAN_CHAINS) ARRIVAL_SRAMS=$$(( $(K) + 3 )) \
	    $(ARRIVAL_TIMER) flow/clock_arrivals.tcl > $(ARRIVAL_DIR)/$(1).log 2>&1; status=$$?; \
	grep "^clock_arrivals:" $(ARRIVAL_DIR)/$(1).log; \
	test $$status -eq 0 && grep -q "^clock_arrivals: $(2) pass" $(ARRIVAL_DIR)/$(1).log
endef

clock-arrivals: $(FINAL_DEF) $(SCAN_CHAINS) flow/clock_arrivals.tcl
	mkdir -p $(ARRIVAL_DIR)
	status=0; \
	$(foreach corner,$(ARRIVAL_CORNERS),( $(call arrival_run,func_$(corner),$(corner),$(ARRIVAL_SPEF_$(corner))) ) || status=1;) \
	exit $$status

clock-arrivals-faults: $(FINAL_DEF) $(SCAN_CHAINS) flow/clock_arrivals.tcl
	mkdir -p $(ARRIVAL_DIR)
	! ( $(call arrival_run,fault_no_spef,slow,$(ARRIVAL_DIR)/missing.spef) )
	grep -q "^clock_arrivals: FAIL slow missing input ARRIVAL_SPEF" $(ARRIVAL_DIR)/fault_no_spef.log
	$(call handoff_cut,$(ARRIVAL_SPEF_slow),$(ARRIVAL_DIR)/cut.spef)
	! ( $(call arrival_run,fault_cut_spef,slow,$(ARRIVAL_DIR)/cut.spef) )
	grep -q "^clock_arrivals: FAIL slow \(parasitics not read\|[0-9]* drivers with loads have no parasitics\)" \
	    $(ARRIVAL_DIR)/fault_cut_spef.log
	rm -f $(ARRIVAL_DIR)/cut.spef

# ----------------------------------------------------------------------------
# Exit criteria excerpts of the final netlist
# ----------------------------------------------------------------------------
HANDOFF_SCRIPTS ?= $(SCRIPTS_DIR)

exit-excerpts: flow/exit_excerpts.py
	mkdir -p $(HANDOFF_DIR)
	python3 flow/exit_excerpts.py --commit "$$(git describe --always --dirty)" --netlist $(FINAL_NETLIST) \
	    --shift-log $(HANDOFF_SCRIPTS)/shift/final.log \
	    --edges-logs $(HANDOFF_SCRIPTS)/shift_edges/final_slow.log $(HANDOFF_SCRIPTS)/shift_edges/final_fast.log \
	    --bist-logs $(wildcard $(HANDOFF_SIGNOFF)/gatesim/final/run.test=bist.*.log) \
	    --report $(HANDOFF_SIGNOFF)/report.json --shift-report $(HANDOFF_SIGNOFF_SHIFT)/report.json \
	    --output $(HANDOFF_DIR)/exit_criteria.txt
