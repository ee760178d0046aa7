source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route
add_shift_mode

# ENTRY
# Detailed routing starts only from a global route that is within 50 ps of the clock at SS,
# since repair on routed wires gains little more than that.
estimate_parasitics -global_routing
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -50.0} {
    error [format "route: setup WNS %.1f ps at global route, over 50 ps short of the clock" $worst]
}

# DETAILED ROUTE
set reports $flow_dir/reports
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $reports/5_route_antennas.rpt

save_stage 5_route
