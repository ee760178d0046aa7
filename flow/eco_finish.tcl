source flow/setup.tcl
set ::clock_tree_built 1
load_stage 7_4_repair

# FILL
# The gaps around the new cells get the fill of the 1.0 layout's list.
set fill {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill
global_connect
check_placement

save_stage 7_final
write_def $flow_dir/7_final.def
write_verilog $flow_dir/7_final.v
