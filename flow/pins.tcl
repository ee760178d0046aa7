source flow/setup.tcl
load_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# BACKBONE ORDER
# The demodulator backbone's order of the stream pins, west to east on the south edge.
set backbone [concat \
    smp_ready smp_valid [bus smp_data 128] \
    sym_ready sym_valid [bus sym_data 64] \
    rpt_ready rpt_valid [bus rpt_data 64]]

# WEST EDGE, NORTH TO SOUTH
set west [concat \
    hclk hresetn hsel [bus haddr 16] [bus htrans 2] hwrite [bus hsize 3] [bus hburst 3] \
    [bus hprot 4] hmastlock [bus hwdata 32] hready hreadyout hresp [bus hrdata 32] \
    clk rst_n test_mode scan_en [bus scan_in 16] [bus scan_out 16]]

set ports [lmap term [$block getBTerms] { $term getName }]
foreach name [concat $backbone $west] {
    if {$name ni $ports} { error "pin list names $name, which the design lacks" }
}
if {[llength [lsort -unique [concat $backbone $west]]] != [llength $ports]} {
    error "pin lists hold [llength [concat $backbone $west]] names for [llength $ports] ports"
}

# Pins are spread evenly on tracks, 10 um clear of the corners. West pins count from the north.
proc spread {names layer edge_length origin pitch along} {
    set clear 10.0
    set step [expr {($edge_length - 2 * $clear) / ([llength $names] - 1)}]
    set i 0
    foreach name $names {
        set position [expr {$clear + $i * $step}]
        if {$along eq "y"} {
            set position [expr {$edge_length - $position}]
        }
        set track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
        if {$along eq "x"} {
            place_pin -pin_name $name -layer $layer -location [list $track 0.1] \
                -pin_size {0.024 0.2} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list 0.1 $track] \
                -pin_size {0.2 0.024} -force_to_die_boundary
        }
        incr i
    }
}

spread $backbone M5 $die_width 0.012 0.048 x
spread $west M4 $die_height 0.012 0.048 y

save_stage 2_3_pins
