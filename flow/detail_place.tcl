source flow/setup.tcl
load_stage 3_2_stitch

# REPAIR
# scan_en reaches every flop and gets its buffer tree here, with the chains' own nets.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
source flow/threshold_mix.tcl

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_3_place
