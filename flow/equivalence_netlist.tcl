source flow/setup.tcl
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# The scan outputs carry the chains, which the RTL ties low, so they leave this copy of the
# netlist. scan_en is held low by the check instead.
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} { odb::dbBTerm_destroy $term }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_OUT)
