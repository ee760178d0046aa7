source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START_DB)
source flow/eco_edits.tcl

eco_apply $::env(ECO_EDITS) $flow_dir/eco_removed.txt
save_stage 7_1_logic
