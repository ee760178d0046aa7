# CLOCK TREE PLAN
# clk enters on the west edge, 50 um above the south-west corner. A chain of root buffers
# carries it to the middle of the die, where it splits, and every branch is balanced against
# the others to 15 ps. The sinks stand in four kinds:
#   the unit gate (u_gate_array) with the lane, window, code and energy gates behind it,
#   so up to three gates in series from the root
#   the parent gates of u_regs (table, profile, host) with 660 entry and group gates behind
#   them, and the scheduler's gates
#   the nine SRAM gates, one SRAM each
#   about 250 free registers, which the tree delays to the depth of the gated branches
# The three gates in series and the wire from the west pin to the middle set the insertion
# delay, and the free registers are balanced to it. The port budgets count from the mean
# arrival. hclk enters near the north-west corner, feeds the AHB bridge on the west edge
# alone and gets its own small tree.
#
# Every gate with more than four sinks drives them without a buffer behind it (sizes below).
# The tree buffers are BUFx4, BUFx6f and BUFx8 with a BUFx12f root, all LVT, so that the SLVT
# share leaves them alone. Clusters hold up to 32 sinks within 60 um, and the slew aim is 0.9
# of the library's, which keeps register clock pins under 60 ps at SS. Clock wires are
# estimated on M5 (setup.tcl) and routed on M5 to M7. The root nets get double spacing.
source flow/setup.tcl
load_stage 3_3_place

# CLOCK GATE SIZES
# Synthesis gives every gate the ICGx1. A gate that drives more than four sinks takes the ICGx3,
# and one of more than 24 the ICGx5, which drive their registers without a buffer behind them at
# almost the same area.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICGx1_* $master] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads <= 4} continue
    set size [expr {$loads > 24 ? 5 : 3}]
    $inst swapMaster [$db findMaster [string map [list ICGx1_ ICGx${size}_] $master]]
}

# TREE
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -max_skew 15 -apply_ndr root_only \
    -sink_clustering_size 32 -sink_clustering_max_diameter 60 -load_ratio 0.9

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
