source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_route
add_shift_mode

# EXTRACTED WIRES
# The routed database's own extraction comes from the timing report of 5_route, made in a
# session of its own: extracting here would drop the router's patches from the database.
read_spef $flow_dir/5_route.spef
set reports $flow_dir/reports
file mkdir $reports
puts [format "eco: before repair, setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# REPAIR
# The tree's hold margin of 6 ps is restored on extracted wires. New and resized cells alone
# may move, so that the wiring of the rest stands.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 6
source flow/threshold_recover.tcl

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location status
    if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Nets of cells that are new or stand elsewhere lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $reports/5_2_eco_antennas.rpt

save_stage 5_2_eco
