# NAMES
# The edits name nets and pins as the netlist writer prints them, without the escapes that
# the database keeps before brackets.
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

# EDITS
# Nets whose pins change are kept by name in ::eco_touched, for the router.
set ::eco_added {}
set ::eco_rewired {}
set ::eco_touched {}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
    dict set ::eco_touched $name 1
}

proc eco_cell {name master pins} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    foreach {pin net} $pins {
        set net [find_net $net]
        [$inst findITerm $pin] connect $net
        dict set ::eco_touched [$net getName] 1
    }
    lappend ::eco_added $inst
}

proc eco_endpoint {inst pin bit net} {
    if {$inst eq "port"} { error "eco: output port $pin would change, which the edits do not handle" }
    set term_name [expr {$bit eq "" ? $pin : "$pin\[$bit\]"}]
    set term [[find_inst $inst] findITerm $term_name]
    if {$term eq "NULL"} { error "eco: no pin $term_name on $inst" }
    set old [$term getNet]
    if {$old ne "NULL"} { dict set ::eco_touched [$old getName] 1 }
    $term disconnect
    $term connect [find_net $net]
    lappend ::eco_rewired "$inst/$term_name"
}

# DEAD LOGIC
# Cells of the old cones that now drive nothing go, and then what drove only them. Registers,
# clock gates, macros, taps and fill stay.
proc eco_sweep {} {
    set block [ord::get_db_block]
    set kept_masters {^(SDF|DFF|ASYNC|ICG|TAPCELL|FILLER|DECAP|fakeram)}
    set removed {}
    set sweep 1
    while {$sweep} {
        set sweep 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[regexp $kept_masters $master] || [$inst isDoNotTouch]} continue
            set outputs 0
            set used 0
            foreach term [$inst getITerms] {
                if {![$term isOutputSignal]} continue
                incr outputs
                set net [$term getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { set used 1 }
            }
            if {$outputs == 0 || $used} continue
            set nets {}
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
            }
            lappend removed [list [$inst getName] $master]
            odb::dbInst_destroy $inst
            foreach net $nets {
                set name [$net getName]
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                    dict unset ::eco_touched $name
                } else {
                    dict set ::eco_touched $name 1
                }
            }
            set sweep 1
        }
    }
    return [lsort -index 0 $removed]
}

proc eco_apply {edits removed_list} {
    source $edits
    puts "eco: [llength $::eco_added] cells added, [llength $::eco_rewired] endpoints connected to them"
    set removed [eco_sweep]
    puts "eco: [llength $removed] cells removed"
    set list [open $removed_list w]
    foreach item $removed { puts $list [join $item " "] }
    close $list
}
