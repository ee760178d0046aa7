source flow/setup.tcl
load_stage 2_5_scan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

# STANDARD CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# GROUP MIX
# The functions that the 1.1 and 1.2 ECOs added most, each at the drive that they used most,
# with two flops and a clock gate. Spares are RVT, so that they leak least while unused.
set mix {
    INVx1 8
    BUFx2 4
    AND2x2 4
    AO21x1 4
    OR2x2 3
    AO32x1 3
    AND3x1 2
    OR3x1 2
    OA211x2 2
    AO221x1 2
    NAND2x1 2
    NOR2x1 2
    OA332x1 1
    OAI21x1 1
    OA22x2 1
    DFFHQNx1 2
    ICGx1 1
}
set ties {TIELOx1 TIEHIx1}

set members {}
foreach {cell count} $mix {
    for {set i 0} {$i < $count} {incr i} { lappend members [list $cell $i] }
}
foreach cell $ties { lappend members [list $cell 0] }
set group_width 0
set group_area 0.0
set widest 0
foreach member $members {
    set master [$db findMaster [lindex $member 0]_ASAP7_75t_R]
    if {$master eq "NULL"} { error "no master [lindex $member 0]_ASAP7_75t_R" }
    incr group_width [$master getWidth]
    set widest [expr {max($widest, [$master getWidth])}]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# GROUP FOOTPRINT
# Each group fills four rows. The widest cell is added to the width, so that the greedy
# packing below always fits.
set rows [$block getRows]
set site [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set group_rows 4
set window_width [expr {(($group_width + $group_rows - 1) / $group_rows + $widest + $site - 1) / $site * $site}]
set window_height [expr {$group_rows * $row_height}]

# ROW SEGMENTS
set segments {}
foreach row $rows {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]

# KEEP-OUTS
# Groups stay 3 um clear of every SRAM, 1 um beyond the rows' halo. That leaves the 8 um pin
# channels, with 4 um of rows, too narrow for a group, so the SRAM pins keep their room for
# hold buffers, while the 12 um code channel still takes one. Pin bands reach 8 um in from
# each edge that has pins, where the port buffers go.
set macro_keepout [expr {round(3.0 * $dbu)}]
set pin_keepout [expr {round(8.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $macro_keepout}] [expr {[$box yMin] - $macro_keepout}] \
        [expr {[$box xMax] + $macro_keepout}] [expr {[$box yMax] + $macro_keepout}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set edges {}
foreach term [$block getBTerms] {
    set box [$term getBBox]
    if {[$box xMin] <= [$die xMin]} {
        dict lappend edges west [$box yMin] [$box yMax]
    } elseif {[$box xMax] >= [$die xMax]} {
        dict lappend edges east [$box yMin] [$box yMax]
    } elseif {[$box yMin] <= [$die yMin]} {
        dict lappend edges south [$box xMin] [$box xMax]
    } else {
        dict lappend edges north [$box xMin] [$box xMax]
    }
}
dict for {edge span} $edges {
    set low [expr {[tcl::mathfunc::min {*}$span] - $pin_keepout}]
    set high [expr {[tcl::mathfunc::max {*}$span] + $pin_keepout}]
    switch $edge {
        west { lappend keepouts [list [$die xMin] $low [expr {[$die xMin] + $pin_keepout}] $high] }
        east { lappend keepouts [list [expr {[$die xMax] - $pin_keepout}] $low [$die xMax] $high] }
        south { lappend keepouts [list $low [$die yMin] $high [expr {[$die yMin] + $pin_keepout}]] }
        north { lappend keepouts [list $low [expr {[$die yMax] - $pin_keepout}] $high [$die yMax]] }
    }
}

# Tap and end cap spans by row
set occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach y $row_ys {
        if {$y >= [$box yMin] && $y < [$box yMax]} { dict lappend occupied $y [list [$box xMin] [$box xMax]] }
    }
}

proc window_free {x index} {
    if {$index < 0 || $index + $::group_rows > [llength $::row_ys]} { return 0 }
    set right [expr {$x + $::window_width}]
    set bottom [lindex $::row_ys $index]
    set top [expr {$bottom + $::window_height}]
    if {[lindex $::row_ys [expr {$index + $::group_rows - 1}]] != $top - $::row_height} { return 0 }
    for {set k 0} {$k < $::group_rows} {incr k} {
        set y [lindex $::row_ys [expr {$index + $k}]]
        set inside 0
        foreach segment [dict get $::segments $y] {
            lassign $segment low high
            if {$x >= $low && $right <= $high && ($x - $low) % $::site == 0} { set inside 1 }
        }
        if {!$inside} { return 0 }
        if {[dict exists $::occupied $y]} {
            foreach span [dict get $::occupied $y] {
                if {$x < [lindex $span 1] && $right > [lindex $span 0]} { return 0 }
            }
        }
    }
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} { return 0 }
    }
    return 1
}

# SEARCH ORDER
# Candidate windows are tried by their distance from the grid point, in steps of four sites
# and two rows, up to 40 um away. A coarser step misses the channels that a group only just fits.
set reach [expr {40 * $dbu}]
set step_x [expr {4 * $site}]
set step_y [expr {2 * $row_height}]
set offsets {}
for {set dx -$reach} {$dx <= $reach} {incr dx $step_x} {
    for {set dy -$reach} {$dy <= $reach} {incr dy $step_y} {
        lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

proc find_window {cx cy} {
    foreach offset $::offsets {
        lassign $offset distance dx dy
        set x [expr {[$::core xMin] + round(($cx + $dx - $::window_width / 2.0 - [$::core xMin]) / $::site) * $::site}]
        set y [expr {$cy + $dy - $::window_height / 2.0}]
        set index [expr {int(round(($y - [lindex $::row_ys 0]) / double($::row_height)))}]
        if {[window_free $x $index]} { return [list $x $index] }
    }
    return {}
}

proc claim_window {label x index} {
    set right [expr {$x + $::window_width}]
    for {set k 0} {$k < $::group_rows} {incr k} {
        dict lappend ::occupied [lindex $::row_ys [expr {$index + $k}]] [list $x $right]
    }
    dict set ::groups $label [list $x $index \
        [expr {$x + $::window_width / 2.0}] [expr {[lindex $::row_ys $index] + $::window_height / 2.0}]]
}

# GRID
# The pitch is the largest under 40 um that divides the core evenly, which puts every row
# point within 25 um of a grid point. A point on an SRAM moves to the nearest free window,
# and one that then comes within half a pitch of another group is dropped.
set pitch_goal [expr {40.0 * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch_goal))}]
set grid_rows [expr {int(ceil([$core dy] / $pitch_goal))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($grid_rows)}]
set spacing [expr {min($pitch_x, $pitch_y) / 2.0}]
set groups {}
for {set r 0} {$r < $grid_rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
        set cx [expr {[$core xMin] + ($c + 0.5) * $pitch_x}]
        set cy [expr {[$core yMin] + ($r + 0.5) * $pitch_y}]
        set found [find_window $cx $cy]
        if {![llength $found]} continue
        lassign $found x index
        set gx [expr {$x + $window_width / 2.0}]
        set gy [expr {[lindex $row_ys $index] + $window_height / 2.0}]
        set crowded 0
        dict for {label group} $groups {
            if {hypot($gx - [lindex $group 2], $gy - [lindex $group 3]) < $spacing} { set crowded 1 }
        }
        if {$crowded} continue
        claim_window ${r}_$c $x $index
    }
}
puts [format "spares: grid %d x %d at %.2f x %.2f um pitch, %d of %d points kept" \
    $columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [dict size $groups] \
    [expr {$columns * $grid_rows}]]

# COVERAGE
# Row points every 2 um along every fourth row are measured to the nearest group centre.
set samples {}
for {set i 0} {$i < [llength $row_ys]} {incr i 4} {
    set y [expr {[lindex $row_ys $i] + $row_height / 2}]
    foreach segment [dict get $segments [lindex $row_ys $i]] {
        lassign $segment low high
        for {set x $low} {$x < $high} {incr x [expr {2 * $dbu}]} { lappend samples [list $x $y] }
        lappend samples [list $high $y]
    }
}

proc worst_point {} {
    set worst 0.0
    set where {}
    foreach point $::samples {
        lassign $point x y
        set nearest 1e12
        dict for {label group} $::groups {
            set nearest [expr {min($nearest, hypot($x - [lindex $group 2], $y - [lindex $group 3]))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set where $point
        }
    }
    return [list $worst {*}$where]
}

# FILL-IN GROUPS
# Channels between SRAMs can lie farther than 30 um from every grid group. The window nearest
# to each such worst point gets a group, named by the grid cell of the point, with a letter
# where that cell already has one. The bound is 31 um, because the pin channels lie up to
# 29.5 um across from the nearest window, and a bound of 30 stacks a group every 12 um there.
proc grid_cell {x y} {
    set r [expr {min($::grid_rows - 1, int(($y - [$::core yMin]) / $::pitch_y))}]
    set c [expr {min($::columns - 1, int(($x - [$::core xMin]) / $::pitch_x))}]
    return ${r}_$c
}

set goal [expr {31.0 * $dbu}]
lassign [worst_point] worst wx wy
for {set added 0} {$added < 10 && $worst > $goal} {incr added} {
    set found [find_window $wx $wy]
    if {![llength $found]} break
    set label [grid_cell $wx $wy]
    foreach letter {{} a b c d e f g h i j} {
        if {![dict exists $groups $label$letter]} break
    }
    set label $label$letter
    claim_window $label {*}$found
    puts [format "spares: fill-in group %s at %.2f %.2f um for the point at %.2f %.2f um, %.2f um from the nearest group" \
        $label {*}[lmap value [lrange [dict get $groups $label] 2 3] { expr {$value / double($dbu)} }] \
        [expr {$wx / double($dbu)}] [expr {$wy / double($dbu)}] [expr {$worst / $dbu}]]
    lassign [worst_point] worst wx wy
}

# PLACE AND TIE
# Every pin of the flops and the gate goes to the low tie, so that no spare is a clock sink
# or passes a clock. The logic cells take the two ties in turn, which splits the group's
# pins about evenly between the tie nets.
set by_width [lsort -integer -decreasing -index 2 [lmap member $members {
    list {*}$member [[$db findMaster [lindex $member 0]_ASAP7_75t_R] getWidth]
}]]
set csv [open $flow_dir/spare_cells.csv w]
puts $csv "name,master,x_um,y_um,orientation,group"
set spares {}
dict for {label group} $groups {
    lassign $group x index
    set fill [lrepeat $group_rows 0]
    set cells {}
    foreach member $by_width {
        lassign $member cell number width
        set k [lsearch -exact $fill [tcl::mathfunc::min {*}$fill]]
        set row_y [lindex $row_ys [expr {$index + $k}]]
        foreach segment [dict get $segments $row_y] {
            if {[lindex $segment 0] <= $x && $x < [lindex $segment 1]} { set orient [lindex $segment 2] }
        }
        set left [expr {$x + [lindex $fill $k]}]
        lset fill $k [expr {[lindex $fill $k] + $width}]
        set name spare_${label}_${cell}_$number
        set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] $name]
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        dict set cells [list $cell $number] $inst
        lappend spares $name
        puts $csv [format "%s,%s_ASAP7_75t_R,%.3f,%.3f,%s,%s" $name $cell [expr {$left / double($dbu)}] \
            [expr {$row_y / double($dbu)}] $orient $label]
    }
    set low [odb::dbNet_create $block spare_tie_${label}_lo]
    set high [odb::dbNet_create $block spare_tie_${label}_hi]
    [[dict get $cells {TIELOx1 0}] findITerm L] connect $low
    [[dict get $cells {TIEHIx1 0}] findITerm H] connect $high
    set turn 0
    dict for {key inst} $cells {
        if {[string match TIE* [lindex $key 0]]} continue
        if {[regexp {^(DFF|ICG)} [lindex $key 0]]} {
            set tie $low
        } else {
            set tie [expr {[incr turn] % 2 ? $high : $low}]
        }
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            $term connect $tie
        }
    }
}
close $csv

global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_tie_*]

# SUMMARY
set spare_area [expr {[dict size $groups] * $group_area}]
puts [format "spares: group of %d cells and 2 ties in %d rows, %.2f x %.2f um, %.3f um2" \
    [expr {[llength $members] - 2}] $group_rows [expr {$window_width / double($dbu)}] \
    [expr {$window_height / double($dbu)}] $group_area]
puts [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, worst distance %.1f um at %.2f %.2f um" \
    [dict size $groups] [llength $spares] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area \
    [expr {$worst / $dbu}] [expr {$wx / double($dbu)}] [expr {$wy / double($dbu)}]]

save_stage 2_6_spares
