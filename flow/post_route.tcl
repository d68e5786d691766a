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
# so setup, hold, slew and capacitance are repaired once more on the routed
# wires in every mode by the router's own step, which the tool layer names.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::routed_wires 1
source $::env(FLOW_SCRIPTS)/mode_scenes.tcl
if {![info exists ::env(ROUTED_REPAIR_TCL)]} {
    utl::error FLW 60 "ROUTED_REPAIR_TCL names no repair step for the routed wires"
}
source $::env(ROUTED_REPAIR_TCL)

check_placement -verbose
