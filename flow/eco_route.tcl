source flow/setup.tcl
set ::clock_tree_built 1
load_stage 7_2_place
add_shift_mode

# DETAILED ROUTE
# The router wires the nets whose wires the placement stage took off and keeps the rest.
set reports $flow_dir/reports
detailed_route -output_drc $reports/7_3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $reports/7_3_route_antennas.rpt

save_stage 7_3_route
