# ----------------------------------------------------------------------------
# scan_swap.tcl : scan flops in place of the functional flops
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 20 "no scan_en net"
}

# Each functional flop with a reset has a scan twin of the same drive.
set twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }

    # The master cannot be swapped in place, since the twin has more pins:
    # build the twin beside the flop, move every connection and take the name.
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "$name.scan_swap"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$twin findITerm $pin] connect $net
    }

    # Until the chains are stitched each flop shifts its own output.
    set output [[$twin findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [[$twin findITerm Q_N] getNet]
    }
    [$twin findITerm SCD] connect $output
    [$twin findITerm SCE] connect $scan_enable

    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

puts "scan_swap: $swapped flops swapped, $kept kept out of the chains"
