# ----------------------------------------------------------------------------
# post_route.tcl : repair on extracted wires, read register fences
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# Repair buffers join the fence of the register that they serve, and where two
# fences overlap in a narrow channel the legality check counts them in the
# wrong one. Only the read registers need the fence, so every other cell
# leaves its group; the fences are inclusive, so the cells may stay where
# they stand.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        if {![[$inst getMaster] isSequential]} {
            $group removeInst $inst
            incr released
        }
    }
}
puts "post_route: $released repair cells taken out of the read register fences"

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# The estimates before routing read clock wires differently from extraction,
# so setup and hold are repaired once more on the routed wires, with margins
# that cover the difference seen between the router's extraction and
# sign-off's.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -rounds 2 -setup_margin 0.2 -hold_margin 0.2 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

check_placement -verbose
