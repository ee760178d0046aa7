source flow/setup.tcl
set ::clock_tree_built 1
load_stage 7_3_route
add_shift_mode
read_spef $flow_dir/7_3_route.spef
set block [ord::get_db_block]
set reports $flow_dir/reports
puts [format "eco: before repair, setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# HELD CELLS
# Cells and nets of the start layout stay as they are. The patch's cells may be sized and
# buffered, and the nets that they drive buffered.
set handle [open $flow_dir/eco_new_cells.txt]
set patch_cells {}
foreach name [split [string trim [read $handle]] "\n"] { dict set patch_cells $name 1 }
close $handle
set before {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $patch_cells $name]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $patch_cells [[$driver getInst] getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

# Cells of the start layout are locked too, since the repair's buffers push their neighbours
# aside otherwise.
set locked {}
foreach inst $held {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# REPAIR
# The patch's paths are brought to 20 ps of setup slack, near what the rest of the block keeps
# at the slow corner, so that they do not set the block's margin. ECO_REPAIR_MARGIN (ps) sets
# another margin for a patch that was repaired on its global routes already.
set margin 20
if {[info exists ::env(ECO_REPAIR_MARGIN)] && $::env(ECO_REPAIR_MARGIN) ne ""} { set margin $::env(ECO_REPAIR_MARGIN) }
global_route -start_incremental
repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap
repair_timing -hold -hold_margin 6 -skip_cell_moves -skip_placing_again
foreach inst $held { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# The patch's cells that kept their size and place are locked as well, so that only new and
# resized cells move.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# REROUTE
set touched {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { lappend added $name }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: repair added [llength $added] cells, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/7_4_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $reports/7_4_repair_antennas.rpt

set list [open $flow_dir/eco_repair_cells.txt w]
puts $list [join [lsort $added] "\n"]
close $list

save_stage 7_4_repair
