# ----------------------------------------------------------------------------
# eco.tcl : functional ECO on the routed release database
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/fastroute.tcl

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc note {report text} {
    puts "eco: $text"
    puts $report $text
}

proc is_filler {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Every start cell but the fillers is locked, so that only the cells of the
# change are placed.
set start [dict create]
set unlocked {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked [$inst getName]
    }
}
note $report "start: [dict size $start] cells besides fillers, [llength $unlocked] locked for the ECO"

# ----------------------------------------------------------------------------
# New netlist
# ----------------------------------------------------------------------------
# The router's own step takes on the netlist of the fixed RTL: it changes the
# inputs of registers and ports that get another signal, sweeps the gates left
# without a load, places the new gates among the locked cells and routes them
# globally. The tool layer names it.
if {![info exists ::env(ECO_NETLIST_TCL)]} {
    utl::error FLW 80 "ECO_NETLIST_TCL names no step that takes on the new netlist"
}
source $::env(ECO_NETLIST_TCL)

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

proc extract {path} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $path
    read_spef -corner slow $path
    read_spef -corner fast $path
}
define_process_corner -ext_model_index 0 X
extract $::env(ECO_SPEF)

# ----------------------------------------------------------------------------
# Hold and limits of the changed paths
# ----------------------------------------------------------------------------
# The release meets every slew and capacitance limit, so repair_design finds
# only the changed nets. Hold is mended only at the ends behind the new cells:
# the cell that drives such an end steps through the delay cells until the end
# meets the margin of the release's routed repair. A repair of the whole
# design would also pad ends that the change did not touch, which sign-off's
# test modes see with less hold slack than the flow's constraints.
proc hold_slack {endpoint} {
    set paths [find_timing_paths -to $endpoint -path_delay min -corner fast]
    if {[llength $paths] == 0} {
        return 1e30
    }
    get_property [lindex $paths 0] slack
}

proc endpoint_driver {endpoint} {
    set net [get_nets -of_objects $endpoint]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_cells -of_objects $pin]
    }
    return ""
}

set delay_steps [dict create \
    sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 \
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1]

set before_repair [llength [$block getInsts]]
global_route -start_incremental
repair_design

set new_outputs {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] || [is_filler $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend new_outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set endpoints [get_fanout -from $new_outputs -endpoints_only -flat]
set stepped 0
foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    set slack [hold_slack $endpoint]
    while {$slack < $::env(ECO_HOLD_MARGIN)} {
        set driver [endpoint_driver $endpoint]
        set master [expr {$driver eq "" ? "" : [get_property $driver ref_name]}]
        if {![dict exists $delay_steps $master]} {
            note $report [format "hold: %s at %.3f ns, driven by %s, which has no delay step" $name $slack $master]
            break
        }
        replace_cell $driver [dict get $delay_steps $master]
        incr stepped
        set slack [hold_slack $endpoint]
    }
    note $report [format "hold: %s %.3f ns at the fast corner" $name $slack]
}
detailed_placement
global_route -end_incremental
set repairs [expr {[llength [$block getInsts]] - $before_repair + $stepped}]
note $report "repair: [expr {$repairs - $stepped}] cells added for slew and capacitance, $stepped steps of delay for hold"
if {$repairs != 0} {
    detailed_route {*}$route_args
    extract $::env(ECO_SPEF)
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set violations [check_antennas]
note $report "antenna: $violations nets over the ratio after routing"
if {$violations > 0} {
    global_route -start_incremental
    repair_antennas sg13g2_antennanp
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
    set violations [check_antennas]
    note $report "antenna: $violations nets over the ratio after repair"
}

# ----------------------------------------------------------------------------
# Fillers and supplies
# ----------------------------------------------------------------------------
set fillers {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        lappend fillers $inst
    }
}
if {[llength $fillers] == 0} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
foreach name $unlocked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# ----------------------------------------------------------------------------
# Figures of the change
# ----------------------------------------------------------------------------
set added {}
set resized {}
set moved {}
set final [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    dict set final $name 1
    if {![dict exists $start $name]} {
        lappend added "$name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $start $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized "$name $master [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
}
set removed {}
dict for {name entry} $start {
    if {![dict exists $final $name]} {
        lappend removed "$name [lindex $entry 0]"
    }
}
note $report "cells: [llength $added] added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
foreach entry $added {
    note $report "added $entry"
}
foreach entry $removed {
    note $report "removed $entry"
}
foreach entry $resized {
    note $report "resized $entry"
}
foreach entry $moved {
    note $report "moved $entry"
}
close $report

write_db $::env(ECO_RESULT_ODB)
file copy -force $::env(ECO_START_SDC) $::env(ECO_RESULT_SDC)
