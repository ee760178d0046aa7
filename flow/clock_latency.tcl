source flow/setup.tcl
set ::clock_tree_built 1
read_db $flow_dir/$::env(FINAL_STAGE).odb
read_sdc $::env(VIEW_SDC)
read_spef $::env(LATENCY_SPEF)

# The top applies its own derates, so the insertion delay is given without the block's. The
# constraints carry no driving cell, so the edge at the clock port is ideal, as in the Liberty views.
unset_timing_derate

set block [ord::get_db_block]
set suffix [dict get $corner_suffix $corners]
set out [open $::env(LATENCY_REPORT) w]

# INSERTION DELAY BY CLOCK
# Rising-edge arrival at each register's clock pin, from the clock port at time zero.
foreach clock {clk hclk} {
    set flops {}
    set memories {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        set arrival [get_property $pin arrival_max_rise]
        if {[[$inst getMaster] isBlock]} {
            lappend memories $arrival
        } else {
            lappend flops $arrival
        }
    }
    foreach kind {flops memories} {
        set times [set $kind]
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%-4s %s %-8s %5d  min %6.1f  mean %6.1f  max %6.1f ps" $clock $suffix \
            [dict get {flops registers memories SRAMs} $kind] [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
        puts $out $line
        puts "latency: $line"
    }
}
close $out
