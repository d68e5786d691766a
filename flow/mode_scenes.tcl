# ----------------------------------------------------------------------------
# mode_scenes.tcl : repair scenes for every mode and corner
# ----------------------------------------------------------------------------

# The merged layout constraints time the data ports on the functional clocks
# only and leave scan_en and test_mode free, so repairs read port hold in the
# test modes wrongly. From the clock tree on, the repairs time the three
# modes' own constraints at both corners instead, as sign-off does: the
# merged constraints give way to func, and shift and capture get scenes of
# their own before their constraints are read, so that their port budgets
# count from their own clock arrivals.
set ::clock_tree_built 1
set modes {func shift capture}

set_mode func
foreach mode [lrange $modes 1 end] {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
foreach mode $modes {
    read_sdc -mode $mode $::env(MODE_SDC_DIR)/$mode.sdc
}
set_mode func

set scene_names [lmap scene [sta::scenes] {$scene name}]
if {[llength $scene_names] != 2 * [llength $modes]} {
    utl::error FLW 70 "repair scenes $scene_names, [expr {2 * [llength $modes]}] expected"
}
puts "mode_scenes: [join $scene_names { }]"
