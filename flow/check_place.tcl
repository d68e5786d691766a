# ----------------------------------------------------------------------------
# check_place.tcl : placed design against its constraints and supplies
# ----------------------------------------------------------------------------

set failures 0

proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "check_place: FAIL $message"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}

# The flow passes its database, and a test case a DEF to read with the views.
set database $::env(PLACE_DATABASE)
if {[file extension $database] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A name that matches nothing is only a warning of the timer, so the reader's
# warnings are caught here and any of them fails.
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
set sdc_warnings [regexp -all -line {^\[WARNING} $sdc_messages]
if {$sdc_warnings} {
    fail "$sdc_warnings warnings while reading the constraints"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_report [utl::redirectStringEnd]
puts $setup_report
if {[regexp -line {^(\[WARNING|Warning:)} $setup_report]} {
    fail "check_setup finds unconstrained endpoints, unclocked registers or loops"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        fail "SRAM $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "SRAM $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "SRAM $name is turned [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail "SRAM $name overlaps [$other getName]"
        }
    }
}

if {[catch {check_placement -verbose} message]} {
    fail "illegal placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are unconnected"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "the $net grid does not reach every instance from its taps: $message"
    }
}

# ----------------------------------------------------------------------------
# Views for the checks that follow
# ----------------------------------------------------------------------------
if {[info exists ::env(PLACE_VIEWS)]} {
    write_def $::env(PLACE_VIEWS)/placed.def
    write_verilog -remove_cells {} $::env(PLACE_VIEWS)/placed.v
}

if {$failures} {
    puts "check_place: $failures failures"
    exit 1
}
puts "check_place: pass, [llength $macros] SRAMs, [llength [$block getInsts]] instances"
