# ----------------------------------------------------------------------------
# chain_leaves.tcl : chain order by clock-tree leaf
# ----------------------------------------------------------------------------

# Chains are stitched by location before the tree exists, so neighbours in a
# chain often hang on different leaves of the tree, and their skew and the
# scan flop's hold time took one hold buffer at nearly every scan input. Once
# the tree is built, each chain keeps its registers, its first and its last,
# and is put in order again so that registers on one leaf net follow each
# other, and leaves under one branch buffer follow each other. Branches and
# leaves follow each other in the order of their registers' mean place in the
# old chain, which keeps the chain's path short.
set block [ord::get_db_block]

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc find_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 80 "chain register $name is not in the design"
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# The chain file gives each chain's group, ports and registers; the order is
# traced in the design from the scan_in buffer, so that a second run of the
# step starts from the database and not from a file that it wrote before.
set chains {}
set file [open $::env(SCAN_CHAIN_FILE)]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) group (\d+) (\S+) (\S+) (\d+)$} $line -> chain group scan_in scan_out count]} {
        lappend chains [list $chain $group $scan_in $scan_out $count]
        set listed($chain) {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        lappend listed($chain) [find_register $name]
    } elseif {![string match "#*" $line]} {
        utl::error FLW 81 "unread line in the chain file: $line"
    }
}
close $file
if {![llength $chains]} {
    utl::error FLW 82 "no chains in $::env(SCAN_CHAIN_FILE)"
}

# The scan input fed by a net, directly or through the buffers and inverter
# pairs that repair put on long nets, with the cells passed
proc scan_load {net} {
    set loads {}
    set cells {}
    set queue [list [list $net 0]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] here inverted
        foreach iterm [$here getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {!$inverted} {
                    lappend loads $inst
                }
            } elseif {[$inst isDoNotTouch]} {
                continue
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend cells $inst
                lappend queue [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend cells $inst
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    list $loads $cells
}

set passed {}
foreach entry $chains {
    lassign $entry chain group scan_in scan_out count
    set buffer [$block findInst scan_in_buffer_$chain]
    if {$buffer eq "NULL"} {
        utl::error FLW 86 "chain $chain has no scan_in buffer"
    }
    set net [[$buffer findITerm X] getNet]
    set flops($chain) {}
    while {1} {
        lassign [scan_load $net] loads buffers
        if {![llength $loads]} break
        if {[llength $loads] > 1 || [llength $flops($chain)] > $count} {
            utl::error FLW 87 "chain $chain branches or loops at net [$net getName]"
        }
        lappend passed {*}[lmap inst $buffers {$inst getName}]
        lappend flops($chain) [lindex $loads 0]
        set net [[[lindex $loads 0] findITerm Q] getNet]
    }
    if {[lsort [lmap inst $flops($chain) {$inst getId}]] ne [lsort [lmap inst $listed($chain) {$inst getId}]]} {
        utl::error FLW 83 "chain $chain in the design differs from the chain file"
    }
}

proc leaf_of {inst} {
    [[$inst findITerm CLK] getNet] getName
}

# The branch above a leaf: the net at the input of the leaf's driver
proc parent_of {leaf} {
    set net [[ord::get_db_block] findNet $leaf]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach pin {A CLK} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [[$input getNet] getName]
            }
        }
    }
    return $leaf
}

proc path_length {insts} {
    set length 0
    foreach previous [lrange $insts 0 end-1] next [lrange $insts 1 end] {
        lassign [$previous getLocation] x0 y0
        lassign [$next getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

proc distance_to {units here} {
    lassign $here x y
    tcl::mathfunc::min {*}[lmap unit $units {
        lassign [[lindex $unit 1 0] getLocation] ux uy
        expr {abs($ux - $x) + abs($uy - $y)}
    }]
}

# The units of one leaf, each next the nearest to the last, from a place
proc nearest_first {units here} {
    set order {}
    while {[llength $units]} {
        lassign $here x y
        set best 0
        set best_distance ""
        set index 0
        foreach unit $units {
            lassign [[lindex $unit 1 0] getLocation] ux uy
            set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        lappend order $unit
        set units [lreplace $units $best $best]
        set here [[lindex $unit 1 end] getLocation]
    }
    return $order
}

proc mean_index {units} {
    expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 0}]] / double([llength $units])}
}

proc same_leaf_pairs {insts} {
    set pairs 0
    foreach previous [lrange $insts 0 end-1] next [lrange $insts 1 end] {
        if {[leaf_of $previous] eq [leaf_of $next]} {
            incr pairs
        }
    }
    return $pairs
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------
# A synchronizer's two stages stay one unit, as stitched. The last register
# was chosen to end the chain and stays last.
set pairs_before  0
set pairs_after   0
set length_before 0
set length_after  0
foreach entry $chains {
    lassign $entry chain group scan_in scan_out count
    set old $flops($chain)
    incr pairs_before [same_leaf_pairs $old]
    incr length_before [path_length $old]

    set units {}
    for {set index 0} {$index < [llength $old] - 1} {incr index} {
        set inst [lindex $old $index]
        if {[regexp {\.stage1_q\$} [plain_name $inst]]} {
            lappend units [list $index [list $inst [lindex $old [incr index]]]]
        } else {
            lappend units [list $index [list $inst]]
        }
    }
    if {$index != [llength $old] - 1} {
        utl::error FLW 84 "chain $chain ends inside a synchronizer"
    }
    set last [lindex $old end]

    set leaves [dict create]
    foreach unit $units {
        lassign $unit index insts
        dict lappend leaves [leaf_of [lindex $insts end]] $unit
    }
    set branches [dict create]
    dict for {leaf members} $leaves {
        dict lappend branches [parent_of $leaf] [list [mean_index $members] $members]
    }
    set ranked {}
    dict for {branch leaf_list} $branches {
        set members [concat {*}[lmap leaf $leaf_list {lindex $leaf 1}]]
        lappend ranked [list [mean_index $members] [lsort -real -index 0 $leaf_list]]
    }
    set new {}
    set here [[lindex $old 0] getLocation]
    foreach branch [lsort -real -index 0 $ranked] {
        set leaf_list [lindex $branch 1]
        while {[llength $leaf_list]} {
            set leaf_list [lsort -integer -index 0 [lmap leaf $leaf_list {
                list [distance_to [lindex $leaf 1] $here] [lindex $leaf 1]
            }]]
            foreach unit [nearest_first [lindex $leaf_list 0 1] $here] {
                lappend new {*}[lindex $unit 1]
                set here [[lindex $unit 1 end] getLocation]
            }
            set leaf_list [lrange $leaf_list 1 end]
        }
    }
    lappend new $last
    if {[lsort [lmap inst $new {$inst getId}]] ne [lsort [lmap inst $old {$inst getId}]]} {
        utl::error FLW 85 "chain $chain lost or gained registers in the new order"
    }
    incr pairs_after [same_leaf_pairs $new]
    incr length_after [path_length $new]

    # Each scan input takes the output of the register before it; the first
    # keeps the net from the scan_in buffer, the last still feeds scan_out.
    set previous [[[lindex $old 0] findITerm SCD] getNet]
    foreach inst $new {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set flops($chain) $new
}

# A repair cell that fed only scan inputs is left without loads
set removed 0
set again 1
while {$again} {
    set again 0
    foreach name [lsort -unique $passed] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set output [[lindex [lmap pin {X Y} {$inst findITerm $pin}] [expr {[$inst findITerm X] eq "NULL"}]] getNet]
        set loads [llength [lsearch -all [lmap iterm [$output getITerms] {$iterm isInputSignal}] 1]]
        if {$loads == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set again 1
        }
    }
}

# ----------------------------------------------------------------------------
# Chain definition
# ----------------------------------------------------------------------------
set out [open $::env(SCAN_CHAIN_FILE) w]
puts $out "# Generated by flow/scan_stitch.tcl and ordered by clock leaf by flow/chain_leaves.tcl:"
puts $out "# chain, group, scan_in, scan_out, then the registers from scan_in to scan_out, one a line"
foreach entry $chains {
    lassign $entry chain group scan_in scan_out count
    puts $out "chain $chain group $group $scan_in $scan_out $count"
    foreach inst $flops($chain) {
        puts $out "  [plain_name $inst]"
    }
}
close $out

set micron [$block getDbUnitsPerMicron]
puts [format "chain_leaves: %d chains, neighbours on one leaf %d before, %d after, path %.0f um before, %.0f um after, %d repair cells without loads removed" \
    [llength $chains] $pairs_before $pairs_after \
    [expr {double($length_before) / $micron}] [expr {double($length_after) / $micron}] $removed]
