source flow/setup.tcl
set ::clock_tree_built 1
read_db $flow_dir/6_final.odb
read_sdc $::env(VIEW_SDC)

set views $::env(VIEWS_DIR)
set name rake_[dict get $corner_suffix $corners]

# PARASITICS
# The kit has one set of extraction rules, so the SPEF of every corner holds the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$name.spef
read_spef $views/$name.spef

# TIMING MODEL
write_timing_model -library_name $name -cell_name rake $views/$name.lib
