# ----------------------------------------------------------------------------
# pre_global_route.tcl : wire estimates that follow extraction
# ----------------------------------------------------------------------------

# Repair after global routing reads wires by the kit's extraction rules, so
# that its slack is the one that sign-off extracts.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
