# ----------------------------------------------------------------------------
# routed_repair.tcl : router's repair on extracted wires
# ----------------------------------------------------------------------------

# Setup and hold with margins that cover the difference seen between the
# router's extraction and sign-off's; slew and capacitance by the limits of
# the flow's constraints.
repair_routed_timing -rounds 2 -setup_margin 0.2 -hold_margin 0.08 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
