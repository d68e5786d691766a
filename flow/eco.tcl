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
# The release met hold with a margin on extracted wires, so a repair with the
# same margin finds only the ends that the change has touched.
set before_repair [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
set repairs [expr {[llength [$block getInsts]] - $before_repair}]
note $report "repair: $repairs cells added for hold, slew and capacitance"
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
write_sdc $::env(ECO_RESULT_SDC)
