source flow/setup.tcl
load_stage 3_3_place

estimate_parasitics -placement
set reports $flow_dir/reports
file mkdir $reports

# FUNCTIONAL MODE AT SS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
report_cell_usage > $reports/place_cells.txt

set clk_slack [sta::worst_slack_cmd max]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach clock {clk hclk} {
    report_checks -path_delay max -to [all_registers -clock $clock -data_pins] -digits 1 -format end > $reports/place_$clock.txt
}
report_wns
report_tns
report_worst_slack -min
report_design_area

# DEF FOR THE EARLY CHECK
write_def $flow_dir/3_place.def
