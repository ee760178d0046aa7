source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_eco

# FILL
# Each threshold flavour has its own implant, so every flavour brings its own fill.
set fill {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill
global_connect
check_placement

# The database and DEF are written before any extraction, which drops the router's patches.
save_stage 6_final
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
