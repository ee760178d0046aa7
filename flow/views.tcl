source flow/setup.tcl
set ::clock_tree_built 1
read_db $flow_dir/$::env(FINAL_STAGE).odb
set views $::env(VIEWS_DIR)
file mkdir $views

# ABSTRACT
# Layers up to M7 are blocked whole. M8 is blocked on the SRAM grid's straps and under the M9
# straps, which hide the via stacks, and M9 holds only the supply pins, so that the top can run
# its own grid over the block between them.
write_abstract_lef -bloat_occupied_layers $views/rake.lef
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set boxes {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
# The stacks' small pads lie inside the straps and are left out.
set straps {}
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {max($x2 - $x1, $y2 - $y1) > 2 * $dbu} { lappend straps $box }
}
set upper {}
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set inside 0
    foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$box ne $strap && $x1 >= $sx1 && $y1 >= $sy1 && $x2 <= $sx2 && $y2 <= $sy2} { set inside 1; break }
    }
    if {!$inside} {
        lappend upper [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]]
    }
}
set handle [open $views/rake.lef]
set text [read $handle]
close $handle
set whole {    LAYER M8 ;\n\s+RECT [^\n]*\n    LAYER M9 ;\n\s+RECT [^\n]*\n}
if {![regsub $whole $text "    LAYER M8 ;\n[join [lsort -unique $upper] \n]\n" text]} {
    error "no whole-layer obstruction on M8 and M9 in $views/rake.lef"
}
set handle [open $views/rake.lef w]
puts -nonewline $handle $text
close $handle

# NETLIST
# Fill, decap and tap cells have no logic and stay in the GDS alone.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $views/rake.v

# CONSTRAINTS BY MODE
# Written out flat, with the port delays that the tree's mean arrival gives.
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
write_sdc -mode func $views/rake_func.sdc
write_sdc -mode shift $views/rake_shift.sdc
