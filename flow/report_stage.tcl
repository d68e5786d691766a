# ----------------------------------------------------------------------------
# report_stage.tcl : slack by mode and corner, clock arrivals by group
# ----------------------------------------------------------------------------

set stage   $::env(STAGE)
set mode    $::env(TIMING_MODE)
set corner  $::env(TIMING_CORNER)
set results $::env(FLOW_BUILD)/results/ihp-sg13g2/aralia_src/base

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# Register groups from the chain definition
# ----------------------------------------------------------------------------
set group_of [dict create]
set chain_file [open $results/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain \d+ group (\d+)} $line -> group]} continue
    if {[regexp {^  (\S+)$} $line -> name]} {
        dict set group_of $name $group
    }
}
close $chain_file

# ----------------------------------------------------------------------------
# Timing of one mode at one corner
# ----------------------------------------------------------------------------
# Each corner is read in a session of its own, as sign-off does, so that
# generated clocks do not mix the latencies of two corners. The open timer
# reads the stage as DEF and leaves the SRAMs out of the mean clock arrival,
# as sign-off does.
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 5_route* $stage] || [string match 6_* $stage]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(STAGE_DEF)]_${mode}_$corner.spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The port budgets count from clock arrivals, so the constraints are read
# once the wires are priced. Read before them, the references were those of
# a design without wires.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set ths   [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "report_stage: %-8s %-7s %-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" \
    $stage $mode $corner $setup $tns $hold $ths]

foreach check {max min} {
    foreach path_end [find_timing_paths -path_delay $check -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
        puts [format "report_stage: %-8s %-7s %-5s %s %7.3f  %s -> %s" $stage $mode $corner \
            [expr {$check eq "max" ? "setup" : "hold "}] [sta::time_sta_ui [$path_end slack]] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}

# ----------------------------------------------------------------------------
# Clock arrivals at the registers of each group and at the SRAMs
# ----------------------------------------------------------------------------
set arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $group_of $name]} {
        dict lappend arrivals "group [dict get $group_of $name]" [get_property $pin arrival_max_rise]
    }
}
foreach pin [concat [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */B_CLK]] {
    dict lappend arrivals "SRAMs  " [get_property $pin arrival_max_rise]
}
foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    puts [format "report_stage: %-8s %-7s %-5s clock %s  min %6.3f  mean %6.3f  max %6.3f ns" \
        $stage $mode $corner $key [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
