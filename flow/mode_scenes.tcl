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

# The port references come from the clock arrivals, so the wires are priced
# once every scene exists and before the constraints are read: extracted on
# a routed design, estimated from the placement before it. The extraction
# reaches the timer only through a parasitics file. Without one the routed
# repair chose its references on a design without wires, and in shift mode
# took the fabric reset synchronizer, 0.09 ns ahead of sign-off's reference.
if {[info exists ::routed_wires] && $::routed_wires} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    close [file tempfile spef_file .spef]
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
} else {
    estimate_parasitics -placement
}


# The port budgets take the register nearest a clock's mean arrival as their
# reference. The router's timer does not mark the SRAMs as macros, so the
# clock pins of the SRAMs, clocked early, counted as registers: in shift mode,
# where test_clk clocks only the SRAMs and six control registers directly,
# the tester inputs took an SRAM pin 0.35 ns ahead of the chains as their
# reference at the fast corner, and their hold padding cost the functional
# paths from m_axis_tready 0.76 ns of setup. While the constraints are read,
# an instance of a block master counts as a macro, as in sign-off's timer,
# and only the fast scene of the mode being read is listed. Sign-off reads
# one mode and one corner at a time, and hold, which the references decide,
# binds at the fast corner.
rename ::get_property ::get_property_of_timer
proc ::get_property {object property} {
    if {$property eq "is_macro"} {
        set inst [[ord::get_db_block] findInst [get_full_name $object]]
        return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
    }
    ::get_property_of_timer $object $property
}

# The reference of each clock that times the data ports is logged, to be
# compared with sign-off's.
set reference_clocks {func {pix_clk hclk} shift test_clk capture test_clk}
rename ::sta::scenes ::sta::all_scenes
foreach mode $modes {
    set fast [expr {$mode eq "func" ? "fast" : "${mode}_fast"}]
    proc ::sta::scenes {} [list lmap scene [::sta::all_scenes] \
        "expr {\[\$scene name\] eq \"$fast\" ? \$scene : \[continue\]}"]
    read_sdc -mode $mode $::env(MODE_SDC_DIR)/$mode.sdc
    set_mode $mode
    foreach clock [dict get $reference_clocks $mode] {
        puts "mode_scenes: $mode $clock reference [get_full_name [lindex [at_mean_arrival $clock] 3]]"
    }
}
rename ::sta::scenes ""
rename ::sta::all_scenes ::sta::scenes
rename ::get_property ""
rename ::get_property_of_timer ::get_property

# Sign-off extracts the slow corner at 1.12 times the nominal capacitance that
# the flow sees, so nets are held to 0.26 pF against the cells' 0.3 pF, as
# the layout constraints hold them. On a weak cell driving a long net that
# capacitance reads as delay: above 1 ns of slew it came to 0.56 ns on one
# path (run route-k10-n). The repairs after the tree and global routing
# therefore hold data slews to 1 ns. Held from placement on, the limit came
# with a clock tree 0.9 ns longer, and held on the routed wires, the router's
# repair left slews of 2.75 ns behind, so neither takes it.
foreach mode $modes {
    set_mode $mode
    set_max_capacitance 0.26 [current_design]
    if {!([info exists ::routed_wires] && $::routed_wires)} {
        set_max_transition 1.0 [current_design]
    }
}
set_mode func

set scene_names [lmap scene [sta::scenes] {$scene name}]
if {[llength $scene_names] != 2 * [llength $modes]} {
    utl::error FLW 70 "repair scenes $scene_names, [expr {2 * [llength $modes]}] expected"
}
puts "mode_scenes: [join $scene_names { }]"
