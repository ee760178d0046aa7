source flow/setup.tcl
set ::clock_tree_built 1
read_db $flow_dir/$::env(FINAL_STAGE).odb
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]

# CLOCK OF EACH FLOP
# Names are compared without the escapes that the database keeps before brackets.
set clock_of {}
foreach clock {clk hclk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set clock_of [string map {\\ {}} [get_full_name $cell]] $clock
    }
}

# CHAINS AS STITCHED
set chains {}
set handle [open $flow_dir/scan_chains.txt]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) flops$} $line -> index scan_in scan_out length]} {
        dict set chains $index [dict create scan_in $scan_in scan_out $scan_out length $length flops {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        dict with chains $index { lappend flops $name }
    }
}
close $handle

# CHECK AGAINST THE FINAL DATABASE
set total 0
dict for {index chain} $chains {
    set flops [dict get $chain flops]
    if {[llength $flops] != [dict get $chain length]} { error "chain $index lists [llength $flops] flops, not [dict get $chain length]" }
    set clocks {}
    foreach name $flops {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} { error "chain $index: $name is not a scan flop" }
        set plain [string map {\\ {}} $name]
        if {![dict exists $clock_of $plain]} { error "chain $index: $name has no clock" }
        dict set clocks [dict get $clock_of $plain] 1
    }
    if {[dict size $clocks] != 1} { error "chain $index mixes clocks [dict keys $clocks]" }
    dict set chains $index clock [dict keys $clocks]
    incr total [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$total != $scan_flops} { error "chains hold $total flops, the database $scan_flops scan flops" }

# CHAIN FILE
# Flops are listed from the scan input to the scan output, with the escapes removed.
set out [open $::env(VIEWS_DIR)/rake_scan.txt w]
dict for {index chain} $chains {
    puts $out [format "chain %d scan_in %s scan_out %s clock %s length %d" $index \
        [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain clock] [dict get $chain length]]
}
dict for {index chain} $chains {
    puts $out ""
    puts $out "order $index"
    foreach name [dict get $chain flops] { puts $out "  [string map {\\ {}} $name]" }
}
close $out
puts "scan: [dict size $chains] chains, $total flops"
