lassign $argv models target

# The kit's models name the RVT cells only. LVT and SLVT cells have the same functions, so
# renamed copies outside the repository stand in for them. Signals inside a cell are kept
# out of the activity trace, which needs only the cell's pins.
file mkdir $target
set sources [lsort [glob $models/asap7sc7p5t_*.v]]
lappend sources $models/empty.v
set list [open $target/models.f.new w]
foreach source $sources {
    set handle [open $source]
    set lines [split [read $handle] \n]
    close $handle

    set marked {}
    set state outside
    foreach line $lines {
        if {[regexp {^\s*module\s} $line]} {
            set state ports
        } elseif {$state eq "ports" && ![regexp {^\s*(input|output|inout)\s} $line]} {
            lappend marked "// verilator tracing_off"
            set state body
        }
        if {[regexp {^\s*endmodule} $line]} {
            if {$state eq "body"} { lappend marked "// verilator tracing_on" }
            set state outside
        }
        lappend marked $line
    }
    set text [join $marked \n]

    foreach vt {R L SL} {
        set copy $target/[file rootname [file tail $source]]_$vt.v
        set handle [open $copy w]
        puts -nonewline $handle [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$vt]
        close $handle
        puts $list $copy
    }
}
close $list
file rename -force $target/models.f.new $target/models.f
