# ----------------------------------------------------------------------------
# post_cts.tcl : clock branches, chain order, repair in every mode
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/clock_branches.tcl
source $::env(FLOW_SCRIPTS)/chain_leaves.tcl

# Port budgets count from the mean arrival of each clock at its registers,
# which exists only once the tree is built, so the constraints are read here.
source $::env(FLOW_SCRIPTS)/mode_scenes.tcl

repair_timing_helper
detailed_placement
