source flow/setup.tcl
load_stage 2_5_scan

# GLOBAL PLACEMENT
# Cells take 45% of the room beside the SRAMs; a target density of 0.6 keeps related logic
# together and leaves room for buffers.
global_placement -timing_driven -routability_driven -density 0.60

save_stage 3_1_global
