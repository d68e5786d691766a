# ----------------------------------------------------------------------------
# pins.tcl : signal pins by edge, beside the logic they serve
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo   $::env(SRAM_HALO)

proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    if {![llength $names]} {
        utl::error FLW 30 "no port matches $patterns"
    }
    return $names
}

proc sram {pattern {master *}} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]] && [string match $master [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    utl::error FLW 31 "no SRAM matches $pattern"
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Pins of the released frame
# ----------------------------------------------------------------------------
# Once a release has gone to the chip, its pins stay where they are. Each
# signal pin of the frame DEF is placed as the release had it, and the pin
# placer then only places pins that the frame lacks, within the regions below.
set frame_pins 0
if {[info exists ::env(PIN_FRAME_DEF)] && $::env(PIN_FRAME_DEF) ne ""} {
    set handle [open $::env(PIN_FRAME_DEF)]
    set text [read $handle]
    close $handle
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> frame_units]
        || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        utl::error FLW 32 "$::env(PIN_FRAME_DEF) has no units or no PINS section"
    }
    set pattern {^- (\S+) .*\+ USE SIGNAL.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$}
    foreach statement [split $section ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement eq "" || ![string match "*+ USE SIGNAL*" $statement]} continue
        if {![regexp $pattern $statement -> name layer x0 y0 x1 y1 x y]} {
            utl::error FLW 33 "cannot read the frame pin: [string range $statement 0 80]"
        }
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 34 "the frame pin $name is no port of the design"
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x + ($x0 + $x1) / 2.0) / $frame_units}] [expr {($y + ($y0 + $y1) / 2.0) / $frame_units}]] \
            -pin_size [list [expr {double($x1 - $x0) / $frame_units}] [expr {double($y1 - $y0) / $frame_units}]]
        incr frame_pins
    }
    puts "pins: $frame_pins signal pins placed from [file tail $::env(PIN_FRAME_DEF)]"
}

# ----------------------------------------------------------------------------
# Pixel input, west
# ----------------------------------------------------------------------------
# The pixels enter beside the first stage's channel, below its upper SRAM.
set first [[sram {g_stage\[0\].*}] getBBox]
set first_low [microns [$first yMin]]
set below 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$first xMin] && [$box yMax] < [$first yMin]} {
        set below [expr {max($below, [microns [$box yMax]])}]
    }
}
set_io_pin_constraint -region [format "left:%.1f-%.1f" [expr {$below + $halo}] [expr {$first_low - $halo}]] \
    -pin_names [ports {s_axis_* pix_clk pix_rst_n}]

# ----------------------------------------------------------------------------
# Violation output, east
# ----------------------------------------------------------------------------
# The records leave beside the evaluator strip, which runs down the east edge
# below the branch-record SRAM.
set record [[sram {u_graph.*} RM_IHPSG13_2P_256x32_c2_bm_bist] getBBox]
set high [expr {[microns [$record yMin]] - 2 * $halo}]
set low  [expr {$high - 400.0}]
set_io_pin_constraint -region [format "right:%.1f-%.1f" $low $high] -pin_names [ports {m_axis_*}]

# ----------------------------------------------------------------------------
# Control, test, fabric clock and resets, south
# ----------------------------------------------------------------------------
# The south band with the register file, clock control and BIST sequencer runs
# from the second SRAM column to the east edge.
set classifier [[sram {u_classifier.*}] getBBox]
set die [$block getDieArea]
set_io_pin_constraint -region [format "bottom:%.1f-%.1f" [microns [$classifier xMin]] [microns [$die xMax]]] \
    -pin_names [ports {
        hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq
        test_clk test_mode scan_en scan_in* scan_out*
    }]
