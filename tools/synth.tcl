# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for the block netlist
# ----------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, since the first library sets the time unit.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(SYNTH_MACRO_LEFS)] {
    read_lef $lef
}

# Scan flops are swapped in after the floorplan; the group and functional
# clock gates are instantiated in the RTL only.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------
# Keep every register of the RTL, uninverted and unmerged, so that the
# register-level comparison at sign-off and the scan group table see the same
# registers as the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The counting run keeps each unit where it stands, so that its cells carry
# the unit's path in the flat netlist.
if {[info exists ::env(SYNTH_KEEP_MODULES)]} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_MODULES)
}

set parameters {}
foreach {name value} $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $name=$value
}
read_rtl -top $::env(DESIGN_TOP) -ignore_assertions {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort high -stages $::env(SYNTH_STAGES)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results
report_cell_usage > $::env(SYNTH_REPORT_DIR)/cell_usage.rpt
report_checks -path_count 20 -group_path_count 20 > $::env(SYNTH_REPORT_DIR)/checks.rpt
write_netlist -flat -paths $::env(SYNTH_NETLIST)
