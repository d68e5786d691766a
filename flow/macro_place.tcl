# ----------------------------------------------------------------------------
# macro_place.tcl : SRAM columns in data-flow order
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

set core_x0 [expr {double([$core xMin]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set halo            $::env(SRAM_HALO)
set channel_density 0.60
set min_column_gap  20.0

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Names of the flat netlist keep the escapes of their brackets in the database.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc macro_width {inst} {
    microns [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
    microns [[$inst getMaster] getHeight]
}

# ----------------------------------------------------------------------------
# SRAMs by function
# ----------------------------------------------------------------------------
# Stage SRAMs are ordered by their stage index; the classifier, label and
# branch-record SRAMs are told apart by master and instance name.
set stages {}
set classifier ""
set label ""
set record ""

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name   [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist" && [regexp {^g_stage\[(\d+)\]\.} $name -> index]} {
        lappend stages [list $index $inst]
    } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist" && [string match u_classifier.* $name]} {
        set classifier $inst
    } elseif {$master eq "RM_IHPSG13_2P_512x16_c2_bm_bist" && [string match u_graph.* $name]} {
        set label $inst
    } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [string match u_graph.* $name]} {
        set record $inst
    } else {
        utl::error FLW 1 "SRAM $name ($master) has no place in the floorplan"
    }
}
set stages [lmap entry [lsort -integer -index 0 $stages] {lindex $entry 1}]
set stage_count [llength $stages]

foreach {what inst} [list classifier $classifier label $label record $record] {
    if {$inst eq ""} {
        utl::error FLW 2 "no $what SRAM found"
    }
}
if {$stage_count < 8 || $stage_count > 12} {
    utl::error FLW 3 "$stage_count stage SRAMs found, 8 to 12 expected"
}

# ----------------------------------------------------------------------------
# Slots in data-flow order
# ----------------------------------------------------------------------------
# A slot is a facing pair: an upper unit (R0, pins down) and a lower unit (MX,
# pins up) around one channel. A unit is one SRAM or several side by side.
# Two slots stand back to back in each column; the columns run west to east,
# down the first, up the second and down the third.
set slots {}
for {set k 0} {$k < min($stage_count, 10)} {incr k 2} {
    set upper [list [lindex $stages $k]]
    set lower [lrange $stages [expr {$k + 1}] [expr {$k + 1}]]
    lappend slots [list $upper $lower]
}

if {$stage_count <= 10} {
    lappend slots [list [list $classifier $label] [list $record]]
    set south_row {}
} else {
    # From 11 stages the fourth column does not fit: the classifier, label and
    # record SRAMs form a mirrored row along the south edge instead.
    for {set k 10} {$k < $stage_count} {incr k 2} {
        lappend slots [list [list [lindex $stages $k]] [lrange $stages [expr {$k + 1}] [expr {$k + 1}]]]
    }
    set south_row [list $classifier $label $record]
}

set column_count [expr {([llength $slots] + 1) / 2}]

proc unit_width {unit halo} {
    set width [expr {2.0 * $halo * ([llength $unit] - 1)}]
    foreach inst $unit {
        set width [expr {$width + [macro_width $inst]}]
    }
    return $width
}

proc unit_height {unit} {
    set height 0.0
    foreach inst $unit {
        set height [expr {max($height, [macro_height $inst])}]
    }
    return $height
}

# ----------------------------------------------------------------------------
# Column widths and gaps
# ----------------------------------------------------------------------------
set column_widths {}
for {set column 0} {$column < $column_count} {incr column} {
    set width 0.0
    foreach slot [lrange $slots [expr {2 * $column}] [expr {2 * $column + 1}]] {
        foreach unit $slot {
            set width [expr {max($width, [unit_width $unit $halo])}]
        }
    }
    lappend column_widths $width
}

set sram_width [tcl::mathop::+ {*}$column_widths]
set column_gap [expr {($core_width - $sram_width) / ($column_count + 1)}]
if {$column_gap < $min_column_gap} {
    utl::error FLW 4 [format "columns of %.0f um do not fit a core %.0f um wide" $sram_width $core_width]
}

# ----------------------------------------------------------------------------
# Channel heights from the cell area they hold
# ----------------------------------------------------------------------------
# Row 0 is the upper slot of every column and row 1 the lower one. A channel
# holds the units whose SRAMs face it, and the rest of the logic goes to the
# south band.
proc slot_row {index} {
    set column [expr {$index / 2}]
    expr {($column % 2 == 0) ? $index % 2 : 1 - $index % 2}
}

proc owner {inst} {
    set name [plain_name $inst]
    if {[regexp {^(g_stage\[\d+\])\.} $name -> prefix]} {
        return $prefix
    }
    return [lindex [split $name .] 0]
}

# The flat netlist names only registers, SRAMs and wrapper cells by their
# unit. Every other cell joins the unit of the first named cell that it feeds,
# found by walking back from the inputs of the named cells.
set unit_of [dict create]
set queue   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string first . [plain_name $inst]] > 0} {
        dict set unit_of $inst [owner $inst]
        lappend queue $inst
    }
}

set named  [llength $queue]
set walked [dict create]
for {set i 0} {$i < [llength $queue]} {incr i} {
    set inst [lindex $queue $i]
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $walked $net]} continue
        dict set walked $net 1
        foreach driver [$net getITerms] {
            set source [$driver getInst]
            if {[$driver isOutputSignal] && ![dict exists $unit_of $source]} {
                dict set unit_of $source $unit
                lappend queue $source
            }
        }
    }
}

puts [format "macro_place: %d of %d cells named by unit, %d more joined by their loads" \
    $named [llength [$block getInsts]] [expr {[dict size $unit_of] - $named}]]

set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set prefix [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "(top)"}]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[dict exists $unit_area $prefix]} {
        set area [expr {$area + [dict get $unit_area $prefix]}]
    }
    dict set unit_area $prefix $area
}

set row_area    {0.0 0.0}
set row_heights {0.0 0.0}
set counted     {}
for {set index 0} {$index < [llength $slots]} {incr index} {
    set row [slot_row $index]
    foreach unit [lindex $slots $index] {
        lset row_heights $row [expr {max([lindex $row_heights $row], [unit_height $unit])}]
        foreach inst $unit {
            set prefix [owner $inst]
            if {$prefix in $counted || ![dict exists $unit_area $prefix]} continue
            lappend counted $prefix
            lset row_area $row [expr {[lindex $row_area $row] + [dict get $unit_area $prefix]}]
        }
    }
}

set total_area [tcl::mathop::+ {*}[dict values $unit_area]]
set south_area [expr {$total_area - [tcl::mathop::+ {*}$row_area]}]

# Each row holds an upper and a lower SRAM; the lower one of row 0 and the
# upper one of row 1 stand back to back, two halos apart.
set sram_height [expr {2 * [lindex $row_heights 0] + 2 * [lindex $row_heights 1] + 2 * $halo}]
set south_row_height 0.0
if {[llength $south_row]} {
    set south_row_height [unit_height $south_row]
}
set free_height [expr {$core_height - $sram_height - $south_row_height}]

set needed {}
foreach area [concat $row_area [list $south_area]] {
    lappend needed [expr {$area / ($channel_density * $core_width) + 2 * $halo}]
}
set spare [expr {($free_height - [tcl::mathop::+ {*}$needed]) / 3.0}]
if {$spare < 0} {
    utl::error FLW 5 [format "channels need %.0f um of height, %.0f um are free" [tcl::mathop::+ {*}$needed] $free_height]
}
lassign [lmap height $needed {expr {$height + $spare}}] channel_0 channel_1 south_band

foreach name {"channel 0" "channel 1" "south band"} area [concat $row_area [list $south_area]] \
        height [list $channel_0 $channel_1 $south_band] {
    puts [format "macro_place: %-10s %8.0f um2 of cells, %6.1f um high, %4.1f%% dense" \
        $name $area $height [expr {100.0 * $area / ($core_width * ($height - 2 * $halo))}]]
}
puts [format "macro_place: %d columns of %s um, gaps of %.1f um" \
    $column_count [join [lmap width $column_widths {format %.1f $width}] ", "] $column_gap]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
proc place_unit {unit x y orientation halo} {
    foreach inst $unit {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set x [expr {$x + [macro_width $inst] + 2 * $halo}]
    }
}

# Bottom edges of the upper and lower unit of each row, from the top
set upper_0 [expr {$core_y1 - [lindex $row_heights 0]}]
set lower_0 [expr {$upper_0 - $channel_0 - [lindex $row_heights 0]}]
set upper_1 [expr {$lower_0 - 2 * $halo - [lindex $row_heights 1]}]
set lower_1 [expr {$upper_1 - $channel_1 - [lindex $row_heights 1]}]
set row_y [list [list $upper_0 $lower_0] [list $upper_1 $lower_1]]

for {set index 0} {$index < [llength $slots]} {incr index} {
    set column [expr {$index / 2}]
    set row    [slot_row $index]
    lassign [lindex $slots $index] upper lower
    lassign [lindex $row_y $row] upper_y lower_y
    set x [expr {$core_x0 + $column_gap * ($column + 1) + \
        [tcl::mathop::+ 0.0 {*}[lrange $column_widths 0 [expr {$column - 1}]]]}]

    # A unit shorter than its row keeps its pin edge on the channel.
    place_unit $upper $x [expr {$upper_y + [lindex $row_heights $row] - [unit_height $upper]}] R0 $halo
    if {[llength $lower]} {
        place_unit $lower $x $lower_y MX $halo
    }
}

if {[llength $south_row]} {
    place_unit $south_row [expr {$core_x0 + $column_gap}] $core_y0 MX $halo
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No cell stands within a halo of an SRAM, so that every pin has room for its
# vias and the power stripes reach the SRAM edges.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {round($halo * $micron)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]]
    $inst setPlacementStatus FIRM
}
# ----------------------------------------------------------------------------
# Read registers at the SRAM pins
# ----------------------------------------------------------------------------
# The read data goes straight from B_DOUT into flops. An inclusive region
# holds those flops within reach of the pin edge, so that the wire after the
# long SRAM read stays short.
set reach 100.0
set region_count 0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set flops {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
                lappend flops [$load getInst]
            }
        }
    }
    if {![llength $flops]} {
        utl::error FLW 6 "no read registers found at [plain_name $inst]"
    }

    set box [$inst getBBox]
    set near [expr {round($halo * $micron)}]
    set far  [expr {round($reach * $micron)}]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {max([$box yMin] - $far, [$core yMin])}]
        set y1 [expr {[$box yMin] - $near}]
    } else {
        set y0 [expr {[$box yMax] + $near}]
        set y1 [expr {min([$box yMax] + $far, [$core yMax])}]
    }

    set name   [format "read_registers_%02d" [incr region_count]]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region $name]
    foreach flop $flops {
        $group addInst $flop
    }
}
puts "macro_place: $region_count read register regions"
