source flow/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts
add_shift_mode

# LAYERS
# Signals are routed on M2 to M7, with M1 only inside the cells' pins. The clock trunk keeps
# to M5 to M7, the layers that its wires were estimated on. M8 and M9 hold only the supply.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
set reports $flow_dir/reports
file mkdir $reports
global_route -congestion_report_file $reports/5_1_congestion.rpt

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 6
source flow/threshold_mix.tcl
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas

estimate_parasitics -global_routing
set text [read [open $reports/5_1_congestion.rpt]]
puts [format "route: global route with %d gcell edges over the adjusted capacity, setup WNS %.1f ps, hold WNS %.1f ps" \
    [regexp -all -line {^violation type: } $text] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_def $flow_dir/5_1_global_route.def

save_stage 5_1_global_route
