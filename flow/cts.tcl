# CLOCK TREE PLAN
# clk enters on the west edge and feeds the unit gate near the root, then the gates per
# lane, register group and table entry, and one gate per SRAM. hclk feeds the AHB bridge
# on the west edge alone. The tree is built from the port through the gates, with each
# gated branch balanced against the free ones, in LVT buffers on M5 and up. Skew is held
# to 30 ps, the spread that the port registers may have about the mean arrival.
# Each SRAM hangs on its own gate, and that gate is a sink of the register tree. The SRAM
# clock pins stay on their gates while the tree is built: taken off, they left the gates
# with no sinks, and the SRAMs were clocked 1.1 ns late.
source flow/setup.tcl
load_stage 3_3_place

# TREE
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 -apply_ndr none

detailed_placement

# REPAIR BEHIND THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
source flow/threshold_mix.tcl
detailed_placement
check_placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_cts
