# ----------------------------------------------------------------------------
# Makefile : synthesis, layout and early sign-off of the block
# ----------------------------------------------------------------------------

SHELL  := /bin/bash
DESIGN := aralia_src
K      ?= 10

FLOW_DIR     := build/flow
SYNTH_DIR    := $(FLOW_DIR)/synth
ORFS_RESULTS := $(abspath $(FLOW_DIR))/results/ihp-sg13g2/$(DESIGN)/base
ORFS_LOGS    := $(abspath $(FLOW_DIR))/logs/ihp-sg13g2/$(DESIGN)/base
PLACED_DEF   := $(FLOW_DIR)/placed.def

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include flow/config.mk
include tools/tools.mk
include scripts/scripts.mk
include flow/handoff.mk
include tools/mutant_equiv.mk

TECH_LEF  := $(KIT_CELLS)/lef/sg13g2_tech.lef
SC_LEF    := $(KIT_CELLS)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(ADDITIONAL_LEFS)
SLOW_LIBS := $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

export FLOW_BUILD     := $(abspath $(FLOW_DIR))
export PROJECT_DIR
export SLOW_LIB_FILES := $(SLOW_LIBS)
export PLATFORM_DIR   := $(KIT_CELLS)

.PHONY: synth count outline floorplan place cts grt route gds layout-image signoff timing equiv early check-floorplan check-floorplan-faults \
        report-regions report-regions-faults check-place-faults pin-frame check-pin-frame-faults equiv-fault ci ci-layout ci-signoff ci-model ci-place ci-floorplan

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/$(DESIGN).v: $(RTL_FILES) constraints/flow.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# A flat netlist keeps unit names only on registers, so the cells are counted
# in a second run with the same settings that keeps each unit in place.
UNITS_DIR    := $(FLOW_DIR)/synth_units
UNIT_MODULES := clock_control pixel_input thin_stage skeleton_classifier graph_builder \
                rule_evaluator ahb_csr mbist_sequencer mbist_checker

count: $(SYNTH_DIR)/cell_count.rpt

$(UNITS_DIR)/$(DESIGN).v: $(RTL_FILES) constraints/flow.sdc tools/synth.tcl
	mkdir -p $(UNITS_DIR)
	$(SYNTH_UNITS_CMD) > $(UNITS_DIR)/synth.log 2>&1 || (tail -20 $(UNITS_DIR)/synth.log; exit 1)

$(SYNTH_DIR)/cell_count.rpt: $(UNITS_DIR)/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v flow/count_cells.py
	python3 flow/count_cells.py --netlist $< --flat $(SYNTH_DIR)/$(DESIGN).v --liberty $(SLOW_LIBS) > $@
	cat $@

# ----------------------------------------------------------------------------
# Layout through global placement
# ----------------------------------------------------------------------------
outline: $(FLOW_DIR)/outline.mk

# The die area goal is read from the locked limits, so that it stands once.
LIMITS        := signoff/$(DESIGN).limits.toml
DIE_AREA_GOAL  = $(shell python3 -c 'import tomllib; print(next(g["max"] for g in tomllib.load(open("$(LIMITS)", "rb"))["goal"] if g["figure"] == "die_area_um2"))')

$(FLOW_DIR)/outline.mk: $(SYNTH_DIR)/$(DESIGN).v flow/outline.tcl flow/config.mk $(LIMITS)
	DIE_AREA_GOAL=$(DIE_AREA_GOAL) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" SLOW_LIB_FILES="$(SLOW_LIBS)" \
	SYNTH_NETLIST=$< DESIGN_NAME=$(DESIGN) CORE_UTILIZATION_TARGET=$(CORE_UTILIZATION_TARGET) OUTLINE_MK=$@ \
	$(LAYOUT_CMD) flow/outline.tcl > $(FLOW_DIR)/outline.log 2>&1 || (tail -20 $(FLOW_DIR)/outline.log; exit 1)
	grep "^outline:" $(FLOW_DIR)/outline.log

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(DESIGN).v
	mkdir -p $(ORFS_RESULTS)
	cp $< $@

$(ORFS_RESULTS)/1_2_yosys.sdc: constraints/flow.sdc
	mkdir -p $(ORFS_RESULTS)
	cp $< $@

# The stock flow follows only its own results, so a change of the outline or
# of a flow script starts the layout again from the floorplan. Scripts of the
# clock tree and routing restart only their own stages.
LATE_SCRIPTS  := flow/pre_cts.tcl flow/clock_branches.tcl flow/chain_leaves.tcl flow/post_cts.tcl \
                 flow/mode_scenes.tcl flow/pre_global_route.tcl flow/post_route.tcl flow/report_stage.tcl \
                 flow/stage_def.tcl flow/report_density.tcl flow/report_regions.tcl
LAYOUT_INPUTS := $(FLOW_DIR)/outline.mk $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc \
                 $(filter-out $(LATE_SCRIPTS),$(wildcard flow/*.tcl)) flow/config.mk $(PIN_FRAME_DEF)

floorplan: $(FLOW_DIR)/floorplan.done

$(FLOW_DIR)/floorplan.done: $(LAYOUT_INPUTS)
	rm -f $(ORFS_RESULTS)/1_synth.* $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*
	$(ORFS_CMD) floorplan
	grep -h "^macro_place:\|^scan_swap:\|^pdn:" $(ORFS_LOGS)/2_*.log
	touch $@

place: $(FLOW_DIR)/place.done

PLACE_CHECK_ENV := TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF)

$(FLOW_DIR)/place.done: $(FLOW_DIR)/floorplan.done flow/check_place.tcl flow/report_density.tcl
	$(ORFS_CMD) place
	$(PLACE_CHECK_ENV) PLACE_DATABASE=$(ORFS_RESULTS)/3_place.odb PLACE_VIEWS=$(abspath $(FLOW_DIR)) \
	$(LAYOUT_CMD) flow/check_place.tcl > $(FLOW_DIR)/check_place.log 2>&1; status=$$?; \
	grep "^check_place:" $(FLOW_DIR)/check_place.log; test $$status -eq 0
	$(call density_report,3_place)
	touch $@

# Placed density of each channel and region of the floorplan
define density_report
	STAGE_DB=$(ORFS_RESULTS)/$(1).odb FLOORPLAN_AREAS=$(ORFS_RESULTS)/floorplan_areas.txt \
	    $(LAYOUT_CMD) flow/report_density.tcl > $(FLOW_DIR)/density_$(1).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/density_$(1).log; exit 1; }
	grep "^report_density:" $(FLOW_DIR)/density_$(1).log | tee $(FLOW_DIR)/density_$(1).rpt
endef

# Density, hold buffers and global route use of every channel and region at
# each stage of the layout in REGIONS_BUILD, which is read in place. Stages
# without global routes are routed in the report's own session. REGIONS_AREAS
# can give other boxes in the same form as the floorplan's areas.
REGIONS_BUILD   ?= build
REGIONS_DIR     ?= build/regions
REGIONS_STAGES  ?= 3_place 4_cts 5_1_grt 5_route
REGIONS_THREADS ?= 4
REGIONS_RESULTS  = $(REGIONS_BUILD)/flow/results/ihp-sg13g2/$(DESIGN)/base
REGIONS_AREAS   ?= $(REGIONS_RESULTS)/floorplan_areas.txt
REGIONS_FAULTS   = $(REGIONS_DIR)/faults

report-regions report-regions-faults: TOOL_THREADS = $(REGIONS_THREADS)

define regions_run
	REGIONS_DB=$(abspath $(1)) FLOORPLAN_AREAS=$(abspath $(2)) REGIONS_OUT=$(abspath $(3)) \
	    $(LAYOUT_CMD) flow/report_regions.tcl > $(3).log 2>&1
endef

report-regions:
	mkdir -p $(REGIONS_DIR)
	for stage in $(REGIONS_STAGES); do \
	    $(call regions_run,$(REGIONS_RESULTS)/$$stage.odb,$(REGIONS_AREAS),$(REGIONS_DIR)/$$stage) \
	        || { tail -5 $(REGIONS_DIR)/$$stage.log; exit 1; }; \
	    echo "report-regions: $$stage"; cat $(REGIONS_DIR)/$$stage.txt; \
	done

# Each bad input must stop the report with its own error: the areas file
# missing, the register-file band that bounds the free south-east missing,
# an area outside the core, and a routing layer without capacity.
define regions_fault
	$(4) $(call regions_run,$(REGIONS_RESULTS)/5_1_grt.odb,$(2),$(REGIONS_FAULTS)/$(1)); \
	    test $$? -ne 0 || { echo "report-regions-faults: $(1) passed"; exit 1; }
	grep -E "$(3)" $(REGIONS_FAULTS)/$(1).log \
	    || { echo "report-regions-faults: $(1) failed for another reason"; tail -3 $(REGIONS_FAULTS)/$(1).log; exit 1; }
endef

report-regions-faults:
	rm -rf $(REGIONS_FAULTS)
	mkdir -p $(REGIONS_FAULTS)
	test -f $(REGIONS_RESULTS)/5_1_grt.odb
	$(call regions_fault,missing-areas,$(REGIONS_FAULTS)/floorplan_areas.txt,FLW-0100.*missing input: FLOORPLAN_AREAS)
	grep -v "^south band|" $(REGIONS_RESULTS)/floorplan_areas.txt > $(REGIONS_FAULTS)/no_band.txt
	$(call regions_fault,no-band,$(REGIONS_FAULTS)/no_band.txt,FLW-0102.*no area named \"south band\")
	{ cat $(REGIONS_RESULTS)/floorplan_areas.txt; echo "beyond|u_graph|0|3000.00 30.24 3100.00 100.00"; } \
	    > $(REGIONS_FAULTS)/beyond.txt
	$(call regions_fault,beyond-core,$(REGIONS_FAULTS)/beyond.txt,FLW-0102.*area \"beyond\".*matches nothing)
	$(call regions_fault,layer-without-capacity,$(REGIONS_RESULTS)/floorplan_areas.txt,FLW-0104.*layer Metal1 has no capacity,MIN_ROUTING_LAYER=Metal1)

# The bad case holds one fault of each kind, and each must be reported.
PLACE_FAULTS := "warnings while reading the constraints" "unconstrained endpoints" \
                "is turned" "supply pins are unconnected"

check-place-faults:
	mkdir -p $(FLOW_DIR)
	$(PLACE_CHECK_ENV) PLACE_DATABASE=tests/floorplan/bad_place.def FLOW_SDC=tests/floorplan/bad_place.sdc \
	$(LAYOUT_CMD) flow/check_place.tcl > $(FLOW_DIR)/check_place_faults.log 2>&1; test $$? -eq 1
	for fault in $(PLACE_FAULTS); do \
	    grep "^check_place: FAIL .*$$fault" $(FLOW_DIR)/check_place_faults.log || { echo "check_place missed: $$fault"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Pin frame of release 1.2
# ----------------------------------------------------------------------------
# The layout keeps the pins and outline of release 1.2. The frame is written
# from that release's final DEF, given as RELEASE_DEF, and committed.
FRAME_RELEASE := 1.2
FRAME_RUN     := eco-k10-a
FRAME_COMMIT  := 3133ce1
FRAME_FAULTS  := $(FLOW_DIR)/frame_faults

pin-frame:
	test -n "$(RELEASE_DEF)" || { echo "pin-frame: give RELEASE_DEF, the final DEF of release $(FRAME_RELEASE)"; exit 1; }
	python3 flow/pin_frame.py --def $(RELEASE_DEF) --release $(FRAME_RELEASE) --run $(FRAME_RUN) \
	    --commit $(FRAME_COMMIT) --output $(PIN_FRAME_DEF)

# A frame without pins, or with a pin that has no place, must be refused.
define frame_run
	python3 flow/pin_frame.py --def $(1) --release test --run test --commit test --output $(FRAME_FAULTS)/frame.def
endef

check-pin-frame-faults:
	mkdir -p $(FRAME_FAULTS)
	$(call frame_run,tests/floorplan/frame_good.def)
	sed '/^PINS/,/^END PINS/d' tests/floorplan/frame_good.def > $(FRAME_FAULTS)/no_pins.def
	! $(call frame_run,$(FRAME_FAULTS)/no_pins.def) > $(FRAME_FAULTS)/no_pins.log
	grep "^pin_frame: FAIL .*no PINS section" $(FRAME_FAULTS)/no_pins.log
	sed 's/+ PLACED ( 360 360000 ) N ;/;/' tests/floorplan/frame_good.def > $(FRAME_FAULTS)/unplaced.def
	! cmp -s tests/floorplan/frame_good.def $(FRAME_FAULTS)/unplaced.def
	! $(call frame_run,$(FRAME_FAULTS)/unplaced.def) > $(FRAME_FAULTS)/unplaced.log
	grep "^pin_frame: FAIL .*is not placed" $(FRAME_FAULTS)/unplaced.log

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
# Each stage starts again when its own hooks change, since the stock flow
# follows only its results.
MODES        := func shift capture
FAST_LIBS    := $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
CORNERS_TIMED := slow fast

# Each mode and corner is timed in a session of its own, by the open timer
# that sign-off runs.
TIMER_CMD := openroad -exit -no_init -threads $(TOOL_THREADS)

define stage_report
	STAGE_DB=$(ORFS_RESULTS)/$(1).odb STAGE_DEF=$(FLOW_DIR)/$(1).def $(LAYOUT_CMD) flow/stage_def.tcl > /dev/null
	for mode in $(MODES); do for corner in $(CORNERS_TIMED); do \
	    STAGE=$(1) STAGE_DEF=$(FLOW_DIR)/$(1).def TIMING_MODE=$$mode TIMING_CORNER=$$corner FAST_LIB_FILES="$(FAST_LIBS)" \
	    $(PLACE_CHECK_ENV) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	        $(TIMER_CMD) flow/report_stage.tcl > $(FLOW_DIR)/report_$(1)_$${mode}_$${corner}.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/report_$(1)_$${mode}_$${corner}.log; exit 1; }; \
	done; done
	grep -h "^report_stage:" $(FLOW_DIR)/report_$(1)_*.log | tee $(FLOW_DIR)/report_$(1).rpt
endef
FINAL_DIR    := $(FLOW_DIR)/final

cts: $(FLOW_DIR)/cts.done

STAGE_SCRIPTS := flow/report_stage.tcl flow/stage_def.tcl

$(FLOW_DIR)/cts.done: $(FLOW_DIR)/place.done flow/pre_cts.tcl flow/clock_branches.tcl flow/chain_leaves.tcl \
                      flow/post_cts.tcl flow/mode_scenes.tcl $(STAGE_SCRIPTS)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_CMD) cts
	grep -h "^clock_branches:" $(ORFS_LOGS)/4_1_cts.log
	$(call stage_report,4_cts)
	touch $@

grt: $(FLOW_DIR)/grt.done

$(FLOW_DIR)/grt.done: $(FLOW_DIR)/cts.done flow/fastroute.tcl flow/pre_global_route.tcl flow/mode_scenes.tcl
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_CMD) grt
	grep -h "GRT-9011\|GRT-0018\|antenna violations" $(ORFS_LOGS)/5_1_grt.log
	touch $@

route: $(FLOW_DIR)/route.done

$(FLOW_DIR)/route.done: $(FLOW_DIR)/grt.done flow/post_route.tcl flow/mode_scenes.tcl $(ROUTED_REPAIR_SCRIPT)
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	$(ORFS_CMD) route
	$(call stage_report,5_route)
	touch $@

gds: $(FLOW_DIR)/gds.done

$(FLOW_DIR)/gds.done: $(FLOW_DIR)/route.done
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS_CMD) finish
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN).v
	cp $(ORFS_RESULTS)/scan_chains.txt $(FINAL_DIR)/$(DESIGN).chains
	touch $@

layout-image: $(FINAL_DIR)/layout.png

# The floorplan picture and the wire use beside it, from the final DEF
$(FINAL_DIR)/layout.png: $(FLOW_DIR)/gds.done flow/layout_image.py
	python3 flow/layout_image.py --def $(ORFS_RESULTS)/6_final.def --areas $(ORFS_RESULTS)/floorplan_areas.txt \
	    --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --floorplan $@ --wiring $(FINAL_DIR)/wiring.png

# ----------------------------------------------------------------------------
# Sign-off of the routed block
# ----------------------------------------------------------------------------
# The whole sign-off runs with the functional workload, then power and IR
# again with the shift workload in a folder of their own, then the project's
# own checks of the final netlist and layout, the hand-off views and the
# excerpts of the exit criteria. All run, and the make fails if any fails.
# SIGNOFF_FLAGS passes --release and --record to the whole run.
SIGNOFF_FLAGS ?=

signoff: $(FLOW_DIR)/gds.done $(FINAL_DIR)/layout.png
	signoff run signoff/$(DESIGN).toml -j $(TOOL_THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	signoff run signoff/$(DESIGN).toml -j $(TOOL_THREADS) -D workload=shift -D power_mode=shift \
	    --only power,ir --out build/signoff/$(DESIGN)-shift || status=1; \
	$(MAKE) --no-print-directory -k check-scripts || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory exit-excerpts || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Placed timing by mode
# ----------------------------------------------------------------------------
timing: place
	for mode in $(MODES); do \
	    TIMING_MODE=$$mode $(LAYOUT_CMD) flow/report_modes.tcl > $(FLOW_DIR)/timing_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/timing_$$mode.log; exit 1; }; \
	done
	grep -h "^report_modes:" $(addprefix $(FLOW_DIR)/timing_,$(addsuffix .log,$(MODES))) > $(FLOW_DIR)/timing.rpt
	{ echo "# Generated by make timing from flow/report_modes.tcl: placed, slow corner, ideal clocks"; \
	  grep "WNS" $(FLOW_DIR)/timing.rpt; \
	  for mode in $(MODES); do grep "^report_modes: *$$mode *slack" $(FLOW_DIR)/timing.rpt | head -10; done; \
	} | tee $(FLOW_DIR)/timing_summary.txt

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
equiv: place
	$(EQUIV_CMD) --design $(DESIGN) --k $(K) --work $(abspath $(FLOW_DIR))/equiv \
	    --netlist $(FLOW_DIR)/placed.v --liberty $(SLOW_LIBS) --stages $(abspath $(SYNTH_DIR))/stages \
	    --rtl $(RTL_FILES)

# The placed netlist with hreadyout and hresp swapped at their output
# buffers must be found different (exit 1).
equiv-fault: place
	sed -e 's/\.X(hresp))/.X(swapped))/; s/\.X(hreadyout))/.X(hresp))/; s/\.X(swapped))/.X(hreadyout))/' \
	    $(FLOW_DIR)/placed.v > $(FLOW_DIR)/placed_fault.v
	! cmp -s $(FLOW_DIR)/placed.v $(FLOW_DIR)/placed_fault.v
	$(EQUIV_CMD) --design $(DESIGN) --k $(K) --work $(abspath $(FLOW_DIR))/equiv_fault \
	    --netlist $(FLOW_DIR)/placed_fault.v --liberty $(SLOW_LIBS) --stages $(abspath $(SYNTH_DIR))/stages \
	    --rtl $(RTL_FILES); test $$? -eq 1

# ----------------------------------------------------------------------------
# Early sign-off and floorplan rules
# ----------------------------------------------------------------------------
early: place
	signoff run signoff/$(DESIGN).toml -j $(TOOL_THREADS) --early $(PLACED_DEF)

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk $(FLOW_DIR)/outline.mk \
	    --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS)

# Each bad input must fail the check for the reason named in its file name.
check-floorplan-faults:
	python3 tests/floorplan/run_faults.py --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The sign-off command's checks of the sources run beside the layout steps,
# which follow each other, with the cores shared between the two. A failed
# step fails the make, and the steps that do not rest on it still run, so
# that one run shows every failure.
CI_LAYOUT_STEPS := ci-model ci-place equiv early ci-floorplan ci-scripts
CI_SIGNOFF_JOBS := 7

ci:
	mkdir -p $(FLOW_DIR)
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target ci-signoff ci-layout

ci-layout:
	$(MAKE) --no-print-directory -k -j 1 $(CI_LAYOUT_STEPS)

ci-signoff:
	signoff run signoff/$(DESIGN).toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants

ci-model:
	python3 -m pytest tests/model -q
	python3 model/check_cases.py

ci-place: place check-place-faults

ci-floorplan: check-floorplan check-floorplan-faults

# The own checks' fault cases need no layout, so CI runs them all but the
# shift simulation's, which needs the final netlist.
ci-scripts: check-reset-x-faults check-reset-skew-faults check-chains-faults check-shift-edges-faults check-utilization-faults \
            check-pair-runs-faults check-dense-runs-faults check-bound-faults check-search-cases-faults cover-faults \
            check-pin-frame-faults check-spare-list-faults check-free-ends-faults
