# ----------------------------------------------------------------------------
# clock_arrivals.tcl : clock arrival at SRAMs and shift groups
# ----------------------------------------------------------------------------

set corner $::env(ARRIVAL_CORNER)
set failures 0

proc fail {message} {
    global corner failures
    puts "clock_arrivals: FAIL $corner $message"
    incr failures
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A missing input stops the run before the timer reports anything.
foreach name {ARRIVAL_DEF ARRIVAL_SPEF ARRIVAL_SDC ARRIVAL_CHAINS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "clock_arrivals: FAIL $corner missing input $name"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Register groups from the chain definition
# ----------------------------------------------------------------------------
set group_of [dict create]
set chain_file [open $::env(ARRIVAL_CHAINS)]
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain \d+ group (\d+)} $line -> group]} continue
    if {[regexp {^  (\S+)$} $line -> name]} {
        dict set group_of $name $group
    }
}
close $chain_file
if {[dict size $group_of] == 0} {
    puts "clock_arrivals: FAIL $corner no register in the chain definition"
    exit 1
}

# ----------------------------------------------------------------------------
# Routed layout and its extraction at one corner
# ----------------------------------------------------------------------------
# One corner a session: with both corners loaded the fast view takes the slow
# corner's delays.
foreach library $::env(ARRIVAL_LIBS) {
    read_liberty $library
}
foreach lef $::env(ARRIVAL_LEFS) {
    read_lef $lef
}
read_def $::env(ARRIVAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

if {[catch {read_spef $::env(ARRIVAL_SPEF)} message]} {
    puts "clock_arrivals: FAIL $corner parasitics not read: $message"
    exit 1
}
# Drivers without a load (open spare outputs, unused SRAM outputs and inputs,
# a clock leaf left empty) have no wire to extract. Any other driver without
# parasitics fails the run.
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    puts "clock_arrivals: FAIL $corner no annotation report"
    exit 1
}
set loaded 0
foreach line [lrange [split $report "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL"} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -filter "direction == output" [get_full_name $net]]]
    if {[llength $loads] > 0} {
        incr loaded
        if {$loaded <= 5} {
            puts "clock_arrivals: $corner no parasitics on [get_full_name $net], driven by $name"
        }
    }
}
if {$loaded > 0} {
    fail "$loaded drivers with loads have no parasitics"
}
puts "clock_arrivals: $corner parasitics [file tail $::env(ARRIVAL_SPEF)], $unannotated drivers without\
    parasitics, $loaded of them with loads"

# ----------------------------------------------------------------------------
# Late clock arrival at each sink
# ----------------------------------------------------------------------------
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1.0e6} {
        fail "[get_full_name $pin] has no clock arrival"
        return ""
    }
    return $value
}

set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $group_of $name]} continue
    set value [arrival $pin]
    if {$value ne ""} {
        dict lappend arrivals "group [dict get $group_of $name]" $value
    }
}

set sram_pins [concat [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */B_CLK]]
foreach pin $sram_pins {
    set value [arrival $pin]
    if {$value ne ""} {
        dict lappend arrivals "SRAMs" $value
    }
}

# Every SRAM has two clock pins, and every group of the chains has registers.
if {[llength $sram_pins] != 2 * $::env(ARRIVAL_SRAMS)} {
    fail "[llength $sram_pins] SRAM clock pins, [expr {2 * $::env(ARRIVAL_SRAMS)}] expected"
}
foreach group [lsort -unique [dict values $group_of]] {
    if {![dict exists $arrivals "group $group"]} {
        fail "no register of group $group is clocked"
    }
}

foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    puts [format "clock_arrivals: %-4s %-7s %5d pins  mean %6.3f  min %6.3f  max %6.3f ns" $corner $key \
        [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {$failures} {
    exit 1
}
puts "clock_arrivals: $corner pass"
