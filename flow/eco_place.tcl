source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START_DB)
read_sdc -mode func $::env(SDC_FUNC)
add_shift_mode
source flow/eco_edits.tcl
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# EDITS
# The incremental global route follows every change from here on, so that only the nets
# whose pins change lose their wires.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getLocation]
}
global_route -start_incremental
eco_apply $::env(ECO_EDITS) $flow_dir/eco_removed.txt

# FIRST PLACES
# A new cell starts at the centre of the placed cells that it connects to. Cells that see
# only other new cells take their places in later passes.
proc connected_centre {inst} {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} { return {} }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set waiting $::eco_added
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
    set later {}
    set placed {}
    foreach inst $waiting {
        set centre [connected_centre $inst]
        if {$centre eq {}} { lappend later $inst; continue }
        lappend placed $inst $centre
    }
    foreach {inst centre} $placed {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $later
}
if {[llength $waiting] > 0} { error "eco: [llength $waiting] new cells connect to no placed cell" }

# ROOM
# Fill and decap cells give way, and are placed again once the patch is routed.
set cleared 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr cleared
    }
}
puts "eco: $cleared fill cells removed"

# PLACES
# Every cell of the start layout is locked until the repair below is done, so that only new
# cells move: the repair's buffers push their neighbours aside otherwise. The global placer
# spreads the new cells from their first places into the free room near them, and the
# detailed placer puts them on rows.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A large patch crowds the rows around the cells that it reads. ECO_PADDING (sites on each side)
# and ECO_DENSITY spread its new cells, so that the router finds tracks there.
if {[info exists ::env(ECO_PADDING)] && $::env(ECO_PADDING) ne ""} {
    set_placement_padding -instances $::eco_added -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
}
if {[info exists ::env(ECO_DENSITY)] && $::env(ECO_DENSITY) ne ""} {
    global_placement -incremental -keep_resize_below_overflow 0 -routability_driven -density $::env(ECO_DENSITY)
} else {
    global_placement -incremental -keep_resize_below_overflow 0
}
detailed_placement
check_placement

# TIMING REPAIR
# Only new cells and the nets that they drive may change.
proc hold_start {block start_cells} {
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $::eco_touched [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}
proc release_start {held} {
    foreach object $held { $object setDoNotTouch 0 }
}
set held [hold_start $block $start_cells]
estimate_parasitics -placement
puts [format "eco: before repair, setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# The repair neither moves cells nor rebuilds logic, so that the start layout stands.
repair_timing -setup -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap
repair_timing -hold -hold_margin 6 -skip_cell_moves -skip_placing_again
release_start $held
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# REROUTE
# Nets of new cells, of moved cells and of cells that lost or gained a pin are wired again.
proc unwire_touched {block start_cells} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [$inst getLocation]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set ::eco_touched [$net getName] 1 }
        }
    }
    set rerouted {}
    foreach name [dict keys $::eco_touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return $rerouted
}
proc new_cells {block start_cells} {
    set new_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} { lappend new_cells [$inst getName] }
    }
    return $new_cells
}
set rerouted [unwire_touched $block $start_cells]
puts "eco: [llength [new_cells $block $start_cells]] cells placed, [llength $rerouted] nets to route"
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "eco: global route, setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# REPAIR ON THE GLOBAL ROUTE
# A large patch misses setup on its global routes by more than the placement estimate shows.
# ECO_ROUTE_MARGIN (ps) repairs the new cells once more on the global routes, so that the one
# detailed route of the patch wires the repair's cells too and the repair after it has little
# left to change: a repair on the routed database crowds the rows around it with cells whose
# wires then cannot be placed (the router leaves shorts and spacing misses).
if {[info exists ::env(ECO_ROUTE_MARGIN)] && $::env(ECO_ROUTE_MARGIN) ne ""} {
    global_route -start_incremental
    foreach inst $locked { $inst setPlacementStatus LOCKED }
    set held [hold_start $block $start_cells]
    repair_timing -setup -setup_margin $::env(ECO_ROUTE_MARGIN) -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap
    repair_timing -hold -hold_margin 6 -skip_cell_moves -skip_placing_again
    release_start $held
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    set rerouted [unwire_touched $block $start_cells]
    puts "eco: after the repair on the global route, [llength [new_cells $block $start_cells]] cells placed, [llength $rerouted] nets to route"
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts [format "eco: global route after its repair, setup WNS %.1f ps, hold WNS %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set list [open $flow_dir/eco_rerouted.txt w]
puts $list [join [lsort $rerouted] "\n"]
close $list
set list [open $flow_dir/eco_new_cells.txt w]
puts $list [join [lsort [new_cells $block $start_cells]] "\n"]
close $list

report_checks -path_delay max -group_path_count 20 -format end > $reports/7_2_place_setup.txt
report_checks -path_delay max -fields {fanout capacitance slew} > $reports/7_2_place_worst.txt

save_stage 7_2_place
