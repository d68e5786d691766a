# ----------------------------------------------------------------------------
# spares.tcl : spare gate clusters for metal-only changes
# ----------------------------------------------------------------------------

# Sourced after global placement, while the unit regions still stand. Every
# cluster gets the gate mix of SPARE_MIX and tie-low cells for their inputs,
# all dont-touch, placed around the cluster's centre for detailed placement
# to legalize. Outputs stay open.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set tie_master [lindex $::env(SPARE_TIE) 0]
set tie_pin    [lindex $::env(SPARE_TIE) 1]
set tie_loads  $::env(SPARE_TIE_LOADS)

proc spare_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Cells of a unit, by the path that the flat netlist keeps in their names
proc unit_cells {unit} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [string first $unit [spare_name $inst]] == 0} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        utl::error FLW 60 "no placed cell of $unit for its spare cluster"
    }
    return $cells
}

# The largest box of the region that holds the unit's cells
proc unit_box {cells} {
    foreach inst $cells {
        set group [$inst getGroup]
        if {$group eq "NULL" || [$group getRegion] eq "NULL"} continue
        set best ""
        foreach box [[$group getRegion] getBoundaries] {
            set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
            if {$best eq "" || $area > [lindex $best 0]} {
                set best [list $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        return [lrange $best 1 end]
    }
    utl::error FLW 61 "[spare_name [lindex $cells 0]] belongs to no unit region"
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Median of the cells' centres, kept 10 um inside the box
proc unit_centre {cells box} {
    set xs {}
    set ys {}
    foreach inst $cells {
        set bbox [$inst getBBox]
        lappend xs [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        lappend ys [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    }
    lassign $box x0 y0 x1 y1
    set margin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    list [expr {min(max([median $xs], $x0 + $margin), $x1 - $margin)}] \
         [expr {min(max([median $ys], $y0 + $margin), $y1 - $margin)}]
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------
# One cluster for each thinning stage, found by its SRAM, at the median of the
# stage's cells in its channel. The graph builder fills most of the east, so
# its region gets four clusters, one at the middle of each quarter. The
# evaluator strip and the register band get one each, at their cells' median.
set clusters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^g_stage\[(\d+)\]\.} [spare_name $inst] -> index]} {
        set cells [unit_cells "g_stage\[$index\]."]
        lappend clusters [list s[expr {$index + 1}] [unit_centre $cells [unit_box $cells]]]
    }
}

lassign [unit_box [unit_cells u_graph.]] x0 y0 x1 y1
foreach {quarter fx fy} {nw 0.25 0.75 ne 0.75 0.75 sw 0.25 0.25 se 0.75 0.25} {
    lappend clusters [list graph_$quarter [list [expr {round($x0 + $fx * ($x1 - $x0))}] [expr {round($y0 + $fy * ($y1 - $y0))}]]]
}

foreach {name unit} {evaluator u_evaluator. band u_csr.} {
    set cells [unit_cells $unit]
    lappend clusters [list $name [unit_centre $cells [unit_box $cells]]]
}

# ----------------------------------------------------------------------------
# Cells of each cluster
# ----------------------------------------------------------------------------
# Gate inputs are shared out over tie cells, at most SPARE_TIE_LOADS each,
# the library's fanout limit. The cells start in rows of ten around the
# centre.
set row_height [[[ord::get_db] findMaster $tie_master] getHeight]
set gate_count 0
set tie_count  0
foreach cluster $clusters {
    lassign $cluster name centre
    set members {}
    set inputs  {}
    set number  0
    foreach {master count} $::env(SPARE_MIX) {
        for {set copy 0} {$copy < $count} {incr copy} {
            set cell "${prefix}_${name}_${number}_[string map {sg13g2_ {}} $master]"
            make_instance $cell $master
            set inst [$block findInst $cell]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs "$cell/[$mterm getName]"
                }
            }
            lappend members $inst
            incr number
            incr gate_count
        }
    }

    for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
        set cell "${prefix}_${name}_${number}_[string map {sg13g2_ {}} $tie_master]"
        set net  "${prefix}_${name}_${number}_low"
        make_instance $cell $tie_master
        make_net $net
        connect_pin $net $cell/$tie_pin
        foreach pin [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
            connect_pin $net $pin
        }
        set_dont_touch [get_nets $net]
        lappend members [$block findInst $cell]
        incr number
        incr tie_count
    }

    lassign $centre x y
    set rows [expr {([llength $members] + 9) / 10}]
    set x [expr {round($x)}]
    set y [expr {round($y) - $rows * $row_height / 2}]
    for {set index 0} {$index < [llength $members]} {incr index 10} {
        set row [lrange $members $index [expr {$index + 9}]]
        set width 0
        foreach inst $row {
            incr width [[$inst getMaster] getWidth]
        }
        set left [expr {$x - $width / 2}]
        foreach inst $row {
            place_inst -name [$inst getName] -location [list [expr {double($left) / $micron}] [expr {double($y) / $micron}]]
            incr left [[$inst getMaster] getWidth]
        }
        incr y $row_height
    }
    set_dont_touch [get_cells [lmap inst $members {$inst getName}]]
    puts [format "spares: %-10s %4d cells at (%.1f, %.1f) um" $name [llength $members] \
        [expr {double([lindex $centre 0]) / $micron}] [expr {double([lindex $centre 1]) / $micron}]]
}

global_connect
puts "spares: [llength $clusters] clusters, $gate_count spare gates and $tie_count tie cells"
