source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(HOLD_DB)
read_sdc $::env(SDC_FUNC)
read_spef $::env(HOLD_SPEF)
set block [ord::get_db_block]

# HOLD CELLS
# The repair names its buffers holdN. A buffer is sorted by the loads that its chain of hold
# buffers ends on, and by the first cell ahead of the chain that is not a buffer.
proc is_hold {inst} { string match hold* [$inst getName] }
proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}
proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { return $term }
    }
    return NULL
}

# Loads at the end of a chain, as ITerms or BTerms.
proc chain_loads {inst} {
    set loads {}
    set net [[output_term $inst] getNet]
    if {$net eq "NULL"} { return {} }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set load [$term getInst]
        if {[is_hold $load]} {
            lappend loads {*}[chain_loads $load]
        } else {
            lappend loads [list iterm $term]
        }
    }
    foreach term [$net getBTerms] { lappend loads [list bterm $term] }
    return $loads
}

# The source ahead of the chain, through hold and port buffers.
proc chain_source {inst} {
    while {1} {
        set net [[input_term $inst] getNet]
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list bterm [lindex $bterms 0]] }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq "NULL"} { return [list none {}] }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return [list iterm $driver] }
    }
}

# The clock gate or root that a register's clock pin hangs on, through the tree's buffers.
proc leaf_gate {inst} {
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} { return none }
    while {1} {
        set net [$term getNet]
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL"} { return none }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} { return [$cell getName] }
        set term [input_term $cell]
    }
}

proc is_register {inst} { regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName] }

proc classify {inst} {
    set loads [chain_loads $inst]
    lassign [chain_source $inst] source_kind source
    set classes {}
    foreach load $loads {
        lassign $load kind term
        if {$kind eq "bterm"} { lappend classes output_port; continue }
        set cell [$term getInst]
        set pin [[$term getMTerm] getName]
        if {[[$cell getMaster] isBlock]} {
            lappend classes sram_input
            dict set ::macro_loads $inst [$cell getName]
            continue
        }
        if {$pin eq "SI"} {
            set same 0
            if {$source_kind eq "iterm" && [is_register [$source getInst]]} {
                set same [expr {[leaf_gate [$source getInst]] eq [leaf_gate $cell]}]
            }
            lappend classes [expr {$same ? "scan_shift_same_gate" : "scan_shift_across_gates"}]
            continue
        }
        if {$pin eq "SE"} { lappend classes scan_enable; continue }
        if {[string match *stage1* [$cell getName]]} { lappend classes crossing; continue }
        if {$source_kind eq "bterm"} { lappend classes input_port; continue }
        if {$source_kind eq "iterm" && [[[$source getInst] getMaster] isBlock]} { lappend classes sram_output; continue }
        if {$source_kind eq "iterm" && [is_register [$source getInst]] && [is_register $cell]} {
            set same [expr {[leaf_gate [$source getInst]] eq [leaf_gate $cell]}]
            lappend classes [expr {$same ? "register_same_gate" : "register_across_gates"}]
            continue
        }
        # Through logic, the register, port or SRAM that starts the worst hold path decides.
        set name [string map {\\ {}} "[$cell getName]/$pin"]
        set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min] 0]
        if {$path eq ""} { set path [lindex [find_timing_paths -through [get_pins $name] -path_delay min] 0] }
        if {$path eq ""} { lappend classes untimed; continue }
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} { lappend classes input_port; continue }
        set start_cell [$::block findInst [get_full_name [get_cells -of_objects $start]]]
        if {[[$start_cell getMaster] isBlock]} { lappend classes sram_output; continue }
        set same [expr {[leaf_gate $start_cell] eq [leaf_gate $cell]}]
        lappend classes [expr {$same ? "logic_same_gate" : "logic_across_gates"}]
    }
    foreach class {output_port sram_input scan_enable scan_shift_across_gates scan_shift_same_gate crossing input_port
                   sram_output register_across_gates register_same_gate logic_across_gates logic_same_gate untimed} {
        if {$class in $classes} { return $class }
    }
    return unloaded
}

set counts {}
set areas {}
set macro_loads {}
set macro_counts {}
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set class [classify $inst]
    set master [$inst getMaster]
    dict incr counts $class
    if {$class eq "sram_input"} { dict incr macro_counts [dict get $macro_loads $inst] }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
}
set total 0
set total_area 0.0
foreach class [lsort [dict keys $counts]] {
    puts [format "hold: %-24s %6d cells %8.1f um2" $class [dict get $counts $class] [dict get $areas $class]]
    incr total [dict get $counts $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts [format "hold: %-24s %6d cells %8.1f um2" total $total $total_area]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "hold: design %d cells, %.1f um2, taps included and fill left out" $cells $cell_area]
dict for {macro count} $macro_counts {
    puts [format "hold: %-40s %5d cells at its inputs" $macro $count]
}
