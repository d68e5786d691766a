# ----------------------------------------------------------------------------
# config.mk : layout flow settings of the block
# ----------------------------------------------------------------------------

FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR  := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))
FLOW_BUILD   ?= $(PROJECT_DIR)/build/flow

export DESIGN_NAME     = aralia_src
export DESIGN_NICKNAME = aralia_src
export PLATFORM        = ihp-sg13g2

export SDC_FILE      = $(PROJECT_DIR)/constraints/flow.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
KIT_CELLS   = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_512x16_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is derived from the synthesized area by outline.tcl.
export CORE_UTILIZATION_TARGET = 56
-include $(FLOW_BUILD)/outline.mk

export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/supply_taps.tcl

# Flops that stay out of the scan chains: the shift phase counter and the
# reset synchronizers are test control.
export SCAN_EXCLUDE = u_clock.*

# The SRAM placement writes each channel and region with its units and box,
# for the density report after placement.
export FLOORPLAN_AREAS     = $(RESULTS_DIR)/floorplan_areas.txt

export SRAM_HALO           = 10
export SRAM_PIN_STRIP      = 40
export MACRO_PLACE_HALO    = $(SRAM_HALO) $(SRAM_HALO)
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl

# The signal pins of release 1.2 are kept where they were (pin_frame.py).
export PIN_FRAME_DEF = $(FLOW_SCRIPTS)/release_1_2_pins.def

# The SRAM pin cells go to their strips, the spare clusters are added and
# the chains are stitched by location once the cells have their places.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/scan_chains.txt

# Spare gates for metal-only changes (spares.tcl): the mix of every cluster
# as cell and count, and the tie-low cell that holds their inputs at the
# library's fanout limit. No register is among them. A dont-touch flop stops
# the tree builder, and a free one would be clocked by the tree, join a scan
# chain and appear as a register that the RTL does not have.
export SPARE_PREFIX    = spare
export SPARE_MIX       = sg13g2_inv_2 4 sg13g2_buf_2 4 sg13g2_nand2_1 4 sg13g2_nor2_1 4 \
                         sg13g2_a21oi_1 3 sg13g2_o21ai_1 3 sg13g2_mux2_1 2
export SPARE_TIE       = sg13g2_tielo L_LO
export SPARE_TIE_LOADS = 8

export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1

# Global placement weights nets by timing but adds no buffers, since a cell
# outside every unit region would be kept out of all of them. Port buffers
# are added once the regions are released (post_global_place.tcl).
export GPL_KEEP_OVERFLOW  = 0
export DONT_BUFFER_PORTS  = 1
export TNS_END_PERCENT    = 100
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again after
# it and timing is repaired against them there.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)
export MODE_SDC_DIR           = $(PROJECT_DIR)/constraints
export FLOW_SCRIPTS

# Hold is repaired in every mode's own constraints from the tree on. Before
# routing, only misses are mended: the routed repair alone keeps a margin.
export HOLD_SLACK_MARGIN      = 0.0

# Sign-off extracts the slow corner at 1.12 times the nominal capacitance, so
# slew and capacitance are repaired with 15% in hand.
export CAP_MARGIN  = 15
export SLEW_MARGIN = 15

# Liberty's fanout limit of 8 binds the clock nets too. The skew bound keeps
# the tree builder from spending skew on timing, and the slew aim at the slow
# corner keeps the register clock pins sharp at the typical one.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -max_slew 0.15 -max_sink_slew 0.15

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_route.tcl

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL   = 1
