# ----------------------------------------------------------------------------
# shift_edges.tcl : spacing of the shift groups' clock edges
# ----------------------------------------------------------------------------

set corner      $::env(EDGES_CORNER)
set minimum_gap 8.0

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
foreach library $::env(EDGES_LIBS) {
    read_liberty $library
}
foreach lef $::env(EDGES_LEFS) {
    read_lef $lef
}
if {[info exists ::env(EDGES_DEF)]} {
    read_def $::env(EDGES_DEF)
} else {
    read_verilog $::env(EDGES_NETLIST)
    link_design aralia_src
}

set ::clock_tree_built 1
read_sdc $::env(EDGES_SDC)
set_propagated_clock [all_clocks]

# Wire resistance and capacitance are scaled from the nominal extraction to
# the corner, about 11% up at the slow corner and down at the fast one, as
# sign-off's RC corners lie from nominal. The scaling reaches the timer only
# through a written parasitics file.
if {[info exists ::env(EDGES_DEF)]} {
    set rc_factor $::env(EDGES_RC_FACTOR)
    source $::env(PLATFORM_DIR)/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    adjust_rc -res_factor $rc_factor -cc_factor $rc_factor -gndc_factor $rc_factor
    write_spef $::env(EDGES_SPEF)
    read_spef $::env(EDGES_SPEF)
    puts "check_shift_edges: $corner parasitics extracted from the layout, scaled by $rc_factor"
} else {
    puts "check_shift_edges: $corner no layout, cell delays only"
}

# ----------------------------------------------------------------------------
# Clock arrivals at the registers of each group
# ----------------------------------------------------------------------------
# A register belongs to the group whose shift clock reaches it. Registers on
# test_clk alone are test control and shift with no group.
set failures     0
set period       ""
set counts       [dict create]
set earliest     [dict create]
set latest       [dict create]
set earliest_pin [dict create]
set latest_pin   [dict create]

foreach clock [get_clocks shift_clk*] {
    set clock_period [get_property $clock period]
    if {$period ne "" && abs($clock_period - $period) > 0.001} {
        puts "check_shift_edges: FAIL [get_name $clock] has a period of $clock_period ns, the others $period ns"
        incr failures
    }
    set period $clock_period
}
if {$period eq ""} {
    puts "check_shift_edges: FAIL no shift clock is defined"
    exit 1
}

foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set groups [lsearch -all -inline -regexp $clocks {^shift_clk\d+$}]
    if {[llength $groups] == 0} continue
    if {[llength $groups] > 1} {
        puts "check_shift_edges: FAIL [get_full_name $pin] is reached by [join $groups {, }]"
        incr failures
        continue
    }
    set group [string range [lindex $groups 0] 9 end]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![dict exists $counts $group]} {
        dict set counts       $group 0
        dict set earliest     $group $early
        dict set latest       $group $late
        dict set earliest_pin $group $pin
        dict set latest_pin   $group $pin
    }
    dict incr counts $group
    if {$early < [dict get $earliest $group]} {
        dict set earliest     $group $early
        dict set earliest_pin $group $pin
    }
    if {$late > [dict get $latest $group]} {
        dict set latest     $group $late
        dict set latest_pin $group $pin
    }
}

set groups [lsort -integer [dict keys $counts]]
if {[llength $groups] != [llength [get_clocks shift_clk*]]} {
    puts "check_shift_edges: FAIL registers found in groups [join $groups {, }] only"
    incr failures
}
foreach group $groups {
    puts [format "check_shift_edges: %-4s group %d  %5d registers  rising from %7.3f to %7.3f ns" \
        $corner $group [dict get $counts $group] [dict get $earliest $group] [dict get $latest $group]]
    puts [format "check_shift_edges: %-4s group %d  earliest %s, latest %s" $corner $group \
        [get_full_name [dict get $earliest_pin $group]] [get_full_name [dict get $latest_pin $group]]]
}

# ----------------------------------------------------------------------------
# Spacing of every pair of groups
# ----------------------------------------------------------------------------
# Edges repeat every shift period, so each pair is spaced both ways round.
set closest ""
foreach first $groups {
    foreach second $groups {
        if {$second <= $first} continue
        set forward  [expr {[dict get $earliest $second] - [dict get $latest $first]}]
        set backward [expr {[dict get $earliest $first] + $period - [dict get $latest $second]}]
        set gap [expr {min($forward, $backward)}]
        puts [format "check_shift_edges: %-4s groups %d and %d  %6.3f ns apart" $corner $first $second $gap]
        if {$gap < $minimum_gap} {
            puts [format "check_shift_edges: FAIL %s groups %d and %d shift %.3f ns apart, %.1f ns at least" \
                $corner $first $second $gap $minimum_gap]
            incr failures
        }
        if {$closest eq "" || $gap < $closest} {
            set closest $gap
        }
    }
}

if {$failures} {
    exit 1
}
puts [format "check_shift_edges: %s pass, closest groups %.3f ns apart" $corner $closest]
