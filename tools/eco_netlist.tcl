# ----------------------------------------------------------------------------
# eco_netlist.tcl : router's take-over of a new netlist
# ----------------------------------------------------------------------------

# update_layout pairs registers, blocks and ports by name, proves which of
# their inputs keep their signal, rewires the rest from the new netlist and
# sweeps the gates that lose every load. New gates are placed among the locked
# cells and routed globally. Repair is left to the ECO script, which limits it
# to the changed paths.
update_layout $::env(ECO_NETLIST) -skip_repair \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
