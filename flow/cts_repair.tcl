source flow/setup.tcl
set ::clock_tree_built 1
load_stage 4_1_tree
add_shift_mode

# REPAIR BEHIND THE TREE
# Port budgets now count from the tree's mean arrival. Setup is repaired at SS and hold at
# FF, in both modes, so the chains' shift paths and scan_en get their hold cells here.
# Hold is repaired to 6 ps above the 8 ps uncertainty at every stage. Sign-off has read hold
# within 1 ps of the flow's final report on the same layout, and a top's flat timing can read
# a block's hold a few ps worse than the block alone, so the block keeps 6 ps for the top.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 6
source flow/threshold_mix.tcl

detailed_placement
check_placement

save_stage 4_cts
