source flow/setup.tcl
read_db $flow_dir/$::env(FINAL_STAGE).odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]

# PIN LISTS
# The backbone and west lists are read from the pin script, where they are written once.
set text [read [open flow/pins.tcl]]
foreach start_text {"proc bus" "set backbone" "set west"} {
    set start [string first $start_text $text]
    set end $start
    while {![info complete [string range $text $start $end]] || [string index $text $end] ne "\n"} { incr end }
    eval [string range $text $start $end]
}

# PLACED PINS
set rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {[llength $pins] != 1} { error "[$term getName] has [llength $pins] pin shapes" }
    set box [[lindex $pins 0] getBBox]
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along [expr {-$y}]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [expr {-$y}]
    } else {
        error "[$term getName] is not on the die edge"
    }
    lappend rows [list $edge $along [$term getName] [string tolower [$term getIoType]] [$layer getName] $x $y]
}

# ORDER
# South pins run west to east and west pins north to south, as the pin script places them.
set rows [lsort -index 0 [lsort -integer -index 1 $rows]]
set order {}
foreach row $rows { dict lappend order [lindex $row 0] [lindex $row 2] }
if {[dict get $order south] ne $backbone} { error "south pins are not in the backbone order" }
if {[dict get $order west] ne $west} { error "west pins are not in the order of the pin script" }
if {[llength $rows] != [llength $backbone] + [llength $west]} { error "pins on the north or east edge" }

# PIN FILE
set out [open $::env(VIEWS_DIR)/rake_pins.csv w]
puts $out "edge,index,pin,direction,layer,x_um,y_um"
set index 0
set previous ""
foreach row $rows {
    lassign $row edge along name direction layer x y
    if {$edge ne $previous} { set index 0 }
    set previous $edge
    puts $out [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $index $name $direction $layer [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr index
}
close $out
puts [format "pins: %d south in the backbone order, %d west" [llength [dict get $order south]] [llength [dict get $order west]]]
