# ----------------------------------------------------------------------------
# supply_taps.tcl : the ten TopMetal2 supply taps on the grid
# ----------------------------------------------------------------------------

# Five VDD and five VSS taps alternate along the north and south edges. Each
# tap is a TopMetal2 pad on the end of a TopMetal1 stripe of its net, joined
# by the via that the grid uses where the two layers cross.
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set top    [$tech findLayer TopMetal2]
set depth  [expr {round(10.0 * $micron)}]

proc stripes_and_via {net} {
    set stripes {}
    set via ""
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via_box [$box getBlockVia]
                if {[[$via_box getBottomLayer] getName] eq "TopMetal1" && [[$via_box getTopLayer] getName] eq "TopMetal2"} {
                    set via [list $wire [$box getBlockVia]]
                }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend stripes $box
            }
        }
    }
    list $stripes $via
}

# The grid's own pins at the stripe ends go: only the taps feed the block.
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

set taps {
    north VDD north VSS north VDD north VSS north VDD
    south VSS south VDD south VSS south VDD south VSS
}
set slot(north) 0
set slot(south) 0

foreach {edge net_name} $taps {
    set net [$block findNet $net_name]
    lassign [stripes_and_via $net] stripes via
    if {$via eq ""} {
        utl::error FLW 40 "no TopMetal1 to TopMetal2 via on $net_name"
    }
    lassign $via wire block_via

    # Taps sit at the stripe nearest each fifth of the edge.
    set target [expr {[$die xMin] + ([$die dx] * (2 * $slot($edge) + 1)) / 10}]
    incr slot($edge)
    set best ""
    foreach box $stripes {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$best eq "" || abs($centre - $target) < abs($best_centre - $target)} {
            set best $box
            set best_centre $centre
        }
    }

    if {$edge eq "north"} {
        set y0 [expr {[$die yMax] - $depth}]
        set y1 [$die yMax]
    } else {
        set y0 [$die yMin]
        set y1 [expr {[$die yMin] + $depth}]
    }
    odb::dbSBox_create $wire $top [$best xMin] $y0 [$best xMax] $y1 STRIPE
    odb::dbSBox_create $wire $block_via $best_centre [expr {($y0 + $y1) / 2}] STRIPE

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top [$best xMin] $y0 [$best xMax] $y1
    $pin setPlacementStatus FIRM
}

puts "pdn: [llength [concat [[$block findBTerm VDD] getBPins] [[$block findBTerm VSS] getBPins]]] supply taps"
