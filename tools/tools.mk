# ----------------------------------------------------------------------------
# tools.mk : synthesis, layout and equivalence tool commands
# ----------------------------------------------------------------------------

SYNTH_EXE     ?= gatesyn
LAYOUT_EXE    ?= /usr/local/bin/laypnr
TOOL_THREADS  ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Scan flops come from the scan swap after the floorplan, delay cells only
# from hold repair, and clock gates only from the RTL.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                 sg13g2_sdf* sg13g2_dlygate*

SYNTH_ENV = SYNTH_THREADS=$(TOOL_THREADS) \
            SYNTH_LIBS="$(SLOW_LIBS)" \
            TECH_LEF=$(TECH_LEF) \
            SC_LEF=$(SC_LEF) \
            SYNTH_MACRO_LEFS="$(SRAM_LEFS)" \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
            SYNTH_PARAMETERS="K $(K)" \
            DESIGN_TOP=$(DESIGN) \
            SYNTH_FILES="$(RTL_FILES)" \
            SIGNOFF_SDC_DIR=/opt/signoff \
            SYNTH_SDC=$(abspath constraints/flow.sdc) \
            SYNTH_STAGES=$(SYNTH_DIR)/stages \
            SYNTH_REPORT_DIR=$(SYNTH_DIR) \
            SYNTH_NETLIST=$(SYNTH_DIR)/$(DESIGN).v

SYNTH_CMD = $(SYNTH_ENV) $(SYNTH_EXE) $(abspath tools/synth.tcl)

# The counting run keeps the unit modules in place and writes elsewhere.
SYNTH_UNITS_CMD = $(SYNTH_ENV) \
                  SYNTH_KEEP_MODULES="$(UNIT_MODULES)" \
                  SYNTH_STAGES=$(UNITS_DIR)/stages \
                  SYNTH_REPORT_DIR=$(UNITS_DIR) \
                  SYNTH_NETLIST=$(UNITS_DIR)/$(DESIGN).v \
                  $(SYNTH_EXE) $(abspath tools/synth.tcl)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stock flow runs every layout step in the layout tool, from the
# synthesized netlist; it redoes synthesis unless its two results are marked
# as made.
ROUTED_REPAIR_SCRIPT = tools/routed_repair.tcl

ORFS_ENV = OPENROAD_EXE=$(LAYOUT_EXE) \
           NUM_CORES=$(TOOL_THREADS) \
           ROUTED_REPAIR_TCL=$(abspath $(ROUTED_REPAIR_SCRIPT)) \
           SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(DESIGN).v)

ORFS_CMD = $(ORFS_ENV) $(MAKE) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/config.mk) \
           WORK_HOME=$(abspath $(FLOW_DIR)) \
           -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

LAYOUT_CMD = $(LAYOUT_EXE) -exit -no_init -threads $(TOOL_THREADS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The reference is the RTL read as word-level cells; scan_out is tied low in
# the RTL and driven by the chains in the layout, so it is compared in neither.
# The check must answer within the wall budget, or it fails.
EQUIV_WALL = 300

EQUIV_CMD = python3 tools/equiv.py --threads $(TOOL_THREADS) --wall $(EQUIV_WALL)

# ----------------------------------------------------------------------------
# Hold triage
# ----------------------------------------------------------------------------
# The routed repair's view of hold at the fast corner, in the flow's repair
# scenes (every mode at both corners, as the repair loads them), one session
# for each mode's fast scene and one for all scenes together, on the routed
# database of HOLD_TRIAGE_BUILD; then the breakdown against that build's
# sign-off.
# Results go to HOLD_TRIAGE_DIR, never into the build that is read.
HOLD_TRIAGE_BUILD   ?= build
HOLD_TRIAGE_DIR     ?= build/hold_triage
HOLD_TRIAGE_THREADS ?= 4
HOLD_TRIAGE_PRICING ?= selective
HOLD_TRIAGE_RESULTS  = $(HOLD_TRIAGE_BUILD)/flow/results/ihp-sg13g2/$(DESIGN)/base
HOLD_TRIAGE_DB       = $(HOLD_TRIAGE_RESULTS)/5_2_route.odb

HOLD_TRIAGE_ENV = PLATFORM_DIR=$(KIT_CELLS) \
                  HOLD_TRIAGE_SCENES=$(abspath flow/mode_scenes.tcl) \
                  MODE_SDC_DIR=$(abspath constraints) \
                  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
                  HOLD_TRIAGE_SLOW_LIBS="$(SLOW_LIBS)" \
                  HOLD_TRIAGE_FAST_LIBS="$(FAST_LIBS)" \
                  HOLD_TRIAGE_PRICING=$(HOLD_TRIAGE_PRICING) \
                  HOLD_TRIAGE_DB=$(abspath $(HOLD_TRIAGE_DB))

HOLD_TRIAGE_CMD = python3 tools/hold_triage.py \
                  --routed-repair tools/routed_repair.tcl \
                  --lef $(SC_LEF) $(SRAM_LEFS)

# Each repair view as name=scene of the flow's repair scenes: each mode's
# fast scene, and all scenes together as the repair itself sees them
HOLD_TRIAGE_VIEWS = func=fast shift=shift_fast capture=capture_fast flow=all

.PHONY: hold-triage hold-triage-faults

hold-triage:
	@test -f $(HOLD_TRIAGE_DB) || { echo "hold-triage: no routed database $(HOLD_TRIAGE_DB)"; exit 1; }
	mkdir -p $(HOLD_TRIAGE_DIR)
	for view in $(HOLD_TRIAGE_VIEWS); do \
	    name=$${view%%=*}; log=$(HOLD_TRIAGE_DIR)/repair_$${name}_fast.log; \
	    $(HOLD_TRIAGE_ENV) HOLD_TRIAGE_SCENE=$${view#*=} HOLD_TRIAGE_SDC="repair scenes, $${view#*=}" \
	        HOLD_TRIAGE_OUT=$(abspath $(HOLD_TRIAGE_DIR))/repair_$${name}_fast.tsv \
	        $(LAYOUT_EXE) -exit -no_init -threads $(HOLD_TRIAGE_THREADS) tools/hold_triage.tcl \
	        > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    tail -1 $$log; \
	done
	$(HOLD_TRIAGE_CMD) --build $(HOLD_TRIAGE_BUILD) --repair-view $(HOLD_TRIAGE_DIR) \
	    --csv $(HOLD_TRIAGE_DIR)/hold_buffers.csv --tables $(HOLD_TRIAGE_DIR)/hold_tables.csv \
	    --summary $(HOLD_TRIAGE_DIR)/summary.txt

# Each fault case: a copy of the inputs, made of links into the build read,
# with one input removed or cut, on which the triage must stop with its error.
HOLD_TRIAGE_FAULTS = $(HOLD_TRIAGE_DIR)/faults
HOLD_TRIAGE_LOGS   = flow/logs/ihp-sg13g2/$(DESIGN)/base
HOLD_TRIAGE_INPUTS = flow/placed.def flow/4_cts.def flow/5_route.def \
                     $(foreach log,4_1_cts 5_1_grt 5_2_route,$(HOLD_TRIAGE_LOGS)/$(log).log) \
                     flow/results/ihp-sg13g2/$(DESIGN)/base/floorplan_areas.txt \
                     $(foreach mode,$(MODES),$(foreach corner,fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C, \
                         signoff/aralia_src-workload/timing/$(mode)/$(corner)/sta.tsv))
HOLD_TRIAGE_CASES  = missing-routed-log routed-rounds-cut missing-areas \
                     signoff-hold-cut repair-view-short

hold-triage-faults:
	@test -f $(HOLD_TRIAGE_DIR)/repair_flow_fast.tsv || { echo "hold-triage-faults: run make hold-triage first"; exit 1; }
	rm -rf $(HOLD_TRIAGE_FAULTS)
	@for fault in $(HOLD_TRIAGE_CASES); do \
	    shadow=$(abspath $(HOLD_TRIAGE_FAULTS))/$$fault; \
	    for input in $(HOLD_TRIAGE_INPUTS); do \
	        mkdir -p $$shadow/build/$$(dirname $$input); \
	        ln -s $(abspath $(HOLD_TRIAGE_BUILD))/$$input $$shadow/build/$$input; \
	    done; \
	    mkdir -p $$shadow/views; \
	    for view in $(MODES) flow; do \
	        ln -s $(abspath $(HOLD_TRIAGE_DIR))/repair_$${view}_fast.tsv $$shadow/views/; \
	    done; \
	    log=$$shadow/build/$(HOLD_TRIAGE_LOGS)/5_2_route.log; \
	    table=$$shadow/build/signoff/aralia_src-workload/timing/capture/fast_1p32V_m40C/sta.tsv; \
	    view=$$shadow/views/repair_shift_fast.tsv; \
	    case $$fault in \
	        missing-routed-log) rm $$log; expect="missing input .*5_2_route.log";; \
	        routed-rounds-cut)  rm $$log; grep -v "RCX-0911" $(HOLD_TRIAGE_BUILD)/$(HOLD_TRIAGE_LOGS)/5_2_route.log > $$log; \
	                            expect="routed repair has 0 kept rounds";; \
	        missing-areas)      rm $$shadow/build/flow/results/ihp-sg13g2/$(DESIGN)/base/floorplan_areas.txt; \
	                            expect="missing input .*floorplan_areas.txt";; \
	        signoff-hold-cut)   rm $$table; grep -Pv '^slack\tmin' $(HOLD_TRIAGE_BUILD)/signoff/aralia_src-workload/timing/capture/fast_1p32V_m40C/sta.tsv > $$table; \
	                            expect="has no early slack section";; \
	        repair-view-short)  rm $$view; head -n -10 $(HOLD_TRIAGE_DIR)/repair_shift_fast.tsv > $$view; \
	                            expect="declares [0-9]+ endpoint paths and holds";; \
	    esac; \
	    $(HOLD_TRIAGE_CMD) --build $$shadow/build --repair-view $$shadow/views \
	        --csv $$shadow/hold_buffers.csv --tables $$shadow/hold_tables.csv \
	        --summary $$shadow/summary.txt > $$shadow/run.log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 0 ]; then echo "hold-triage-faults: $$fault passed"; exit 1; fi; \
	    grep -Eq "^hold_triage: .*$$expect" $$shadow/run.log \
	        || { echo "hold-triage-faults: $$fault failed for another reason"; tail -3 $$shadow/run.log; exit 1; }; \
	    echo "hold-triage-faults: $$fault stopped as expected: $$(tail -1 $$shadow/run.log)"; \
	done

# ----------------------------------------------------------------------------
# Hold slack without the hold buffers
# ----------------------------------------------------------------------------
# The routed database of HOLD_MEASURE_BUILD is extracted once, every net
# priced exactly. Sign-off scales the capacitance of that extraction by 0.88
# at the fast corner and 1.12 at the slow one, and so does each copy here.
# Each mode and corner is timed in a session of its own, with the hold buffers
# and with each made a junction of its wires. At the fast corner each mode is
# also timed on placement wires, once with the same model and once with the
# buffers taken out, which measures the error of the model. The repair's
# view of make hold-triage in HOLD_TRIAGE_DIR is read where it exists.
HOLD_MEASURE_BUILD   ?= $(HOLD_TRIAGE_BUILD)
HOLD_MEASURE_DIR     ?= build/hold_measure
HOLD_MEASURE_RESULTS  = $(HOLD_MEASURE_BUILD)/flow/results/ihp-sg13g2/$(DESIGN)/base
HOLD_MEASURE_DB      ?= $(HOLD_MEASURE_RESULTS)/5_2_route.odb
HOLD_MEASURE_CORNERS  = fast typ slow

HOLD_MEASURE_LIBS_fast = $(FAST_LIBS)
HOLD_MEASURE_LIBS_typ  = $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
HOLD_MEASURE_LIBS_slow = $(SLOW_LIBS)

HOLD_MEASURE_SCALE_fast = 0.88
HOLD_MEASURE_SCALE_typ  = 1
HOLD_MEASURE_SCALE_slow = 1.12

HOLD_MEASURE_REPAIR = $(if $(wildcard $(HOLD_TRIAGE_DIR)/repair_capture_fast.tsv),--repair-view $(HOLD_TRIAGE_DIR))

HOLD_MEASURE_CMD = python3 tools/hold_triage.py measure

# $(1) job, $(2) mode, $(3) corner, $(4) wires, $(5) output file
define hold_measure_session
	PLATFORM_DIR=$(KIT_CELLS) HOLD_TRIAGE_JOB=$(1) HOLD_TRIAGE_DB=$(abspath $(HOLD_MEASURE_DB)) \
	    HOLD_TRIAGE_SDC=$(abspath constraints/$(2).sdc) HOLD_TRIAGE_LIBS="$(HOLD_MEASURE_LIBS_$(3))" \
	    HOLD_TRIAGE_WIRES=$(4) HOLD_TRIAGE_OUT=$(abspath $(HOLD_MEASURE_DIR))/$(5) \
	    $(LAYOUT_EXE) -exit -no_init -threads $(HOLD_TRIAGE_THREADS) tools/hold_triage.tcl \
	    > $(HOLD_MEASURE_DIR)/$(basename $(5)).log 2>&1 || { tail -5 $(HOLD_MEASURE_DIR)/$(basename $(5)).log; exit 1; }
	tail -1 $(HOLD_MEASURE_DIR)/$(basename $(5)).log

endef

# $(1) corner
define hold_measure_scale
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(HOLD_MEASURE_SCALE_$(1)) PF/' $(HOLD_MEASURE_DIR)/routed.spef \
	    > $(HOLD_MEASURE_DIR)/routed_$(1).spef
	grep -q '^\*C_UNIT $(HOLD_MEASURE_SCALE_$(1)) PF$$' $(HOLD_MEASURE_DIR)/routed_$(1).spef

endef

.PHONY: hold-measure hold-measure-faults

hold-measure:
	@test -f $(HOLD_MEASURE_DB) || { echo "hold-measure: no routed database $(HOLD_MEASURE_DB)"; exit 1; }
	mkdir -p $(HOLD_MEASURE_DIR)
	$(call hold_measure_session,extract,func,fast,none,routed.spef)
	$(foreach corner,$(HOLD_MEASURE_CORNERS),$(call hold_measure_scale,$(corner)))
	$(foreach mode,$(MODES),$(foreach corner,$(HOLD_MEASURE_CORNERS),$(call hold_measure_session,corner,$(mode),$(corner),$(abspath $(HOLD_MEASURE_DIR))/routed_$(corner).spef,corner_$(mode)_$(corner).tsv)))
	$(foreach mode,$(MODES),$(call hold_measure_session,corner,$(mode),fast,placement,placement_$(mode)_fast.tsv)$(call hold_measure_session,removal,$(mode),fast,placement,removal_$(mode)_fast.tsv))
	$(HOLD_MEASURE_CMD) --build $(HOLD_MEASURE_BUILD) --views $(HOLD_MEASURE_DIR) $(HOLD_MEASURE_REPAIR) \
	    --endpoints $(HOLD_MEASURE_DIR)/hold_endpoints.csv --tables $(HOLD_MEASURE_DIR)/hold_tables.csv \
	    --summary $(HOLD_MEASURE_DIR)/summary.txt > $(HOLD_MEASURE_DIR)/measure.log \
	    || { tail -3 $(HOLD_MEASURE_DIR)/measure.log; exit 1; }
	head -1 $(HOLD_MEASURE_DIR)/summary.txt

# Each fault case: the views and inputs as links, with one of them removed,
# cut or changed, on which the measure must stop with its error. The first
# case times the placed database, which holds no hold buffers.
HOLD_MEASURE_FAULTS = $(HOLD_MEASURE_DIR)/faults
HOLD_MEASURE_INPUTS = flow/results/ihp-sg13g2/$(DESIGN)/base/scan_chains.txt \
                      $(foreach mode,$(MODES),$(foreach corner,fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C, \
                          signoff/aralia_src-workload/timing/$(mode)/$(corner)/sta.tsv))
HOLD_MEASURE_VIEWS  = $(foreach mode,$(MODES),$(foreach corner,$(HOLD_MEASURE_CORNERS),corner_$(mode)_$(corner).tsv) \
                          placement_$(mode)_fast.tsv removal_$(mode)_fast.tsv)
HOLD_MEASURE_CASES  = corner-view-short signoff-hold-cut chain-file-cut delay-cell-absent placement-views-differ

hold-measure-faults:
	@test -f $(HOLD_MEASURE_DIR)/summary.txt || { echo "hold-measure-faults: run make hold-measure first"; exit 1; }
	rm -rf $(HOLD_MEASURE_FAULTS)
	mkdir -p $(HOLD_MEASURE_FAULTS)
	PLATFORM_DIR=$(KIT_CELLS) HOLD_TRIAGE_JOB=corner HOLD_TRIAGE_DB=$(abspath $(HOLD_MEASURE_RESULTS))/3_place.odb \
	    HOLD_TRIAGE_SDC=$(abspath constraints/func.sdc) HOLD_TRIAGE_LIBS="$(HOLD_MEASURE_LIBS_fast)" \
	    HOLD_TRIAGE_WIRES=placement HOLD_TRIAGE_OUT=$(abspath $(HOLD_MEASURE_FAULTS))/no-hold-buffers.tsv \
	    $(LAYOUT_EXE) -exit -no_init -threads $(HOLD_TRIAGE_THREADS) tools/hold_triage.tcl \
	    > $(HOLD_MEASURE_FAULTS)/no-hold-buffers.log 2>&1; \
	    test $$? -ne 0 || { echo "hold-measure-faults: no-hold-buffers passed"; exit 1; }
	grep -q "FLW-0092.*no hold buffers in" $(HOLD_MEASURE_FAULTS)/no-hold-buffers.log \
	    || { echo "hold-measure-faults: no-hold-buffers failed for another reason"; tail -3 $(HOLD_MEASURE_FAULTS)/no-hold-buffers.log; exit 1; }
	@echo "hold-measure-faults: no-hold-buffers stopped as expected: $$(grep -h FLW-0092 $(HOLD_MEASURE_FAULTS)/no-hold-buffers.log)"
	@for fault in $(HOLD_MEASURE_CASES); do \
	    shadow=$(abspath $(HOLD_MEASURE_FAULTS))/$$fault; \
	    for input in $(HOLD_MEASURE_INPUTS); do \
	        mkdir -p $$shadow/build/$$(dirname $$input); \
	        ln -s $(abspath $(HOLD_MEASURE_BUILD))/$$input $$shadow/build/$$input; \
	    done; \
	    mkdir -p $$shadow/views; \
	    for view in $(HOLD_MEASURE_VIEWS); do \
	        ln -s $(abspath $(HOLD_MEASURE_DIR))/$$view $$shadow/views/; \
	    done; \
	    chains=$$shadow/build/flow/results/ihp-sg13g2/$(DESIGN)/base/scan_chains.txt; \
	    table=$$shadow/build/signoff/aralia_src-workload/timing/shift/fast_1p32V_m40C/sta.tsv; \
	    corner=$$shadow/views/corner_capture_slow.tsv; \
	    removal=$$shadow/views/removal_shift_fast.tsv; \
	    case $$fault in \
	        corner-view-short)      rm $$corner; head -n -10 $(HOLD_MEASURE_DIR)/corner_capture_slow.tsv > $$corner; \
	                                expect="declares .* endpoint paths and holds";; \
	        signoff-hold-cut)       rm $$table; grep -Pv '^slack\tmin' $(HOLD_MEASURE_BUILD)/signoff/aralia_src-workload/timing/shift/fast_1p32V_m40C/sta.tsv > $$table; \
	                                expect="has no early slack section";; \
	        chain-file-cut)         rm $$chains; head -n -3 $(HOLD_MEASURE_RESULTS)/scan_chains.txt > $$chains; \
	                                expect="chain [0-9]+ lists [0-9]+ registers, its head line [0-9]+";; \
	        delay-cell-absent)      for view in $(foreach mode,$(MODES),corner_$(mode)_fast.tsv); do \
	                                    rm $$shadow/views/$$view; \
	                                    sed 's/sg13g2_dlygate4sd3_1/sg13g2_dlygate4sd2_1/g' $(HOLD_MEASURE_DIR)/$$view > $$shadow/views/$$view; \
	                                done; \
	                                expect="no sg13g2_dlygate4sd3_1 on any worst path";; \
	        placement-views-differ) rm $$removal; \
	                                awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "with" && !done { $$3 = $$3 + 0.001; done = 1 } { print }' \
	                                    $(HOLD_MEASURE_DIR)/removal_shift_fast.tsv > $$removal; \
	                                expect="the placement sessions differ at";; \
	    esac; \
	    $(HOLD_MEASURE_CMD) --build $$shadow/build --views $$shadow/views \
	        --endpoints $$shadow/hold_endpoints.csv --tables $$shadow/hold_tables.csv \
	        --summary $$shadow/summary.txt > $$shadow/run.log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 0 ]; then echo "hold-measure-faults: $$fault passed"; exit 1; fi; \
	    grep -Eq "^hold_triage: .*$$expect" $$shadow/run.log \
	        || { echo "hold-measure-faults: $$fault failed for another reason"; tail -3 $$shadow/run.log; exit 1; }; \
	    echo "hold-measure-faults: $$fault stopped as expected: $$(tail -1 $$shadow/run.log)"; \
	done
