source flow/setup.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# LAYERS
# Signals use M2 to M7 and clocks M4 to M7; M8 and M9 hold only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $flow_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
source flow/threshold_mix.tcl
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

save_stage 5_route
