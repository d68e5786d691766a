# ----------------------------------------------------------------------------
# scripts.mk : own checks of the final netlist and layout
# ----------------------------------------------------------------------------

include tools/sim.mk

SCRIPTS_DIR     = build/scripts
SCRIPTS_THREADS = 3

FINAL_RESULTS ?= build/flow/results/ihp-sg13g2/aralia_src/base
FINAL_DEF     ?= $(FINAL_RESULTS)/6_final.def
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_CHAINS   ?= $(FINAL_RESULTS)/scan_chains.txt
OUTLINE_MK    ?= build/flow/outline.mk

SCRIPTS_LEFS      = $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
SCRIPTS_SLOW_LIBS = $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
SCRIPTS_FAST_LIBS = $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/verilog/$(macro).v) \
             $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: cover cover-faults check-scripts check-scripts-faults check-reset-x check-reset-x-faults check-chains check-chains-faults \
        check-shift check-shift-faults check-shift-edges check-shift-edges-faults check-utilization \
        check-utilization-faults check-pair-runs check-pair-runs-faults check-dense-runs check-dense-runs-faults spare-list \
        check-spare-list check-spare-list-faults check-free-ends check-free-ends-faults check-reset-skew check-reset-skew-faults

check-scripts: check-reset-x check-reset-skew check-chains check-shift check-shift-edges check-utilization check-pair-runs \
               check-dense-runs check-bound check-search-cases check-spare-list check-free-ends

check-scripts-faults: check-reset-x-faults check-reset-skew-faults check-chains-faults check-shift-faults \
                      check-shift-edges-faults check-utilization-faults check-pair-runs-faults check-dense-runs-faults \
                      check-bound-faults check-search-cases-faults check-spare-list-faults check-free-ends-faults

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------
RESET_X_DIR = $(SCRIPTS_DIR)/reset_x

# $(1) run name, $(2) design files
define reset_x_files
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(2) $(KIT_MODELS) scripts/reset_x_tb.sv > $(RESET_X_DIR)/$(1).f
endef

# $(1) run name
define reset_x_run
	$(call SIM_RUN,$(RESET_X_DIR)/$(1).f,reset_x_tb) > $(RESET_X_DIR)/$(1).log 2>&1; status=$$?; \
	grep "^reset_x:" $(RESET_X_DIR)/$(1).log | sed "s/^/$(1) /"; \
	test $$status -eq 0 && grep -q "^reset_x: pass" $(RESET_X_DIR)/$(1).log
endef

check-reset-x:
	$(call reset_x_files,rtl,$(RTL_FILES))
	$(call reset_x_files,netlist,$(FINAL_NETLIST))
	status=0; \
	( $(call reset_x_run,rtl) ) || status=1; \
	( $(call reset_x_run,netlist) ) || status=1; \
	exit $$status

# The copy of the clock control without hresetn must fail.
RESET_X_FAULT = $(RESET_X_DIR)/fault/clock_control.sv

check-reset-x-faults:
	mkdir -p $(dir $(RESET_X_FAULT))
	sed -f tests/scripts/no_fabric_reset.sed rtl/clock_control.sv > $(RESET_X_FAULT)
	! cmp -s rtl/clock_control.sv $(RESET_X_FAULT)
	$(call reset_x_files,fault,$(patsubst rtl/clock_control.sv,$(RESET_X_FAULT),$(RTL_FILES)))
	! ( $(call reset_x_run,fault) )
	grep -q "^reset_x: FAIL" $(RESET_X_DIR)/fault.log

# ----------------------------------------------------------------------------
# Commit met by a late hresetn at the request
# ----------------------------------------------------------------------------
# hresetn reaches the fabric registers through a reset tree that nothing
# balances against hclk. In a copy of the synthesized netlist the reset pins
# of the commit's pending bit, the configuration request and the fabric-side
# pixel reset synchronizer take hresetn 0.3 ns late. hresetn alone then falls
# 0.1 ns before the hclk edge that launches a commit, with a pix_clk edge
# inside the request pulse, and the shadow must keep its limits or take the
# committed ones. The RTL runs the same rounds with the request and the send
# registers forced as the late reset leaves them.
RESET_SKEW_DIR        = $(SCRIPTS_DIR)/reset_skew
RESET_SKEW_NETLIST   ?= $(SYNTH_DIR)/$(DESIGN).v
RESET_SKEW_NS         = 0.3
RESET_SKEW_REGISTERS  = u_csr.commit_pending_q u_csr.u_config_sender.req \
                        u_csr.u_pix_reset_sync.stage1_q u_csr.u_pix_reset_sync.stage2_q

# $(1) run name, $(2) design files, $(3) defines
define reset_skew_files
	mkdir -p $(RESET_SKEW_DIR)
	printf '%s\n' $(3) $(2) $(KIT_MODELS) scripts/reset_skew_tb.sv > $(RESET_SKEW_DIR)/$(1).f
endef

# $(1) run name, $(2) netlist
define reset_skew_netlist
	mkdir -p $(RESET_SKEW_DIR)
	python3 scripts/skew_netlist.py --netlist $(2) --output $(RESET_SKEW_DIR)/$(1).v --delay $(RESET_SKEW_NS) \
	    --registers $(RESET_SKEW_REGISTERS)
	$(call reset_skew_files,$(1),$(RESET_SKEW_DIR)/$(1).v,+define+NETLIST)
endef

# $(1) run name
define reset_skew_run
	$(call SIM_RUN,$(RESET_SKEW_DIR)/$(1).f,reset_skew_tb) > $(RESET_SKEW_DIR)/$(1).log 2>&1; status=$$?; \
	grep "^reset_skew:" $(RESET_SKEW_DIR)/$(1).log | sed "s/^/$(1) /"; \
	test $$status -eq 0 && grep -q "^reset_skew: pass" $(RESET_SKEW_DIR)/$(1).log
endef

check-reset-skew: $(RESET_SKEW_NETLIST)
	$(call reset_skew_files,rtl,$(RTL_FILES),)
	$(call reset_skew_netlist,netlist,$(RESET_SKEW_NETLIST))
	status=0; \
	( $(call reset_skew_run,rtl) ) || status=1; \
	( $(call reset_skew_run,netlist) ) || status=1; \
	exit $$status

# A copy of the RTL whose configuration receiver is reset by pix_rst_n alone
# must fail round 0 with a zero shadow, as RTL and as the netlist that the
# same synthesis makes of it.
RESET_SKEW_FAULT = $(RESET_SKEW_DIR)/fault

check-reset-skew-faults:
	rm -rf $(RESET_SKEW_FAULT)
	mkdir -p $(RESET_SKEW_FAULT)
	cp --parents $(RTL_FILES) $(RESET_SKEW_FAULT)/
	patch -d $(RESET_SKEW_FAULT) -p1 < tests/scripts/no_handshake_guard.patch
	! cmp -s rtl/ahb_csr.sv $(RESET_SKEW_FAULT)/rtl/ahb_csr.sv
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(RESET_SKEW_FAULT)/synth RTL_FILES="$(addprefix $(RESET_SKEW_FAULT)/,$(RTL_FILES))"
	$(call reset_skew_files,fault_rtl,$(addprefix $(RESET_SKEW_FAULT)/,$(RTL_FILES)),)
	$(call reset_skew_netlist,fault_netlist,$(RESET_SKEW_FAULT)/synth/$(DESIGN).v)
	! ( $(call reset_skew_run,fault_rtl) )
	! ( $(call reset_skew_run,fault_netlist) )
	grep -q "^reset_skew: FAIL round 0: .*shadow cond_width 0," $(RESET_SKEW_DIR)/fault_rtl.log
	grep -q "^reset_skew: FAIL round 0: .*shadow cond_width 0," $(RESET_SKEW_DIR)/fault_netlist.log

# ----------------------------------------------------------------------------
# Chain balance, groups and order
# ----------------------------------------------------------------------------
check-chains:
	python3 scripts/check_chains.py --chains $(SCAN_CHAINS) --netlist $(FINAL_NETLIST) --lef $(SCRIPTS_LEFS)

check-chains-faults:
	python3 tests/scripts/chain_cases.py --work $(SCRIPTS_DIR)/chain_cases --lef $(SCRIPTS_LEFS)

# ----------------------------------------------------------------------------
# Shift simulation through every chain
# ----------------------------------------------------------------------------
SHIFT_DIR = $(SCRIPTS_DIR)/shift

# $(1) run name, $(2) netlist
define shift_files
	mkdir -p $(SHIFT_DIR)
	printf '%s\n' $(2) $(KIT_MODELS) scripts/shift_tb.sv > $(SHIFT_DIR)/$(1).f
endef

# $(1) run name
define shift_run
	lengths=$$(awk '/^chain /{printf "+length%s=%s ", $$2, $$7}' $(SCAN_CHAINS)); \
	$(call SIM_RUN,$(SHIFT_DIR)/$(1).f,shift_tb,$$lengths) > $(SHIFT_DIR)/$(1).log 2>&1; status=$$?; \
	grep "^shift:" $(SHIFT_DIR)/$(1).log; \
	test $$status -eq 0 && grep -q "^shift: pass" $(SHIFT_DIR)/$(1).log
endef

check-shift:
	$(call shift_files,final,$(FINAL_NETLIST))
	$(call shift_run,final)

# The netlist with two scan inputs swapped must fail.
SHIFT_FAULT = $(SHIFT_DIR)/fault/netlist.v

check-shift-faults:
	mkdir -p $(dir $(SHIFT_FAULT))
	sed -f tests/scripts/swap_scan_inputs.sed $(FINAL_NETLIST) > $(SHIFT_FAULT)
	! cmp -s $(FINAL_NETLIST) $(SHIFT_FAULT)
	$(call shift_files,fault,$(SHIFT_FAULT))
	! ( $(call shift_run,fault) )
	grep -q "^shift: FAIL" $(SHIFT_DIR)/fault.log

# ----------------------------------------------------------------------------
# Spacing of the shift groups' edges
# ----------------------------------------------------------------------------
EDGES_DIR     = $(SCRIPTS_DIR)/shift_edges
EDGES_TIMER   = openroad -exit -no_init -threads $(SCRIPTS_THREADS)
EDGES_RC_SLOW = 1.11
EDGES_RC_FAST = 0.89

# $(1) run name, $(2) corner, $(3) libraries, $(4) layout or netlist setting, $(5) wire RC factor
define edges_run
	EDGES_CORNER=$(2) EDGES_LIBS="$(3)" $(4) EDGES_RC_FACTOR=$(5) EDGES_SPEF=$(EDGES_DIR)/$(1)_$(2).spef \
	EDGES_LEFS="$(SCRIPTS_LEFS)" EDGES_SDC=constraints/shift.sdc PLATFORM_DIR=$(KIT_CELLS) \
	$(EDGES_TIMER) scripts/shift_edges.tcl > $(EDGES_DIR)/$(1)_$(2).log 2>&1 \
	&& grep -q "^check_shift_edges: $(2) pass" $(EDGES_DIR)/$(1)_$(2).log; status=$$?; \
	grep "^check_shift_edges:" $(EDGES_DIR)/$(1)_$(2).log; exit $$status
endef

# Both corners run, so that a failure at one still shows the other.
check-shift-edges:
	mkdir -p $(EDGES_DIR)
	status=0; \
	( $(call edges_run,final,slow,$(SCRIPTS_SLOW_LIBS),EDGES_DEF=$(FINAL_DEF),$(EDGES_RC_SLOW)) ) || status=1; \
	( $(call edges_run,final,fast,$(SCRIPTS_FAST_LIBS),EDGES_DEF=$(FINAL_DEF),$(EDGES_RC_FAST)) ) || status=1; \
	exit $$status

# A register netlist with group 1's clock delayed by twelve delay cells must
# fail at both corners, and the same netlist without them must pass.
check-shift-edges-faults:
	mkdir -p $(EDGES_DIR)
	$(call edges_run,good,slow,$(SCRIPTS_SLOW_LIBS),EDGES_NETLIST=tests/scripts/shift_edges_good.v,1.0)
	$(call edges_run,good,fast,$(SCRIPTS_FAST_LIBS),EDGES_NETLIST=tests/scripts/shift_edges_good.v,1.0)
	! ( $(call edges_run,late_group,slow,$(SCRIPTS_SLOW_LIBS),EDGES_NETLIST=tests/scripts/shift_edges_late_group.v,1.0) )
	! ( $(call edges_run,late_group,fast,$(SCRIPTS_FAST_LIBS),EDGES_NETLIST=tests/scripts/shift_edges_late_group.v,1.0) )
	grep -q "^check_shift_edges: FAIL slow groups" $(EDGES_DIR)/late_group_slow.log
	grep -q "^check_shift_edges: FAIL fast groups" $(EDGES_DIR)/late_group_fast.log

# ----------------------------------------------------------------------------
# Utilization of the final layout
# ----------------------------------------------------------------------------
check-utilization:
	python3 scripts/check_utilization.py --def $(FINAL_DEF) --outline $(OUTLINE_MK) --lef $(SCRIPTS_LEFS)

check-utilization-faults:
	python3 scripts/check_utilization.py --def tests/scripts/utilization_good.def \
	    --outline tests/scripts/utilization_outline.mk --lef $(SCRIPTS_LEFS)
	! python3 scripts/check_utilization.py --def tests/scripts/utilization_low.def \
	    --outline tests/scripts/utilization_outline.mk --lef $(SCRIPTS_LEFS)

# ----------------------------------------------------------------------------
# Spare cells of the final layout
# ----------------------------------------------------------------------------
# The list of the release run is committed for chip integration, and the
# final layout must give the same list.
SPARE_LIST       = runs/spare_cells.csv
SPARE_LIST_BUILT = $(SCRIPTS_DIR)/spare_cells.csv
SPARE_FAULTS     = $(SCRIPTS_DIR)/spare_faults

# $(1) DEF, $(2) channels and regions, $(3) list to write
define spare_list_run
	python3 flow/spare_list.py --def $(1) --areas $(2) --prefix $(SPARE_PREFIX) --output $(3)
endef

# $(1) committed list, $(2) built list
define spare_list_compare
	diff -u $(1) $(2) > $(2).diff; status=$$?; head -20 $(2).diff; \
	if [ $$status -eq 0 ]; then echo "check_spare_list: pass, $(2) equals $(1)"; \
	else echo "check_spare_list: FAIL $(2) differs from $(1)"; fi; exit $$status
endef

spare-list:
	mkdir -p $(SCRIPTS_DIR)
	$(call spare_list_run,$(FINAL_DEF),$(FINAL_RESULTS)/floorplan_areas.txt,$(SPARE_LIST_BUILT))

check-spare-list: spare-list
	$(call spare_list_compare,$(SPARE_LIST),$(SPARE_LIST_BUILT))

# A DEF without spare cells must be refused, and a list with one spare moved
# must differ from the committed one.
check-spare-list-faults:
	mkdir -p $(SPARE_FAULTS)
	printf '%s\n' "south band|u_csr|0|0 0 728.48 498.94" > $(SPARE_FAULTS)/areas.txt
	! $(call spare_list_run,tests/floorplan/good.def,$(SPARE_FAULTS)/areas.txt,$(SPARE_FAULTS)/none.csv) > $(SPARE_FAULTS)/none.log
	grep "^spare_list: FAIL the DEF holds no cell named" $(SPARE_FAULTS)/none.log
	sed '4s/,[0-9.]*,\([0-9.]*,[^,]*\)$$/,0.00,\1/' $(SPARE_LIST) > $(SPARE_FAULTS)/moved.csv
	! cmp -s $(SPARE_LIST) $(SPARE_FAULTS)/moved.csv
	! ( $(call spare_list_compare,$(SPARE_LIST),$(SPARE_FAULTS)/moved.csv) ) > $(SPARE_FAULTS)/moved.log
	grep "^check_spare_list: FAIL" $(SPARE_FAULTS)/moved.log

# ----------------------------------------------------------------------------
# Cover counts of the graph builder
# ----------------------------------------------------------------------------
# The harness is bound into the graph builder and built with the testbench
# outside sign-off, since the sign-off bench must not reach inside the design.
# The error limit lets a failing run reach its end, where the counts are
# printed.
COVER_DIR    = build/cover
COVER_CASES ?= tests/cases
COVER_RUNS  ?= graph overflow workload rules swaths shapes
COVER_JOBS   = 4
COVER_BENCH  = tb/aralia_src_tb.sv \
               $(shell python3 -c 'import json, os; print(" ".join(os.path.expandvars(f) for f in json.load(open("design.json"))["bench"]["files"][1:]))')

# $(1) build folder, $(2) harness
define cover_build
	mkdir -p $(1)
	printf '%s\n' $(or $(CHECK_RTL_FILES),$(RTL_FILES)) $(COVER_BENCH) $(2) > $(1)/files.f
	$(call SIM_COVER_BUILD,$(1)/files.f,$(1)/obj,$(COVER_JOBS)) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# $(1) build folder, $(2) runs
define cover_runs
	rm -f $(foreach run,$(2),$(1)/$(run).log); \
	printf '%s\n' $(2) | xargs -P $(COVER_JOBS) -I RUN \
	    sh -c '$(1)/obj/cover +verilator+seed+1 +verilator+rand+reset+1 +verilator+error+limit+1000 +test=RUN +cases=$(COVER_CASES) > $(1)/RUN.log 2>&1'; \
	python3 scripts/cover_counts.py $(foreach run,$(2),$(1)/$(run).log)
endef

cover:
	$(call cover_build,$(COVER_DIR),scripts/graph_cover.sv)
	$(call cover_runs,$(COVER_DIR),$(COVER_RUNS))

# A harness without the hit_39 count must fail.
COVER_FAULT = $(COVER_DIR)/fault

cover-faults:
	mkdir -p $(COVER_FAULT)
	grep -v 'cover hit_39 ' scripts/graph_cover.sv > $(COVER_FAULT)/graph_cover.sv
	! cmp -s scripts/graph_cover.sv $(COVER_FAULT)/graph_cover.sv
	$(call cover_build,$(COVER_FAULT),$(COVER_FAULT)/graph_cover.sv)
	! ( $(call cover_runs,$(COVER_FAULT),graph) ) > $(COVER_FAULT)/counts.log
	grep "^cover_counts: FAIL graph.log: count hit_39 0 missing" $(COVER_FAULT)/counts.log

# ----------------------------------------------------------------------------
# Runs of two-part pairs up to the density bound
# ----------------------------------------------------------------------------
# Each case of tests/cases/pair_run_N holds a run of N pairs with two parts in
# every line, inside the bound of the interface specification, and runs as the
# graph run of its own cases folder, which streams the bound case after it.
# The bound checker classifies every case first, and the class must be the
# one committed in the list of classes. The bench then checks a case inside
# the bound exactly, and one beyond it as the specification allows. Every
# case must pass. The runs are checked on the RTL and bench of the checkout,
# which hold the deeper update queues, and not on a patched copy.
PAIR_RUN_DIR   = build/pair_runs
PAIR_RUN_CASES = $(sort $(wildcard tests/cases/pair_run_*))
PAIR_RUN_RTL  ?= $(RTL_FILES)
BOUND_CLASSES ?= tests/cases/bound_classes.txt

# $(1) folder, $(2) case folders, $(3) name of the check, $(4) folders to
# classify, the committed set when empty
define pair_run_check
	$(call cover_build,$(1),scripts/graph_cover.sv)
	status=0; \
	python3 model/bound_classes.py --list $(BOUND_CLASSES) --out $(1)/classes.txt $(4) > $(1)/classes.log 2>&1 || status=1; \
	cat $(1)/classes.log; \
	for case in $(2); do \
	    name=$$(basename $$case); root=$(1)/root_$$name; \
	    bound=$$(awk -v name=$$name '$$1 == name { print $$2 ", " $$3 " margin " $$4 }' $(1)/classes.txt 2>/dev/null); \
	    class=$${bound%%,*}; \
	    if [ -z "$$class" ]; then echo "$(3): $$name FAIL, no class from the bound checker"; status=1; continue; fi; \
	    rm -rf $$root; mkdir -p $$root; \
	    ln -s $(abspath tests/cases/smoke) $$root/smoke; ln -s $(abspath tests/cases/bound) $$root/bound; \
	    ln -s $$(realpath $$case) $$root/graph; \
	    $(1)/obj/cover +verilator+seed+1 +verilator+rand+reset+1 +verilator+error+limit+1000 \
	        +test=graph +cases=$$root +bound_class=$$class > $(1)/$$name.log 2>&1; \
	    check=$$(grep -m 1 "^bound_check:" $(1)/$$name.log | sed 's/^bound_check: [a-z]*, //'); \
	    if grep -qx "BENCH PASS" $(1)/$$name.log && ! grep -q "BENCH FAIL\|ERROR" $(1)/$$name.log; then \
	        echo "$(3): $$name $$bound, pass, $$check"; \
	    else \
	        echo "$(3): $$name $$bound, FAIL, $$check, $$(grep -c ' ERROR ' $(1)/$$name.log) errors, $$(grep -m 1 'ERROR' $(1)/$$name.log | sed 's/.*ERROR *//')"; status=1; \
	    fi; \
	done; \
	test $$status -eq 0
endef

check-pair-runs: CHECK_RTL_FILES = $(PAIR_RUN_RTL)
check-pair-runs:
	$(call pair_run_check,$(PAIR_RUN_DIR),$(PAIR_RUN_CASES),pair_runs,$(PAIR_RUN_CASES))

# A case whose expected record is changed must fail.
PAIR_RUN_FAULT = $(PAIR_RUN_DIR)/fault

check-pair-runs-faults:
	rm -rf $(PAIR_RUN_FAULT)/pair_run_13; mkdir -p $(PAIR_RUN_FAULT)
	cp -r tests/cases/pair_run_13 $(PAIR_RUN_FAULT)/pair_run_13
	sed -i '2s/^./f/' $(PAIR_RUN_FAULT)/pair_run_13/expected.hex
	! cmp -s tests/cases/pair_run_13/expected.hex $(PAIR_RUN_FAULT)/pair_run_13/expected.hex
	! $(MAKE) --no-print-directory check-pair-runs PAIR_RUN_DIR=$(PAIR_RUN_FAULT) \
	    PAIR_RUN_CASES=$(PAIR_RUN_FAULT)/pair_run_13 > $(PAIR_RUN_FAULT)/check.log 2>&1
	grep "^pair_runs: pair_run_13 .*FAIL, .*graph: record" $(PAIR_RUN_FAULT)/check.log

# ----------------------------------------------------------------------------
# Dense update-queue and merge-table traffic against the density bound
# ----------------------------------------------------------------------------
# Each case of tests/cases/dense_runs_* is a stream that fills the update
# queues or a merge table: runs of 16 two-part pairs apart by gaps of a few
# pairs, zigzags, runs at both line ends, strokes at a pitch of 3, and the
# cases at and beyond each term of the bound. The check first classifies every
# case of the committed list, the pair runs, the queue_overflow and rules
# cases and the rules case's runs among them, and fails where a class differs
# from the list. Each dense case then runs as the graph run of its own cases
# folder, as a pair-run case does, and must pass the check of its class. An
# empty case list fails, since the loop would pass it.
DENSE_RUN_DIR       = build/dense_runs
DENSE_RUN_CASES     = $(sort $(wildcard tests/cases/dense_runs_*))
DENSE_RUN_CLASSIFY ?=

check-dense-runs:
	test -n "$(DENSE_RUN_CASES)" || { echo "dense_runs: FAIL, no case found"; exit 1; }
	$(call pair_run_check,$(DENSE_RUN_DIR),$(DENSE_RUN_CASES),dense_runs,$(DENSE_RUN_CLASSIFY))

# Three bad inputs must each fail: a case inside the bound with one expected
# record changed, a case beyond it whose committed class reads inside, and a
# case beyond it checked branch by branch with the expected record of a
# branch that meets no shortage removed. The cases are the first of each kind
# in the list, a pair-run case where no dense case is inside the bound, and
# are copied under their own names so that the list still names them.
DENSE_RUN_FAULT = $(DENSE_RUN_DIR)/fault
DENSE_FAULT_RUN = $(MAKE) --no-print-directory check-dense-runs

check-dense-runs-faults:
	rm -rf $(DENSE_RUN_FAULT); mkdir -p $(DENSE_RUN_FAULT)/inside $(DENSE_RUN_FAULT)/unconcerned
	inside=$$(awk '$$1 ~ /^(dense_runs|pair_run)_/ && $$2 == "inside" { print $$1 }' $(BOUND_CLASSES) | sort | head -1); \
	test -n "$$inside" || { echo "dense_runs_faults: FAIL, no dense or pair-run case inside the bound"; exit 1; }; \
	cp -r tests/cases/$$inside $(DENSE_RUN_FAULT)/inside/; \
	awk 'NR == 2 { digit = index("0123456789abcdef", substr($$0, 16, 1)); $$0 = substr($$0, 1, 15) substr("123456789abcdef0", digit, 1) } 1' \
	    tests/cases/$$inside/expected.hex > $(DENSE_RUN_FAULT)/inside/$$inside/expected.hex; \
	! cmp -s tests/cases/$$inside/expected.hex $(DENSE_RUN_FAULT)/inside/$$inside/expected.hex; \
	! $(DENSE_FAULT_RUN) DENSE_RUN_DIR=$(DENSE_RUN_FAULT)/inside DENSE_RUN_CASES=$(DENSE_RUN_FAULT)/inside/$$inside \
	    DENSE_RUN_CLASSIFY=$(DENSE_RUN_FAULT)/inside/$$inside > $(DENSE_RUN_FAULT)/inside.log 2>&1; \
	grep "^dense_runs: $$inside inside, .*FAIL, .*graph: record" $(DENSE_RUN_FAULT)/inside.log
	beyond=$$(awk '$$1 ~ /^dense_runs_/ && $$2 == "beyond" { print $$1; exit }' $(BOUND_CLASSES)); \
	test -n "$$beyond" || { echo "dense_runs_faults: FAIL, no dense case beyond the bound"; exit 1; }; \
	sed "s/^$$beyond beyond$$/$$beyond inside/" $(BOUND_CLASSES) > $(DENSE_RUN_FAULT)/classes.txt; \
	! cmp -s $(BOUND_CLASSES) $(DENSE_RUN_FAULT)/classes.txt; \
	! python3 model/bound_classes.py --list $(DENSE_RUN_FAULT)/classes.txt tests/cases/$$beyond > $(DENSE_RUN_FAULT)/class.log 2>&1; \
	grep "^bound_class: $$beyond beyond .*FAIL, committed inside" $(DENSE_RUN_FAULT)/class.log
	for name in $$(awk '$$1 ~ /^dense_runs_/ && $$2 == "beyond" { print $$1 }' $(BOUND_CLASSES)); do \
	    test $$(sed -n 10p tests/cases/$$name/meta.hex) != 00000000 && { beyond=$$name; break; }; \
	done; \
	test -n "$$beyond" || { echo "dense_runs_faults: FAIL, no dense case beyond the bound checked branch by branch"; exit 1; }; \
	cp -r tests/cases/$$beyond $(DENSE_RUN_FAULT)/unconcerned/; \
	folder=$(DENSE_RUN_FAULT)/unconcerned/$$beyond; \
	awk 'NR > 1 && !done && index("01234567", substr($$0, 3, 1)) { done = 1; next } 1' tests/cases/$$beyond/expected.hex > $$folder/expected.hex; \
	test $$(wc -l < $$folder/expected.hex) -eq $$(( $$(wc -l < tests/cases/$$beyond/expected.hex) - 1 )); \
	records=$$(( $$(wc -l < $$folder/expected.hex) - 1 )); \
	awk -v records=$$records 'NR == 5 { $$0 = sprintf("%08x", records) } 1' tests/cases/$$beyond/meta.hex > $$folder/meta.hex; \
	! $(DENSE_FAULT_RUN) DENSE_RUN_DIR=$(DENSE_RUN_FAULT)/unconcerned DENSE_RUN_CASES=$$folder \
	    DENSE_RUN_CLASSIFY=$$folder > $(DENSE_RUN_FAULT)/unconcerned.log 2>&1; \
	grep "^dense_runs: $$beyond beyond, .*FAIL, .*record not expected" $(DENSE_RUN_FAULT)/unconcerned.log

# ----------------------------------------------------------------------------
# Free ends of review row R8
# ----------------------------------------------------------------------------
# The free_ends case holds the records that row R8 of the design review asks
# for, where a free 45-degree end reads the width of the same shape held at
# both ends. The bound checker must find it inside the bound, and it then
# runs as the rules run of its own cases folder, on the RTL and bench of the
# checkout, with every record and counter checked.
FREE_END_DIR  = build/free_ends
FREE_END_CASE = tests/cases/free_ends

check-free-ends:
	test -f $(FREE_END_CASE)/meta.hex || { echo "free_ends: FAIL, no case at $(FREE_END_CASE)"; exit 1; }
	$(call cover_build,$(FREE_END_DIR),)
	status=0; root=$(FREE_END_DIR)/root; log=$(FREE_END_DIR)/free_ends.log; \
	python3 model/density_bound.py $(FREE_END_CASE) > $(FREE_END_DIR)/bound.log 2>&1 || status=1; \
	cat $(FREE_END_DIR)/bound.log; \
	rm -rf $$root; mkdir -p $$root; \
	ln -s $(abspath tests/cases/smoke) $$root/smoke; ln -s $$(realpath $(FREE_END_CASE)) $$root/rules; \
	$(FREE_END_DIR)/obj/cover +verilator+seed+1 +verilator+rand+reset+1 +verilator+error+limit+1000 \
	    +test=rules +cases=$$root > $$log 2>&1; \
	if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|ERROR" $$log; then \
	    echo "free_ends: pass, $$(grep -m 1 '^rules: .* mismatches' $$log)"; \
	else \
	    echo "free_ends: FAIL, $$(grep -m 1 '^[0-9]* errors$$' $$log || echo 'no error count'), $$(grep -m 1 '^rules: .* mismatches' $$log), first $$(grep -m 1 'ERROR' $$log | sed 's/.*ERROR *//')"; status=1; \
	fi; \
	test $$status -eq 0

# Two bad inputs must each fail: a missing case, and a copy with the first
# expected record removed, which must give exactly one mismatch.
FREE_END_FAULT = $(FREE_END_DIR)/fault

check-free-ends-faults:
	rm -rf $(FREE_END_FAULT); mkdir -p $(FREE_END_FAULT)/free_ends
	! $(MAKE) --no-print-directory check-free-ends FREE_END_DIR=$(FREE_END_FAULT) \
	    FREE_END_CASE=$(FREE_END_FAULT)/none > $(FREE_END_FAULT)/none.log 2>&1
	grep "^free_ends: FAIL, no case" $(FREE_END_FAULT)/none.log
	folder=$(FREE_END_FAULT)/free_ends; \
	cp tests/cases/free_ends/*.hex $$folder/; \
	sed -i 2d $$folder/expected.hex; \
	awk -v records=$$(( $$(wc -l < $$folder/expected.hex) - 1 )) 'NR == 5 { $$0 = sprintf("%08x", records) } 1' \
	    tests/cases/free_ends/meta.hex > $$folder/meta.hex; \
	! $(MAKE) --no-print-directory check-free-ends FREE_END_DIR=$(FREE_END_FAULT) \
	    FREE_END_CASE=$$folder > $(FREE_END_FAULT)/removed.log 2>&1; \
	grep "^free_ends: FAIL, .* 1 mismatches, " $(FREE_END_FAULT)/removed.log

# ----------------------------------------------------------------------------
# Density bound
# ----------------------------------------------------------------------------
# The bound checker must find every case below inside the bound of the
# interface specification (section 7.1), and must find dense_runs_1, whose
# runs of two-part pairs fill the update queues, beyond it.
BOUND_DIR         = build/density_bound
BOUND_FAULT_CASE  = tests/cases/dense_runs_1
BOUND_CASES       = $(sort $(wildcard tests/cases/pair_run_* tests/cases/dense_runs_*_at)) \
                    tests/cases/smoke tests/cases/swaths tests/cases/workload tests/cases/fifo \
                    tests/cases/rules tests/cases/graph tests/cases/bound

check-bound:
	python3 model/density_bound.py $(BOUND_CASES)

check-bound-faults:
	mkdir -p $(BOUND_DIR)
	! python3 model/density_bound.py $(BOUND_FAULT_CASE) > $(BOUND_DIR)/faults.log 2>&1
	grep "^dense_runs_1 beyond work margin -" $(BOUND_DIR)/faults.log

# Each case at a term of the bound must pass as the graph run of its own cases
# folder, as a dense-run case does, and each case a step beyond must count
# label overflow there.
BOUND_RTL_DIR      = build/bound_cases
BOUND_AT_CASES     = $(sort $(wildcard tests/cases/dense_runs_*_at))
BOUND_BEYOND_CASES = $(sort $(wildcard tests/cases/dense_runs_*_beyond))

check-bound-cases:
	test -n "$(BOUND_AT_CASES)" -a -n "$(BOUND_BEYOND_CASES)" || { echo "bound_cases: FAIL, no case found"; exit 1; }
	$(call cover_build,$(BOUND_RTL_DIR),scripts/graph_cover.sv)
	status=0; \
	for case in $(BOUND_AT_CASES) $(BOUND_BEYOND_CASES); do \
	    name=$$(basename $$case); root=$(BOUND_RTL_DIR)/root_$$name; log=$(BOUND_RTL_DIR)/$$name.log; \
	    rm -rf $$root; mkdir -p $$root; \
	    ln -s $(abspath tests/cases/smoke) $$root/smoke; ln -s $(abspath tests/cases/bound) $$root/bound; \
	    ln -s $$(realpath $$case) $$root/graph; \
	    $(BOUND_RTL_DIR)/obj/cover +verilator+seed+1 +verilator+rand+reset+1 +verilator+error+limit+1000 \
	        +test=graph +cases=$$root > $$log 2>&1; \
	    events=$$(sed -n 's/.*ERROR  graph: \([0-9]*\) label overflow events counted.*/\1/p' $$log); \
	    case " $(BOUND_AT_CASES) " in \
	    *" $$case "*) \
	        if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|ERROR" $$log; then \
	            echo "bound_cases: $$name pass"; \
	        else \
	            echo "bound_cases: $$name FAIL, $$(grep -m 1 'ERROR' $$log | sed 's/.*ERROR *//')"; status=1; \
	        fi ;; \
	    *) \
	        if [ -n "$$events" ]; then \
	            echo "bound_cases: $$name pass, $$events label overflow events"; \
	        else \
	            echo "bound_cases: $$name FAIL, no label overflow counted"; status=1; \
	        fi ;; \
	    esac; \
	done; \
	test $$status -eq 0

# With the work cases swapped, both runs must fail.
check-bound-cases-faults:
	mkdir -p $(BOUND_RTL_DIR)
	! $(MAKE) --no-print-directory check-bound-cases BOUND_AT_CASES=tests/cases/dense_runs_work_beyond \
	    BOUND_BEYOND_CASES=tests/cases/dense_runs_work_at > $(BOUND_RTL_DIR)/faults.log 2>&1
	grep "^bound_cases: dense_runs_work_beyond FAIL, graph: record missing" $(BOUND_RTL_DIR)/faults.log
	grep "^bound_cases: dense_runs_work_at FAIL, no label overflow counted" $(BOUND_RTL_DIR)/faults.log

# ----------------------------------------------------------------------------
# Search of the density bound
# ----------------------------------------------------------------------------
# The search draws streams of each shape, checks them against the terms of
# the density bound, and runs those nearest the bound on the cover harness.
# It fails when a stream inside the bound meets a shortage in the model or
# fails its graph run. The cases kept from it, tests/cases/search_*, must lie
# inside the bound and pass as the graph run of their own cases folder, as a
# pair-run case does. An empty case list fails, since the loop would pass it.
SEARCH_DIR    = build/search_bound
SEARCH_SHAPES = zigzag sawtooth merge_run line_ends fine wide_fine mixed boundary turnover random
SEARCH_CASES  = $(sort $(wildcard tests/cases/search_*))

.PHONY: search-bound check-search-cases check-search-cases-faults

search-bound:
	$(call cover_build,$(SEARCH_DIR),scripts/graph_cover.sv)
	rm -rf $(SEARCH_DIR)/streams $(SEARCH_DIR)/streams.jsonl
	python3 model/search_cases.py --bench $(SEARCH_DIR)/obj/cover --root $(SEARCH_DIR)/streams \
	    --log $(SEARCH_DIR)/streams.jsonl $(foreach shape,$(SEARCH_SHAPES),--shape $(shape))

check-search-cases:
	test -n "$(SEARCH_CASES)" || { echo "search_cases: FAIL, no case found"; exit 1; }
	python3 model/density_bound.py $(SEARCH_CASES)
	$(call pair_run_check,$(SEARCH_DIR),$(SEARCH_CASES),search_cases,$(SEARCH_CASES))

# A kept case whose expected record is changed must fail.
SEARCH_FAULT = $(SEARCH_DIR)/fault

check-search-cases-faults:
	test -n "$(SEARCH_CASES)" || { echo "search_cases: FAIL, no case found"; exit 1; }
	rm -rf $(SEARCH_FAULT)/cases; mkdir -p $(SEARCH_FAULT)/cases
	cp -r $(firstword $(SEARCH_CASES)) $(SEARCH_FAULT)/cases/
	sed -i '2s/^./f/' $(SEARCH_FAULT)/cases/$(notdir $(firstword $(SEARCH_CASES)))/expected.hex
	! cmp -s $(firstword $(SEARCH_CASES))/expected.hex $(SEARCH_FAULT)/cases/$(notdir $(firstword $(SEARCH_CASES)))/expected.hex
	! $(MAKE) --no-print-directory check-search-cases SEARCH_DIR=$(SEARCH_FAULT) \
	    SEARCH_CASES=$(SEARCH_FAULT)/cases/$(notdir $(firstword $(SEARCH_CASES))) > $(SEARCH_FAULT)/check.log 2>&1
	grep "^search_cases: $(notdir $(firstword $(SEARCH_CASES))) .*FAIL, .*graph: record" $(SEARCH_FAULT)/check.log
