source flow/setup.tcl
load_stage 3_1_global

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# DOMAINS
# The hclk flops form the last chain alone, so no chain crosses between clocks. Names are
# compared without the escapes that the database keeps before brackets.
set fabric {}
foreach cell [all_registers -clock hclk -edge_triggered -cells] {
    dict set fabric [string map {\\ {}} [get_full_name $cell]] 1
}
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list [$inst getName] $x $y]
    if {[dict exists $fabric [string map {\\ {}} [$inst getName]]]} {
        lappend fabric_flops $entry
    } else {
        lappend core_flops $entry
    }
}

# ORDER
# Flops are taken in 10 um bands from the south, alternately west to east and back, and
# the core flops are cut into equal runs of that order, so each chain covers one strip.
proc serpentine {flops} {
    set band [expr {10.0 * $::dbu}]
    set keyed {}
    foreach flop $flops {
        lassign $flop name x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $name]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Flops behind one clock gate get their clock within a few ps of each other, while branches of
# different gates differ by up to 30 ps at FF. A chain therefore takes each gate's flops in one
# run, and gates in order of their centre, so that few shift paths cross between branches and
# need hold cells.
proc clock_source {name} {
    set net [[[$::block findInst $name] findITerm CLK] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [[$term getInst] getName] }
    }
    return [$net getName]
}

proc gate_order {flops} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [clock_source [lindex $flop 0]] $flop
    }
    set centres {}
    dict for {gate members} $groups {
        set x 0.0
        set y 0.0
        foreach flop $members {
            set x [expr {$x + [lindex $flop 1]}]
            set y [expr {$y + [lindex $flop 2]}]
        }
        set count [llength $members]
        lappend centres [list $gate [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
    set order {}
    foreach gate [serpentine $centres] {
        lappend order {*}[serpentine [dict get $groups $gate]]
    }
    puts "scan: [llength $flops] flops behind [dict size $groups] clock gates and roots"
    return $order
}

set chains {}
set core_order [gate_order $core_flops]
set count [llength $core_order]
for {set i 0} {$i < 15} {incr i} {
    set first [expr {$i * $count / 15}]
    set last [expr {($i + 1) * $count / 15 - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains [gate_order $fabric_flops]

# A chain must not end on a synchronizer's first stage, whose output would then meet the
# scan output port directly. The last such flop trades places with the nearest other one.
proc fix_end {chain} {
    set end [expr {[llength $chain] - 1}]
    for {set k $end} {$k >= 0} {incr k -1} {
        if {![string match *stage1* [lindex $chain $k]]} break
    }
    if {$k < 0} { error "chain of synchronizer first stages only" }
    if {$k == $end} { return $chain }
    set last [lindex $chain $k]
    concat [lreplace $chain $k $k] [list $last]
}

# STITCH
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# The RTL ties scan_out low, perhaps through port buffers; they give way to the chain's end.
proc remove_tie {net} {
    set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    if {[llength $drivers] != 1} { error "[$net getName] has [llength $drivers] drivers" }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master] && [llength [$net getITerms]] == 1} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$input getITerms]] == 1} {
            remove_tie $input
            odb::dbNet_destroy $input
        }
    } else {
        error "[$net getName] is driven by [$inst getName] ($master), not a tie cell"
    }
}

# Each chain gets a buffer at both ends, so no scan port meets a flop directly.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $flow_dir/scan_chains.txt w]
for {set i 0} {$i < 16} {incr i} {
    set chain [fix_end [lindex $chains $i]]
    set input [[$block findBTerm "scan_in\[$i\]"] getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $block "scan_in\[$i\]"]
        [$block findBTerm "scan_in\[$i\]"] connect $input
    }
    set receiver [odb::dbInst_create $block $buffer "scan_in_buffer_$i"]
    [$receiver findITerm A] connect $input
    set previous [odb::dbNet_create $block "scan_in_buffered_$i"]
    [$receiver findITerm Y] connect $previous
    lassign [[$block findInst [lindex $chain 0]] getLocation] x y
    $receiver setLocation $x $y
    $receiver setPlacementStatus PLACED
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    set port_net [[$block findBTerm "scan_out\[$i\]"] getNet]
    remove_tie $port_net
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$i"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port_net
    lassign [[$block findInst [lindex $chain end]] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    puts $report "chain $i scan_in\[$i\] scan_out\[$i\] [llength $chain] flops"
    foreach name $chain { puts $report "  $name" }
    puts "scan: chain $i has [llength $chain] flops, ending at [lindex $chain end]"
}
close $report

global_connect
save_stage 3_2_stitch
