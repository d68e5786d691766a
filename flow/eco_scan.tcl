# ----------------------------------------------------------------------------
# eco_scan.tcl : release scan chains on the resynthesized netlist
# ----------------------------------------------------------------------------

# The ECO netlist must match the routed database in every register input, scan
# pins included, so that only the fixed logic differs. The flops are swapped as
# in the release flow, and stitched in the release's recorded chain order
# rather than by location.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Chains of the release
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set chains {}
set file [open $::env(SCAN_CHAIN_FILE)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[regexp {^chain (\d+) group (\d+) (\S+) (\S+) (\d+)$} $line -> chain group scan_in scan_out count]} {
        lappend chains [list $scan_in $scan_out $count]
        dict set members $chain {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        dict lappend members $chain $name
    } else {
        utl::error FLW 70 "eco_scan: unread line in the chain file: $line"
    }
}
close $file

set stitched 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] scan_in scan_out count
    set names [dict get $members $chain]
    if {[llength $names] != $count} {
        utl::error FLW 71 "eco_scan: chain $chain lists [llength $names] registers, its header $count"
    }
    set in_port  [$block findBTerm $scan_in]
    set out_port [$block findBTerm $scan_out]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        utl::error FLW 72 "eco_scan: no port $scan_in or $scan_out"
    }

    set previous [$in_port getNet]
    foreach name $names {
        if {![dict exists $by_name $name]} {
            utl::error FLW 73 "eco_scan: register $name of chain $chain is not in the netlist"
        }
        set inst [dict get $by_name $name]
        set scan_data [$inst findITerm SCD]
        if {$scan_data eq "NULL"} {
            utl::error FLW 74 "eco_scan: $name has no scan input"
        }
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            utl::error FLW 75 "eco_scan: $name drives no net"
        }
        incr stitched
    }

    # scan_out is tied low through a buffer in the RTL's netlist: the buffer
    # takes the chain's last register instead
    set driver NULL
    foreach iterm [[$out_port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
        utl::error FLW 76 "eco_scan: $scan_out has no buffer to take the chain"
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
}

puts "eco_scan: [llength $chains] chains, $stitched registers stitched"
write_verilog $::env(ECO_SCAN_NETLIST)
