# ----------------------------------------------------------------------------
# eco.mk : release 1.2, a functional ECO on the routed release 1.1
# ----------------------------------------------------------------------------

# The frozen sources of release 1.1 build its routed database as before. The
# fixed RTL and bench are a copy of them with the patches of eco/ applied,
# and the ECO takes the routed database onto the fixed RTL's netlist.
ECO_DIR        := build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCHES    := eco/ahb_reset_bench.patch eco/ahb_reset_rtl.patch
ECO_BENCH      := tb/aralia_src_tb.sv
ECO_RTL_FILES  := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_SCAN_DIR   := $(ECO_DIR)/scan
ECO_RESULTS    := $(abspath $(FLOW_DIR))/results/ihp-sg13g2/$(DESIGN)/eco
ECO_LOGS       := $(abspath $(FLOW_DIR))/logs/ihp-sg13g2/$(DESIGN)/eco
ECO_FINAL_DIR  := $(ECO_DIR)/final
ECO_HOLD_MARGIN = 0.2

.PHONY: eco-src eco-synth eco eco-layout-image

# ----------------------------------------------------------------------------
# Fixed sources
# ----------------------------------------------------------------------------
eco-src: $(ECO_DIR)/src.done

$(ECO_DIR)/src.done: $(RTL_FILES) $(ECO_BENCH) design.json $(ECO_PATCHES) flow/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(RTL_FILES) $(ECO_BENCH) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch --directory=$(ECO_SRC) --strip=1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 flow/eco_design.py --design design.json --prefix $(ECO_SRC) --output $(ECO_SRC)/design.json
	touch $@

$(ECO_RTL_FILES) $(ECO_SRC)/$(ECO_BENCH) $(ECO_SRC)/design.json: $(ECO_DIR)/src.done ;

# ----------------------------------------------------------------------------
# Netlist of the fixed RTL, with the release's scan chains
# ----------------------------------------------------------------------------
eco-synth: $(ECO_SCAN_DIR)/$(DESIGN).v

$(ECO_SYNTH_DIR)/$(DESIGN).v: $(ECO_DIR)/src.done constraints/flow.sdc tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	$(ECO_SYNTH_CMD) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(ECO_SYNTH_DIR)/synth.log

$(ECO_SCAN_DIR)/$(DESIGN).v: $(ECO_SYNTH_DIR)/$(DESIGN).v $(FLOW_DIR)/place.done flow/eco_scan.tcl flow/scan_swap.tcl
	mkdir -p $(ECO_SCAN_DIR)
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ECO_SYNTH_NETLIST=$< SCAN_CHAIN_FILE=$(ORFS_RESULTS)/scan_chains.txt \
	ECO_SCAN_NETLIST=$@ $(LAYOUT_CMD) flow/eco_scan.tcl > $(ECO_SCAN_DIR)/eco_scan.log 2>&1 \
	    || { tail -20 $(ECO_SCAN_DIR)/eco_scan.log; rm -f $@; exit 1; }
	grep "^scan_swap:\|^eco_scan:" $(ECO_SCAN_DIR)/eco_scan.log

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# The ECO starts from the routed database before metal fill, and the stock
# flow's last steps then fill, report and stream it as a variant of its own.
eco: $(ECO_DIR)/eco.done

$(ECO_DIR)/eco.done: $(FLOW_DIR)/gds.done $(ECO_SCAN_DIR)/$(DESIGN).v flow/eco.tcl flow/fastroute.tcl tools/eco_netlist.tcl
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_FINAL_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_FINAL_DIR)
	ECO_START_ODB=$(ORFS_RESULTS)/5_route.odb ECO_START_SDC=$(ORFS_RESULTS)/5_route.sdc \
	ECO_NETLIST=$(abspath $(ECO_SCAN_DIR)/$(DESIGN).v) ECO_NETLIST_TCL=$(abspath tools/eco_netlist.tcl) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) FAST_LIB_FILES="$(FAST_LIBS)" ECO_SPEF=$(ECO_DIR)/eco.spef \
	ECO_REPORT=$(ECO_FINAL_DIR)/eco.rpt ECO_RESULT_ODB=$(ECO_RESULTS)/5_route.odb ECO_RESULT_SDC=$(ECO_RESULTS)/5_route.sdc \
	    $(LAYOUT_CMD) flow/eco.tcl > $(ECO_LOGS)/5_eco.log 2>&1 || { tail -20 $(ECO_LOGS)/5_eco.log; exit 1; }
	grep "^eco:" $(ECO_LOGS)/5_eco.log | head -12
	cp $(ORFS_RESULTS)/scan_chains.txt $(ORFS_RESULTS)/floorplan_areas.txt $(ECO_RESULTS)/
	$(ORFS_CMD) FLOW_VARIANT=eco do-finish do-gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/$(DESIGN).v
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_FINAL_DIR)/$(DESIGN).chains
	touch $@

eco-layout-image: $(ECO_FINAL_DIR)/layout.png

$(ECO_FINAL_DIR)/layout.png: $(ECO_DIR)/eco.done flow/layout_image.py
	python3 flow/layout_image.py --def $(ECO_RESULTS)/6_final.def --areas $(ECO_RESULTS)/floorplan_areas.txt \
	    --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --floorplan $@ --wiring $(ECO_FINAL_DIR)/wiring.png
