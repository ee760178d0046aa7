source flow/setup.tcl
set ::clock_tree_built 1
read_db $flow_dir/6_final.odb
set views $::env(VIEWS_DIR)
file mkdir $views

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/rake.lef

# NETLIST
# Fill, decap and tap cells have no logic and stay in the GDS alone.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $views/rake.v

# CONSTRAINTS BY MODE
# Written out flat, with the port delays that the tree's mean arrival gives.
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
write_sdc -mode func $views/rake_func.sdc
write_sdc -mode shift $views/rake_shift.sdc
