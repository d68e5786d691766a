# ----------------------------------------------------------------------------
# routed_repair.tcl : router's repair on extracted wires
# ----------------------------------------------------------------------------

# Hold with the margin that the measured difference between the router's
# extraction and sign-off's supports (0.08 ns, run route-k10-j); slew and
# capacitance by the limits of the repair scenes. Setup is taken to 1.0 ns;
# 1.15 ns gained nothing (run route-k10-k). Hold buffers may still take setup
# slack down to 0.2 ns, as before.
repair_routed_timing -rounds 2 -setup_margin 1.0 -hold_margin 0.08 \
    -hold_args [list -setup_margin 0.2] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
