# ----------------------------------------------------------------------------
# post_cts.tcl : clock branches, constraints on the tree, repair
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/clock_branches.tcl

# Port budgets count from the mean arrival of each clock at its registers,
# which exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

repair_timing_helper
detailed_placement
