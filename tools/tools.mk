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
ORFS_ENV = OPENROAD_EXE=$(LAYOUT_EXE) \
           NUM_CORES=$(TOOL_THREADS) \
           ROUTED_REPAIR_TCL=$(abspath tools/routed_repair.tcl) \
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
