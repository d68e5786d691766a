# ----------------------------------------------------------------------------
# report_regions.tcl : cell density and routing congestion by floorplan area
# ----------------------------------------------------------------------------

proc fail {number message} {
    utl::error FLW $number $message
}

foreach name {REGIONS_DB FLOORPLAN_AREAS REGIONS_OUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail 100 "missing input: $name is not set"
    }
}
foreach name {REGIONS_DB FLOORPLAN_AREAS} {
    if {![file isfile $::env($name)]} {
        fail 100 "missing input: $name $::env($name)"
    }
}
if {![file isdirectory [file dirname $::env(REGIONS_OUT)]]} {
    fail 100 "missing input: no folder for $::env(REGIONS_OUT)"
}

# ----------------------------------------------------------------------------
# Channels and regions of the floorplan
# ----------------------------------------------------------------------------
set areas {}
set file [open $::env(FLOORPLAN_AREAS)]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line |]
    set numbers [concat [lindex $fields 2] [regexp -all -inline {\S+} [lindex $fields 3]]]
    set parsed [expr {[llength $fields] == 4 && [llength $numbers] == 5}]
    foreach value $numbers {
        set parsed [expr {$parsed && [string is double -strict $value]}]
    }
    if {!$parsed} {
        close $file
        fail 101 "unparsed line $line_number of $::env(FLOORPLAN_AREAS): $line"
    }
    lappend areas [list [lindex $fields 0] [lindex $fields 1] {*}[lrange $numbers 1 4]]
}
close $file
if {![llength $areas]} {
    fail 101 "no channels or regions in $::env(FLOORPLAN_AREAS)"
}

proc area_named {name} {
    foreach area $::areas {
        if {[lindex $area 0] eq $name} {
            return $area
        }
    }
    fail 102 "no area named \"$name\" in $::env(FLOORPLAN_AREAS)"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_db $::env(REGIONS_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

proc inside {x y x0 y0 x1 y1} {
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

foreach area $areas {
    lassign $area name units x0 y0 x1 y1
    if {$x0 >= $x1 || $y0 >= $y1 || $x0 < $core_x0 - 0.01 || $y0 < $core_y0 - 0.01
        || $x1 > $core_x1 + 0.01 || $y1 > $core_y1 + 0.01} {
        fail 102 "area \"$name\" ($x0 $y0 $x1 $y1) matches nothing: it is not a box inside the core"
    }
}

# A cell or gcell counts for the first area that holds its centre, so areas
# that overlap would lose cells to each other.
for {set i 0} {$i < [llength $areas]} {incr i} {
    lassign [lindex $areas $i] name units ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $areas]} {incr j} {
        lassign [lindex $areas $j] other units bx0 by0 bx1 by1
        if {min($ax1, $bx1) - max($ax0, $bx0) > 0.01 && min($ay1, $by1) - max($ay0, $by0) > 0.01} {
            fail 103 "areas \"$name\" and \"$other\" overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Free south-east
# ----------------------------------------------------------------------------
# The east region runs from the west edge of the graph region to the core
# edge. Its part between the top of the register-file band and the top of the
# graph region that no area covers is the free south-east. It is cut into
# the boxes of the grid that the area edges make.
lassign [area_named "graph region"] - - east_x0 - - graph_top
lassign [area_named "south band"] - - - - - band_top

set xs [list $east_x0 $core_x1]
set ys [list $band_top $graph_top]
foreach area $areas {
    lassign $area name units x0 y0 x1 y1
    foreach x [list $x0 $x1] {
        if {$x > $east_x0 && $x < $core_x1} {
            lappend xs $x
        }
    }
    foreach y [list $y0 $y1] {
        if {$y > $band_top && $y < $graph_top} {
            lappend ys $y
        }
    }
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]

proc area_index {x y} {
    set index 0
    foreach area $::areas {
        if {[inside $x $y {*}[lrange $area 2 5]]} {
            return $index
        }
        incr index
    }
    return -1
}

set south_east {}
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        if {[area_index [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] < 0} {
            lappend south_east [list $x0 $y0 $x1 $y1]
        }
    }
}
if {![llength $south_east]} {
    fail 102 "the free south-east matches nothing: the areas cover the east region"
}

proc in_south_east {x y} {
    if {[area_index $x $y] >= 0} {
        return 0
    }
    foreach box $::south_east {
        if {[inside $x $y {*}$box]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Free site area
# ----------------------------------------------------------------------------
# Site rows inside a box, less the SRAMs, their halos and every hard
# placement blockage that crosses a row.
set blockers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend blockers [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [microns [$box xMin]] [microns [$box xMax]]]]
    foreach blocker $blockers {
        lassign $blocker bx0 by0 bx1 by1
        if {$by1 <= [$box yMin] || $by0 >= [$box yMax]} continue
        set cut {}
        foreach span $free {
            lassign $span sx0 sx1
            set left  [expr {min($sx1, [microns $bx0])}]
            set right [expr {max($sx0, [microns $bx1])}]
            if {$left > $sx0} {
                lappend cut [list $sx0 $left]
            }
            if {$right < $sx1} {
                lappend cut [list $right $sx1]
            }
        }
        set free $cut
    }
    lappend rows [list [microns [$box yMin]] [microns [$box yMax]] $free]
}

proc site_area {x0 y0 x1 y1} {
    set area 0.0
    foreach row $::rows {
        lassign $row ry0 ry1 spans
        set height [expr {min($ry1, $y1) - max($ry0, $y0)}]
        if {$height <= 0} continue
        foreach span $spans {
            set width [expr {min([lindex $span 1], $x1) - max([lindex $span 0], $x0)}]
            if {$width > 0} {
                set area [expr {$area + $width * $height}]
            }
        }
    }
    return $area
}

# ----------------------------------------------------------------------------
# Report rows
# ----------------------------------------------------------------------------
# One row for each area, then the free south-east, everything outside the
# areas (the free south-east included) and the whole core.
set names {}
set units_of {}
set box_area {}
set sites {}
foreach area $areas {
    lassign $area name units x0 y0 x1 y1
    set free [site_area $x0 $y0 $x1 $y1]
    if {$free <= 0} {
        fail 102 "area \"$name\" matches nothing: it holds no free site rows"
    }
    lappend names $name
    lappend units_of $units
    lappend box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    lappend sites $free
}
set area_count [llength $areas]
set south_east_row $area_count
set outside_row [expr {$area_count + 1}]
set core_row [expr {$area_count + 2}]

set box 0.0
set free 0.0
foreach piece $south_east {
    lassign $piece x0 y0 x1 y1
    set box [expr {$box + ($x1 - $x0) * ($y1 - $y0)}]
    set free [expr {$free + [site_area $x0 $y0 $x1 $y1]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set core_sites [site_area {*}$core_box]
lappend names "free south-east" "outside every area" "core"
lappend units_of - - -
lappend box_area $box [expr {$core_area - [tcl::mathop::+ {*}[lrange $box_area 0 end]]}] $core_area
lappend sites $free [expr {$core_sites - [tcl::mathop::+ {*}[lrange $sites 0 end]]}] $core_sites
set row_count [llength $names]

# Rows of a point: its area or outside, the free south-east, the core
proc rows_of {x y} {
    set index [area_index $x $y]
    if {$index >= 0} {
        return [list $index $::core_row]
    }
    set result [list $::outside_row $::core_row]
    if {[in_south_east $x $y]} {
        lappend result $::south_east_row
    }
    return $result
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Fill and decap cells are left out. Hold buffers are the cells whose names
# begin with hold, as the repair names them.
set cells     [lrepeat $row_count 0]
set cell_area [lrepeat $row_count 0.0]
set holds     [lrepeat $row_count 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"
        || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![inside $x $y {*}$core_box]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set hold [string match hold* [$inst getName]]
    foreach row [rows_of $x $y] {
        lset cells $row [expr {[lindex $cells $row] + 1}]
        lset cell_area $row [expr {[lindex $cell_area $row] + $area}]
        lset holds $row [expr {[lindex $holds $row] + $hold}]
    }
}

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------
# A database without global routes is routed here with the flow's layers and
# adjustments, in this session only. A routed database keeps the gcell grid
# of the global routing step, from before the routed repair, so its wires
# and metal fill are dropped in this session and its placement is routed
# again.
set layers {}
set bottom [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set top    [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {$bottom eq "NULL" || $top eq "NULL"} {
    fail 104 "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) are not in the technology"
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [$bottom getRoutingLevel]
        && [$layer getRoutingLevel] <= [$top getRoutingLevel]} {
        lappend layers [$layer getName]
    }
}

if {[grt::have_detailed_routes]} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        $net clearGuides
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
    }
    set route_source "global route of this session on the routed placement"
} elseif {[grt::have_routes]} {
    set route_source "global routes of the database"
} else {
    set route_source "global route of this session"
}
if {$route_source ne "global routes of the database"} {
    source [file join [file dirname [info script]] fastroute.tcl]
    global_route -allow_congestion -critical_nets_percentage 0
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail 105 "no gcell grid after global routing"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set lines   [llength $grid_y]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

# The gcell grid keeps capacity and usage of each gcell and layer, and the
# usage includes the tracks that adjustments and obstructions take. The
# wires alone are counted from the route segments, each edge between two
# gcells on the lower one, and the last gcell of a line on the edge below it.
set segments "$::env(REGIONS_OUT)_segments.txt"
write_global_route_segments $segments
array set wires {}
set file [open $segments]
while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 6} continue
    lassign $fields x0 y0 layer x1 y1 other
    if {$layer ne $other || $layer ni $layers} continue
    set i0 [$grid getXIdx $x0]
    set i1 [$grid getXIdx $x1]
    set j0 [$grid getYIdx $y0]
    set j1 [$grid getYIdx $y1]
    if {$j0 == $j1} {
        for {set i [expr {min($i0, $i1)}]} {$i < max($i0, $i1)} {incr i} {
            incr wires($layer,$i,$j0)
        }
        if {max($i0, $i1) == $columns - 1 && $i0 != $i1} {
            incr wires($layer,[expr {$columns - 1}],$j0)
        }
    } else {
        for {set j [expr {min($j0, $j1)}]} {$j < max($j0, $j1)} {incr j} {
            incr wires($layer,$i0,$j)
        }
        if {max($j0, $j1) == $lines - 1} {
            incr wires($layer,$i0,[expr {$lines - 1}])
        }
    }
}
close $file
file delete $segments

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# Capacity is what global routing may fill: the gcell's tracks less those
# taken by adjustments and obstructions. A gcell's use is that of its most
# used layer.
set used     [lrepeat $row_count [lrepeat [llength $layers] 0]]
set capacity [lrepeat $row_count [lrepeat [llength $layers] 0]]
set gcells   [lrepeat $row_count 0]
set worst    [lrepeat $row_count {-1 - 0 0}]
set over_90  [lrepeat $row_count 0]
set over_100 [lrepeat $row_count 0]
set layers_over_100 [lrepeat $row_count 0]
set overflows {}
set layer_capacity [lrepeat [llength $layers] 0]
set layer_objects  [lmap name $layers {$tech findLayer $name}]

for {set i 0} {$i < $columns} {incr i} {
    set x [microns [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]]
    for {set j 0} {$j < $lines} {incr j} {
        set y [microns [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]]
        set gcell_use -1.0
        set gcell_layer -
        set layers_over 0
        set layer_index 0
        set counts {}
        foreach name $layers layer $layer_objects {
            set tracks [$grid getCapacity $layer $i $j]
            set wire [expr {[info exists wires($name,$i,$j)] ? $wires($name,$i,$j) : 0}]
            set taken [expr {[$grid getUsage $layer $i $j] - $wire}]
            if {$taken < 0} {
                fail 106 "gcell $i $j on $name holds $wire wires but a usage of [$grid getUsage $layer $i $j]"
            }
            set free [expr {max($tracks - $taken, 0)}]
            lset layer_capacity $layer_index [expr {[lindex $layer_capacity $layer_index] + $tracks}]
            lappend counts $wire $free
            if {$free > 0} {
                set use [expr {double($wire) / $free}]
            } elseif {$wire > 0} {
                set use inf
            } else {
                set use -1.0
            }
            if {$use > 1.0} {
                incr layers_over
            }
            if {$use > $gcell_use} {
                set gcell_use $use
                set gcell_layer $name
            }
            incr layer_index
        }
        if {![inside $x $y {*}$core_box]} continue
        if {$gcell_use > 1.0} {
            lappend overflows [list [lindex $names [lindex [rows_of $x $y] 0]] $x $y $gcell_layer $gcell_use]
        }
        foreach row [rows_of $x $y] {
            set layer_index 0
            foreach {wire free} $counts {
                lset used $row $layer_index [expr {[lindex $used $row $layer_index] + $wire}]
                lset capacity $row $layer_index [expr {[lindex $capacity $row $layer_index] + $free}]
                incr layer_index
            }
            lset gcells $row [expr {[lindex $gcells $row] + 1}]
            if {$gcell_use > [lindex $worst $row 0]} {
                lset worst $row [list $gcell_use $gcell_layer $x $y]
            }
            if {$gcell_use > 0.9} {
                lset over_90 $row [expr {[lindex $over_90 $row] + 1}]
            }
            if {$gcell_use > 1.0} {
                lset over_100 $row [expr {[lindex $over_100 $row] + 1}]
            }
            lset layers_over_100 $row [expr {[lindex $layers_over_100 $row] + $layers_over}]
        }
    }
}

foreach name $layers tracks $layer_capacity {
    if {$tracks <= 0} {
        fail 104 "layer $name has no capacity in the gcell grid"
    }
}
for {set row 0} {$row < $row_count} {incr row} {
    if {[lindex $gcells $row] == 0} {
        fail 102 "area \"[lindex $names $row]\" matches nothing: no gcell centre lies in it"
    }
    foreach name $layers free [lindex $capacity $row] {
        if {$free <= 0} {
            fail 104 "layer $name has no capacity in \"[lindex $names $row]\""
        }
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
proc percent {part whole} {
    expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

proc use_text {use} {
    expr {$use eq "inf" ? "inf" : [format %.1f [expr {100.0 * $use}]]}
}

set tsv [open "$::env(REGIONS_OUT).tsv" w]
puts $tsv "# Generated by flow/report_regions.tcl from $::env(REGIONS_DB) and $::env(FLOORPLAN_AREAS), $route_source"
set header {area units box_um2 site_um2 cells cell_um2 density_pct hold_cells hold_share_pct gcells}
foreach name $layers {
    lappend header ${name}_wires ${name}_capacity ${name}_use_pct
}
lappend header worst_gcell_pct worst_layer worst_x_um worst_y_um gcells_over_90 gcells_over_100 gcell_layers_over_100
puts $tsv [join $header \t]
for {set row 0} {$row < $row_count} {incr row} {
    set values [list [lindex $names $row] [lindex $units_of $row] [format %.0f [lindex $box_area $row]] \
        [format %.0f [lindex $sites $row]] [lindex $cells $row] [format %.0f [lindex $cell_area $row]] \
        [format %.1f [percent [lindex $cell_area $row] [lindex $sites $row]]] [lindex $holds $row] \
        [format %.1f [percent [lindex $holds $row] [lindex $cells $row]]] [lindex $gcells $row]]
    foreach wire [lindex $used $row] free [lindex $capacity $row] {
        lappend values [format %.0f $wire] [format %.0f $free] [format %.1f [percent $wire $free]]
    }
    lassign [lindex $worst $row] use layer x y
    lappend values [use_text $use] $layer [format %.1f $x] [format %.1f $y] [lindex $over_90 $row] [lindex $over_100 $row] \
        [lindex $layers_over_100 $row]
    puts $tsv [join $values \t]
}
close $tsv

set tsv [open "$::env(REGIONS_OUT)_overflow.tsv" w]
puts $tsv "# Generated by flow/report_regions.tcl from $::env(REGIONS_DB), gcells over 100%, $route_source"
puts $tsv [join {area x_um y_um layer use_pct} \t]
foreach overflow $overflows {
    lassign $overflow name x y layer use
    puts $tsv [join [list $name [format %.1f $x] [format %.1f $y] $layer [use_text $use]] \t]
}
close $tsv

set text [open "$::env(REGIONS_OUT).txt" w]
set report {}
lappend report "Generated by flow/report_regions.tcl"
lappend report "database  $::env(REGIONS_DB)"
lappend report "areas     $::env(FLOORPLAN_AREAS)"
lappend report "routes    $route_source"
lappend report ""
lappend report [format "%-20s %9s %9s %7s %9s %8s %6s %6s" area "box um2" "site um2" cells "cell um2" density hold "hold %"]
for {set row 0} {$row < $row_count} {incr row} {
    lappend report [format "%-20s %9.0f %9.0f %7d %9.0f %7.1f%% %6d %5.1f%%" [lindex $names $row] \
        [lindex $box_area $row] [lindex $sites $row] [lindex $cells $row] [lindex $cell_area $row] \
        [percent [lindex $cell_area $row] [lindex $sites $row]] [lindex $holds $row] \
        [percent [lindex $holds $row] [lindex $cells $row]]]
}
lappend report ""
set title [format "%-20s %7s" area gcells]
foreach name $layers {
    append title [format " %7s" $name]
}
append title [format " %8s %-7s %7s %7s" worst layer ">90%" ">100%"]
lappend report $title
for {set row 0} {$row < $row_count} {incr row} {
    set line [format "%-20s %7d" [lindex $names $row] [lindex $gcells $row]]
    foreach wire [lindex $used $row] free [lindex $capacity $row] {
        append line [format " %6.1f%%" [percent $wire $free]]
    }
    lassign [lindex $worst $row] use layer
    append line [format " %7s%% %-7s %7d %7d" [use_text $use] $layer [lindex $over_90 $row] [lindex $over_100 $row]]
    lappend report $line
}
foreach line $report {
    puts $text $line
    puts "report_regions: $line"
}
close $text
