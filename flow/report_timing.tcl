source flow/setup.tcl
set stage $::env(REPORT_STAGE)
set ::clock_tree_built 1
load_stage $stage
add_shift_mode

# PARASITICS
switch $::env(REPORT_WIRES) {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    extracted {
        # The kit's own rules give the figures that earlier releases were measured on.
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $flow_dir/${stage}_kit.spef
        extract_parasitics -ext_model_file [correlated_rules]
        write_spef $flow_dir/$stage.spef
        read_spef $flow_dir/$stage.spef
    }
}

set reports $flow_dir/reports
file mkdir $reports
set out [open $reports/${stage}_summary.txt w]

proc worst {side scene} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end}
    set slack 1e9
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} [string trim $line] -> value]} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

proc total {side scene} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end}
    set sum 0.0
    set count 0
    foreach line [split $text \n] {
        if {[regexp {(-[0-9.]+) \(VIOLATED\)$} [string trim $line] -> value]} {
            set sum [expr {$sum + $value}]
            incr count
        }
    }
    list $sum $count
}

# SLACK BY MODE AND CORNER
foreach scene [lmap item [sta::scenes] { $item name }] {
    lassign [total max $scene] setup_tns setup_count
    lassign [total min $scene] hold_tns hold_count
    set line [format "timing: %s %-10s setup WNS %7.1f TNS %9.1f (%d) hold WNS %6.1f TNS %8.1f (%d)" $stage $scene \
        [worst max $scene] $setup_tns $setup_count [worst min $scene] $hold_tns $hold_count]
    puts $line
    puts $out $line
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${stage}_${scene}_setup.txt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${stage}_${scene}_hold.txt
}

# CLOCKS
report_clock_skew -digits 1 > $reports/${stage}_skew.txt
report_clock_skew -hold -digits 1 >> $reports/${stage}_skew.txt
report_clock_latency -digits 1 > $reports/${stage}_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

# Arrival at each register's clock pin, midway between early and late, by scene.
proc arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Spread of the register arrivals about their mean, of the port registers, of the
# SRAM clock pins and of the clock gates, for each clock at each corner.
set block [ord::get_db_block]
foreach clock {clk hclk} {
    set registers {}
    set gates {}
    set memories {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend memories $pin
        } else {
            lappend registers $pin
        }
    }
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [get_pins [$inst getName]/CLK]
        if {[lsearch -exact [lmap item [get_property $pin clocks] { get_full_name $item }] $clock] >= 0} { lappend gates $pin }
    }
    set by_name {}
    foreach pin $registers { dict set by_name [file dirname [get_full_name $pin]] $pin }
    set ports {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        if {[get_full_name $port] in {scan_en test_mode rst_n}} continue
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only]
        } else {
            set ends [get_fanin -to $port -startpoints_only]
        }
        foreach end $ends {
            set name [file dirname [get_full_name $end]]
            if {[dict exists $by_name $name]} { dict set ports $name [dict get $by_name $name] }
        }
    }
    foreach scene {slow fast} {
        if {$scene ni [lmap item [sta::scenes] { $item name }]} continue
        set times [lmap pin $registers { arrival $pin $scene }]
        set times [lsearch -all -inline -not $times {}]
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set port_gap 0.0
        set port_worst ""
        dict for {name pin} $ports {
            set time [arrival $pin $scene]
            if {$time ne "" && abs($time - $mean) >= $port_gap} {
                set port_gap [expr {abs($time - $mean)}]
                set port_worst $name
            }
        }
        set line [format "clock: %s %s %s %d registers mean %.1f from %.1f to %.1f, %d port registers within %.1f of the mean (%s)" \
            $stage $clock $scene [llength $times] $mean $low $high [dict size $ports] $port_gap $port_worst]
        puts $line
        puts $out $line
        foreach pin $memories {
            set line [format "clock: %s %s %s SRAM %s at %.1f, %+.1f from the mean" $stage $clock $scene \
                [get_full_name $pin] [arrival $pin $scene] [expr {[arrival $pin $scene] - $mean}]]
            puts $out $line
        }
        set early [lsort -real -index 0 [lmap pin $gates { list [expr {[arrival $pin $scene] - $mean}] [get_full_name $pin] }]]
        if {[llength $early]} {
            puts $out [format "clock: %s %s %s %d gates, earliest %.1f from the mean at %s" $stage $clock $scene \
                [llength $early] {*}[lindex $early 0]]
        }
    }
}

# GATE ENABLES
set late_enables {}
foreach pin [get_pins -hierarchical */ENA] {
    set slack [get_property $pin slack_max]
    if {$slack < 0} { lappend late_enables [list $slack [get_full_name $pin]] }
}
foreach entry [lsort -real -index 0 $late_enables] { puts $out [format "enable: %s %.1f %s" $stage {*}$entry] }
puts "enable: $stage [llength $late_enables] clock gate enables miss setup"

report_design_area
close $out
