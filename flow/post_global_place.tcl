# ----------------------------------------------------------------------------
# post_global_place.tcl : pin strips, spares, port buffers and chains
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/pin_strips.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl

# The unit regions have served global placement. Every later cell (port, tree,
# repair and hold buffers) joins no region and would be kept out of them all,
# so the regions go before the first of these is added.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

buffer_ports

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
