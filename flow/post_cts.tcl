# ----------------------------------------------------------------------------
# post_cts.tcl : constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of each clock at its registers,
# which exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

repair_timing_helper
detailed_placement
