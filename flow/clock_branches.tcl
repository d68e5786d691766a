# ----------------------------------------------------------------------------
# clock_branches.tcl : early SRAM branch and balanced test control
# ----------------------------------------------------------------------------

# The SRAM data and address pins need 1.03 ns of hold at the slow corner.
# Their clock pins are clocked this much ahead of the mean register, so that
# the registers' own clock-to-output covers the rest. Setup of the SRAM
# inputs is negative, so the early clock costs them nothing. A lead of
# 0.78 ns on routed wires left about 1,000 hold buffers at the SRAM inputs,
# and one of 0.94 ns about 500.
set ram_clock_offset 1.05

set block  [ord::get_db_block]
set source [$block findNet $::ram_clock_source]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc iterm_pin {iterm} {
    get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [microns [expr {$sum_x / [llength $iterms]}]] [microns [expr {$sum_y / [llength $iterms]}]]
}

# Delay cells go in ahead of a branch's buffer, the longest first. A delay
# cell goes in while the branch is more than three quarters of its delay
# short of the target, so that it overshoots by a quarter at most, and the
# buffer closes the rest to half its own delay. The SRAM branch must not end
# late: its read paths take any lateness from their setup slack.
proc delay_branch {branch pins target location {cells {sg13g2_dlygate4sd3_1 0.60 0.75 sg13g2_dlygate4sd1_1 0.25 0.75 sg13g2_buf_4 0.12 0.5}}} {
    set delays 0
    foreach {cell step share} $cells {
        while {$target - [mean_arrival $pins] > $step * $share} {
            insert_buffer -buffer_cell $cell -load_pins [get_pins [get_full_name $branch]/A] \
                -location $location -buffer_name clock_delay -net_name clock_delay
            estimate_parasitics -placement
            incr delays
        }
    }
    return $delays
}

# ----------------------------------------------------------------------------
# Register clock pins by clock root
# ----------------------------------------------------------------------------
# A root is the net that a register's clock comes from past its buffers and
# inverters: a clock multiplexer's output or a clock port.
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [llength [[[$driver getInst] getMaster] getMTerms]] > 4} {
            return $net
        }
        set net [$input getNet]
    }
}

# The scan registers behind a root, through every buffer, clock gate and
# multiplexer.
proc registers_behind {root} {
    set found {}
    set queue [list $root]
    set seen [dict create $root 1]
    for {set i 0} {$i < [llength $queue]} {incr i} {
        foreach iterm [[lindex $queue $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $iterm
                continue
            }
            if {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} continue
            foreach output [$inst getITerms] {
                set net [$output getNet]
                if {[$output isOutputSignal] && $net ne "NULL" && ![dict exists $seen $net]} {
                    dict set seen $net 1
                    lappend queue $net
                }
            }
        }
    }
    return $found
}

estimate_parasitics -placement
set scan_clocks [registers_behind $source]
set register_arrival [mean_arrival [lmap iterm $scan_clocks {iterm_pin $iterm}]]

# ----------------------------------------------------------------------------
# Early SRAM branch
# ----------------------------------------------------------------------------
# The SRAM clock pins get a tree of their own under a root buffer beside the
# clock multiplexer, built alone so that the register trees stay as they are.
set driver ""
foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    }
}
set mux_location [centre [list $driver]]

set ram_net  [odb::dbNet_create $block ram_clk_tree]
set ram_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ram_clock_root]
[$ram_root findITerm A] connect $source
[$ram_root findITerm X] connect $ram_net
$ram_root setLocation {*}[[$driver getInst] getLocation]
$ram_root setPlacementStatus PLACED

# Each SRAM's four clock pins get a leaf buffer of their own at their centre,
# so that the tree's last nets are short. A tree built to the bare pins left
# leaf nets of up to 700 um, and on such a net the router's extraction and
# sign-off's disagreed on resistance by nearly two to one.
set ram_pins_of [dict create]
foreach entry $::ram_clock_pins {
    lassign $entry inst_name pin
    dict lappend ram_pins_of $inst_name $pin
}
set ram_leaves 0
dict for {inst_name pins} $ram_pins_of {
    set inst  [$block findInst $inst_name]
    set iterms [lmap pin $pins {$inst findITerm $pin}]
    set leaf_net [odb::dbNet_create $block ram_clk_leaf_$ram_leaves]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ram_clock_leaf_$ram_leaves]
    [$leaf findITerm A] connect $ram_net
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $iterms {
        $iterm connect $leaf_net
    }
    set micron [$block getDbUnitsPerMicron]
    lassign [centre $iterms] x y
    $leaf setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $leaf setPlacementStatus PLACED
    incr ram_leaves
}
global_connect

clock_tree_synthesis -clk_nets ram_clk_tree -sink_clustering_size 8 -max_slew 0.15
set ram_root [get_cells ram_clock_root]

set ram_pins [lmap entry $::ram_clock_pins {iterm_pin [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]]}]
estimate_parasitics -placement
set delays [delay_branch $ram_root $ram_pins [expr {$register_arrival - $ram_clock_offset}] $mux_location]
set ram_arrival [mean_arrival $ram_pins]

# Where the register trees came out too short for the SRAM branch to lead
# them by the offset, the registers are delayed instead: a buffer takes every
# load of the clock root but the SRAM branch, with delay cells ahead of it.
set register_delays 0
set pixel_before $register_arrival
if {$register_arrival - $ram_arrival < $ram_clock_offset} {
    set register_loads {}
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "ram_clock_root"} {
            lappend register_loads [iterm_pin $iterm]
        }
    }
    set register_root [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $register_loads \
        -location $mux_location -buffer_name register_clock_delay -net_name register_clk_delay]
    estimate_parasitics -placement
    set scan_pins [lmap iterm $scan_clocks {iterm_pin $iterm}]
    set register_delays [expr {1 + [delay_branch $register_root $scan_pins [expr {$ram_arrival + $ram_clock_offset}] \
        $mux_location {sg13g2_dlygate4sd1_1 0.25 0.75 sg13g2_buf_4 0.12 0.5}]}]
    set register_arrival [mean_arrival $scan_pins]
}
puts [format "clock_branches: %d SRAM clock pins on %d leaves, %d delay cells, %d on the registers, registers at %.3f ns, SRAMs at %.3f ns, offset %.3f ns" \
    [llength $ram_pins] $ram_leaves $delays $register_delays $register_arrival $ram_arrival [expr {$register_arrival - $ram_arrival}]]

# The fabric clock's registers are delayed to 0.2 ns ahead of the pixel
# registers, so that the crossings between the two clocks keep their hold in
# the test modes, where test_clk drives both, and the bounds of the status
# crossing their slack. Level with them, the status request, whose bound is
# the tighter, missed hold by 0.02 ns, so the acknowledge takes the hold
# delay instead. The branch is made of buffers alone, which follow the pixel
# tree's cells across the corners as delay cells do not.
set fabric_lead 0.2
set fabric_mux    [$block findInst u_clock.u_fabric_mux.u_cell]
set fabric_output [$fabric_mux findITerm X]
set fabric_source [$fabric_output getNet]
set fabric_pins   [lmap iterm [registers_behind $fabric_source] {iterm_pin $iterm}]
set fabric_before [mean_arrival $fabric_pins]
set fabric_target [expr {$register_arrival - $fabric_lead}]
if {$fabric_before < $fabric_target - 0.06} {
    set fabric_loads {}
    foreach iterm [$fabric_source getITerms] {
        if {[$iterm isInputSignal]} {
            lappend fabric_loads [iterm_pin $iterm]
        }
    }
    set fabric_location [centre [list $fabric_output]]
    set fabric_root [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $fabric_loads \
        -location $fabric_location -buffer_name fabric_clock_delay -net_name fabric_clk_delay]
    estimate_parasitics -placement
    set fabric_delays [expr {1 + [delay_branch $fabric_root $fabric_pins $fabric_target $fabric_location \
        {sg13g2_buf_4 0.12 0.5}]}]
    puts [format "clock_branches: %d fabric registers, %d delay cells, at %.3f ns against %.3f ns, %.3f ns before" \
        [llength $fabric_pins] $fabric_delays [mean_arrival $fabric_pins] $fabric_target $fabric_before]
}

# ----------------------------------------------------------------------------
# Test control registers
# ----------------------------------------------------------------------------
# The shift phase counter and the reset synchronizers hang on a clock root
# ahead of the group gates. Their clock is delayed to the mean arrival of the
# registers behind the same root where the tree left them early, so that the
# reset trees leave on the registers' own edge, and in shift mode, where they
# are test_clk's only registers, the port budgets count from the arrival that
# the chains see. These branches are made of buffers alone, which follow the
# tree's own cells across the corners as delay cells do not.
set early [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm SCD] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
    set clock [$inst findITerm CLK]
    dict lappend early [clock_root [$clock getNet]] $clock
}

dict for {root iterms} $early {
    set behind [registers_behind $root]
    if {![llength $behind]} {
        utl::error FLW 63 "no scan registers behind clock root [$root getName]"
    }
    set target [mean_arrival [lmap iterm $behind {iterm_pin $iterm}]]
    set pins [lmap iterm $iterms {iterm_pin $iterm}]
    set delays 0
    if {$target - [mean_arrival $pins] > 0.09} {
        set location [centre $iterms]
        # The tree may leave the registers of one root on different leaf nets;
        # the branch buffer then takes them all from the first of these.
        set branch [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -load_pins_on_diff_nets \
            -location $location -buffer_name test_clock_branch -net_name test_clk_branch]
        estimate_parasitics -placement
        set delays [delay_branch $branch $pins $target $location {sg13g2_buf_4 0.12 0.5}]
    }
    puts [format "clock_branches: %d registers on %s, %d delay cells, at %.3f ns against %.3f ns" \
        [llength $iterms] [$root getName] $delays [mean_arrival $pins] $target]
}

# ----------------------------------------------------------------------------
# Violation interface
# ----------------------------------------------------------------------------
# The budgets of m_axis_tready and of the m_axis outputs count from the
# register nearest the mean arrival of the pixel clock. The registers that
# take m_axis_tready, and those that drive the outputs, are brought to that
# mean where the tree left a leaf of them early, since the input's paths pay
# for their skew in setup. Each such leaf gets a branch buffer of its own.
# A leaf left late stays, because the outputs have the setup to spare.
proc interface_registers {} {
    set block [ord::get_db_block]
    set pins [concat [get_fanout -from [get_ports m_axis_tready] -endpoints_only] \
                     [get_fanin -to [get_ports {m_axis_tdata[*] m_axis_tvalid}] -startpoints_only]]
    set found [dict create]
    foreach pin $pins {
        set name [get_full_name $pin]
        set cut [string last / $name]
        if {$cut < 0} continue
        set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
        dict set found [$inst getName] [$inst findITerm CLK]
    }
    dict values $found
}

set interface [interface_registers]
if {![llength $interface]} {
    utl::error FLW 64 "no registers found at the violation ports"
}
set interface_leaves [dict create]
foreach iterm $interface {
    dict lappend interface_leaves [[$iterm getNet] getName] $iterm
}
set branched 0
set delays 0
dict for {leaf iterms} $interface_leaves {
    set pins [lmap iterm $iterms {iterm_pin $iterm}]
    if {$register_arrival - [mean_arrival $pins] <= 0.09} continue
    set location [centre $iterms]
    set branch [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
        -location $location -buffer_name violation_clock_branch -net_name violation_clk_branch]
    estimate_parasitics -placement
    incr delays [delay_branch $branch $pins $register_arrival $location {sg13g2_buf_4 0.12 0.5}]
    incr branched
}
set interface_pins [lmap iterm $interface {iterm_pin $iterm}]
puts [format "clock_branches: violation interface %d registers on %d leaves, %d branched, %d delay cells, at %.3f ns against %.3f ns" \
    [llength $interface] [dict size $interface_leaves] $branched $delays [mean_arrival $interface_pins] $register_arrival]

set_dont_touch [get_nets -quiet {ram_clk_tree* ram_clk_leaf* register_clk_delay* fabric_clk_delay* test_clk_branch* violation_clk_branch* clock_delay*}]
