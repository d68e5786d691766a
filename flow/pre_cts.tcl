# ----------------------------------------------------------------------------
# pre_cts.tcl : SRAM clock pins held off the register tree
# ----------------------------------------------------------------------------

# The tree builder balances every sink of a clock, so it would clock the
# SRAMs with the registers. Their pins leave the tree here and get an early
# branch of their own once the tree is built (clock_branches.tcl).
set block [ord::get_db_block]
set ::ram_clock_source ""
set ::ram_clock_pins   {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 60 "SRAM [$inst getName] has no clock on $pin"
        }
        if {$::ram_clock_source eq ""} {
            set ::ram_clock_source [$net getName]
        } elseif {[$net getName] ne $::ram_clock_source} {
            utl::error FLW 61 "SRAM clocks come from [$net getName] and $::ram_clock_source"
        }
        $iterm disconnect
        lappend ::ram_clock_pins [list [$inst getName] $pin]
    }
}
puts "pre_cts: [llength $::ram_clock_pins] SRAM clock pins held off $::ram_clock_source"

# The tree and the repair after it read wires by the kit's extraction rules.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
