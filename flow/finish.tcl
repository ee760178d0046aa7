source flow/setup.tcl
load_stage 5_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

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

# REPORTS
set reports $flow_dir/reports
file mkdir $reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/final_hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 6_final
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
