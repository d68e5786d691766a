# ----------------------------------------------------------------------------
# report_modes.tcl : placed timing of one mode at the slow corner
# ----------------------------------------------------------------------------

set mode    $::env(TIMING_MODE)
set results $::env(FLOW_BUILD)/results/ihp-sg13g2/aralia_src/base

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $results/3_place.odb
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "report_modes: %-8s WNS %7.3f ns  TNS %9.3f ns" $mode $wns $tns]

# ----------------------------------------------------------------------------
# Long paths
# ----------------------------------------------------------------------------
# One path for each of the 25 worst endpoints, with its logic depth: the
# cells passed between the launching register and the capturing one.
set paths [find_timing_paths -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $paths {
    set slack  [sta::time_sta_ui [$path_end slack]]
    set points [get_property $path_end points]
    set cells  {}
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend cells [get_full_name [get_property $pin instance]]
        }
    }
    puts [format "report_modes: %-8s slack %7.3f  levels %2d  %s -> %s" $mode $slack \
        [llength [lsort -unique $cells]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
