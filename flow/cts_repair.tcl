source flow/setup.tcl
set ::clock_tree_built 1
load_stage 4_1_tree
add_shift_mode

# REPAIR BEHIND THE TREE
# Port budgets now count from the tree's mean arrival. Setup is repaired at SS and hold at
# FF, in both modes, so the chains' shift paths and scan_en get their hold cells here.
# The margin of 10 ps is for the step from estimated to extracted wires.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
source flow/threshold_mix.tcl

detailed_placement
check_placement

save_stage 4_cts
