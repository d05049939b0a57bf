read_db $::env(STAGE_DB)

# The scan outputs are dropped from this copy, as from the reference, because
# the RTL ties them and only the layout drives them from the chains.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(NETLIST)
