source flow/setup.tcl
load_stage 2_6_spares

# PORT BUFFERS
# Every port that switches meets one buffer, so the outside sees one known load and drive.
# Buffers go in before placement, so that placement, the tree and every repair see them.
# buffer_ports leaves out clocks, constant outputs and the inputs under case analysis in the
# functional mode, which get their buffer by insert_buffer. The scan ports get theirs when the
# chains are stitched.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    set net [$block findNet $port]
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set buffer [insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name ${port}_buffer -net_name ${port}_buffered]
    set_dont_touch $buffer
}

# GLOBAL PLACEMENT
# Cells take 45% of the room beside the SRAMs; a target density of 0.6 keeps related logic
# together and leaves room for buffers.
global_placement -timing_driven -routability_driven -density 0.60

save_stage 3_1_global
