# ----------------------------------------------------------------------------
# pre_global_route.tcl : wire estimates and repair scenes
# ----------------------------------------------------------------------------

# Repair after global routing reads wires by the kit's extraction rules, so
# that its slack is the one that sign-off extracts, in every mode.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(FLOW_SCRIPTS)/mode_scenes.tcl
