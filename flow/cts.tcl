# CLOCK TREE PLAN
# clk enters on the west edge, 50 um above the south-west corner. The trunk runs from the
# port towards the middle of the die and splits there, and every branch is balanced against
# the others to 15 ps. Below the trunk the sinks stand in four kinds:
#   the unit gate (u_gate_array), near the root, with the lane gates, the sample window,
#   the code generator and the energy pipes behind it, so two or three gates deep
#   the table-entry, profile and register-group gates of u_regs and the scheduler
#   the nine SRAM gates, each with its one SRAM behind it, taken as a sink of the tree
#   the free registers, about 300 of them
# The port registers then sit within the tree's skew of the mean arrival, which the port
# budgets count from. hclk enters near the north-west corner, feeds the AHB bridge on the
# west edge alone and gets its own small tree.
#
# The buffers are LVT, so that the SLVT share leaves them alone. Clock wires are estimated
# on M5 (setup.tcl) and routed on M5 to M7. The trunk gets a rule of double spacing, which
# keeps its edges clean across the die. The design's clock gates stay ICGx1: larger gates
# made the tree 20 ps later with no less skew.
source flow/setup.tcl
load_stage 3_3_place

# TREE
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -max_skew 15 -apply_ndr root_only

# CONTEXT STORE CLOCK
# The context store's write data comes from the staging registers, which sit behind two
# levels of gates and get their clock about 40 ps (FF) before the store's SRAM. With the
# SRAM's 50 ps of input hold, that took about 480 hold cells. The store's gate is therefore
# fed from the tree two buffers higher up. Its read data has over 400 ps to spare, and its
# write setup about 100 ps at SS before the move.
set store_clock [[[ord::get_db_block] findInst u_context_store.u_store.u_gate.u_icg] findITerm CLK]
set net [$store_clock getNet]
for {set level 0} {$level < 2} {incr level} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    set net [[$driver findITerm A] getNet]
}
$store_clock disconnect
$store_clock connect $net

detailed_placement
check_placement

save_stage 4_1_tree
