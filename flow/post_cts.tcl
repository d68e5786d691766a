# ----------------------------------------------------------------------------
# post_cts.tcl : clock branches, chain order, repair in every mode
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/clock_branches.tcl
source $::env(FLOW_SCRIPTS)/chain_leaves.tcl

# Port budgets count from the mean arrival of each clock at its registers,
# which exists only once the tree is built, so the constraints are read here.
source $::env(FLOW_SCRIPTS)/mode_scenes.tcl

# Repaired only to zero setup slack in the modes' own constraints, the
# functional paths from m_axis_tready and a few graph builder paths came out
# 0.5 to 0.9 ns short of the 1.0 ns that release 1.4 signed off. Setup is
# repaired here, on placement wires, to 1.1 ns. A target of 1.4 ns took the
# hold delay off the status acknowledge crossing, which then missed hold in
# the test modes (run route-k10-k).
set setup_target 1.1
repair_timing_helper -setup_margin $setup_target
detailed_placement
