source flow/setup.tcl
set ::clock_tree_built 1
read_db $flow_dir/$::env(FINAL_STAGE).odb
read_sdc $::env(VIEW_SDC)

set views $::env(VIEWS_DIR)
set name rake_[dict get $corner_suffix $corners]

# PARASITICS
# The kit has one set of extraction rules, so the SPEF of every corner holds the same wires.
extract_parasitics -ext_model_file [correlated_rules]
write_spef $views/$name.spef
read_spef $views/$name.spef

# TIMING MODEL
# The model writer leaves out timing arcs that start at an output pin. In the kit only the full
# and half adders have one (CON to SN), and the worst path from an input can run through it. Each
# input's setup and hold constraints are therefore raised by the slack that the port loses to these
# arcs in this session. A clock-to-output arc that loses slack to them stops the view instead.
set adders [get_lib_cells {*/FAx1_ASAP7_75t_* */HAxp5_ASAP7_75t_*}]
if {![llength $adders]} {
    error "no adder cells in the libraries"
}
set ports [concat [all_inputs -no_clocks] [all_outputs]]
set checks {slack_max_rise {setup rise} slack_max_fall {setup fall} slack_min_rise {hold rise} slack_min_fall {hold fall}}
foreach port $ports {
    set with([get_full_name $port]) [lmap property [dict keys $checks] { get_property $port $property }]
}

set_disable_timing -from CON -to SN $adders
set offsets {}
foreach port $ports {
    set port_name [get_full_name $port]
    foreach property [dict keys $checks] slack $with($port_name) {
        set without [get_property $port $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        set gap [expr {$without - $slack}]
        if {$gap < 0.005} continue
        if {[get_property $port direction] ne "input"} {
            error "$port_name loses [format %.2f $gap] ps ($property) to the adders' CON to SN arc, which the model leaves out"
        }
        dict set offsets $port_name {*}[dict get $checks $property] $gap
        puts [format "timing view: %s %s %s constraint raised by %.2f ps" $port_name {*}[dict get $checks $property] $gap]
    }
}
unset_disable_timing -from CON -to SN $adders

# The model goes to a file of its own first, so that a failed correction leaves no Liberty behind.
write_timing_model -library_name $name -cell_name rake $views/$name.raw.lib
set handle [open $views/$name.raw.lib]
set lines [split [read -nonewline $handle] \n]
close $handle
file delete $views/$name.raw.lib

# RAISED CONSTRAINTS
set pin ""
set check ""
set gap ""
set raised {}
set edited {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set check ""
    }
    regexp {^\s*timing_type : (setup|hold)_} $line -> check
    if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge] && [dict exists $offsets $pin $check $edge]} {
        set gap [dict get $offsets $pin $check $edge]
        dict set raised "$pin $check $edge" 1
    }
    if {$gap ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail]} {
        set line $head[join [lmap value [split $values ,] { format %.2f [expr {$value + $gap}] }] ,]$tail
        if {[string match {*);*} $tail]} {
            set gap ""
        }
    }
    lappend edited $line
}
dict for {port_name sides} $offsets {
    dict for {check edges} $sides {
        foreach edge [dict keys $edges] {
            if {![dict exists $raised "$port_name $check $edge"]} {
                error "no $check $edge constraint of $port_name in the model"
            }
        }
    }
}

set handle [open $views/$name.lib w]
puts $handle [join $edited \n]
close $handle
