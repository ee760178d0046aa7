set views $::env(VIEWS_DIR)
set suffix $::env(READBACK_CORNER)
set out_dir $::env(READBACK_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# PORTS OF THE NETLIST
set ports {}
set handle [open $views/rake.v]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7_|fakeram)} $line]} {
        break
    }
}
close $handle

# NETLIST AND PARASITICS
if {$::env(READBACK_PART) eq "netlist"} {
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$date.lib.gz
        }
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram_256x64.lib
    read_verilog $views/rake.v
    link_design rake
    set spef_nets 0
    set handle [open $views/rake_$suffix.spef]
    while {[gets $handle line] >= 0} {
        if {[string match {\*D_NET *} $line]} { incr spef_nets }
    }
    close $handle
    read_spef $views/rake_$suffix.spef
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "no annotation counts from the timer"
    }
    # Drivers without parasitics are counted by whether their net has a load.
    set loaded 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {![string match */* $name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1} { incr loaded }
    }
    puts [format "readback: %s netlist links with %d instances, %d ports, %d nets; SPEF holds %d nets" \
        $suffix [llength [get_cells *]] [llength $ports] [llength [get_nets *]] $spef_nets]
    puts [format "readback: %s %d drivers unannotated, %d of them with a load, %d partially unannotated" \
        $suffix $unannotated $loaded $partial]
    exit
}

# MODEL IN A WRAPPER
set wrapper [open $out_dir/wrapper.v w]
puts $wrapper "module readback_top ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
    lassign $port direction range name
    puts $wrapper "  $direction $range $name;"
}
puts $wrapper "  rake u_rake ([join [lmap port $ports { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_liberty $views/rake_$suffix.lib
read_verilog $out_dir/wrapper.v
link_design readback_top

# FLAT FIGURES
set flat {}
set handle [open $out_dir/flat_$suffix.txt]
while {[gets $handle line] >= 0} {
    dict set flat [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
}
close $handle

# CLOCKS
# The outside registers are clocked at the flat block's reference arrival, early and late.
create_clock -name clk -period 1017.25 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
# The block's own tree is inside the model. With ideal clocks the timer would take the model's
# insertion delay back off the clock pin, so the clocks at the wrapper are propagated.
set_propagated_clock [get_clocks {clk hclk}]
create_clock -name clk_top -period 1017.25
create_clock -name hclk_top -period 4000
foreach {clock outside} {clk clk_top hclk hclk_top} {
    lassign [dict get $flat clock $clock] early late
    set_clock_latency -source -early $early [get_clocks $outside]
    set_clock_latency -source -late $late [get_clocks $outside]
}
set_clock_uncertainty -setup 30 [get_clocks {clk clk_top}]
set_clock_uncertainty -setup 100 [get_clocks {hclk hclk_top}]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group {clk clk_top} -group {hclk hclk_top}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 10 [all_outputs]

# The model's clock-to-output arcs are nominal, and the top's 5% derates apply to them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# PORT BUDGETS
proc budget {clock delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay -clock $clock -max $delay [get_ports $inputs]
        set_input_delay -clock $clock -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max $delay [get_ports $outputs]
        set_output_delay -clock $clock -min 0 [get_ports $outputs]
    }
}
budget clk_top 410 {smp_valid smp_data[*]} smp_ready
budget clk_top 410 sym_ready {sym_valid sym_data[*]}
budget clk_top 510 rpt_ready {rpt_valid rpt_data[*]}
budget hclk_top 2000 {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready} \
    {hreadyout hresp hrdata[*]}
for {set i 0} {$i < 15} {incr i} { budget clk_top 407 "scan_in\[$i\]" "scan_out\[$i\]" }
budget hclk_top 1600 {scan_in[15]} {scan_out[15]}

# COMPARISON
# Against the flat slacks without the reconvergence credit, which the model cannot take.
set unmatched {}
foreach side {setup hold} {
    set gaps($side) {}
    set credits($side) {}
    set worst($side) {0.0 none 0 0}
}
dict for {name slacks} [dict get $flat port] {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        lappend unmatched $name
        continue
    }
    foreach side {setup hold} property {slack_max slack_min} flat_slack [lrange $slacks 2 3] credited [lrange $slacks 0 1] {
        set model_slack [get_property $port $property]
        # A port with no path of this kind has an infinite slack in both, and is skipped.
        if {![string is double -strict $model_slack] || ![string is double -strict $flat_slack] ||
            abs($model_slack) > 1e6 || abs($flat_slack) > 1e6} {
            if {abs($model_slack) < 1e6 || abs($flat_slack) < 1e6} { lappend unmatched "$name ($side)" }
            continue
        }
        set gap [expr {$model_slack - $flat_slack}]
        if {abs($gap) >= abs([lindex $worst($side) 0])} { set worst($side) [list $gap $name $flat_slack $model_slack] }
        lappend gaps($side) $gap
        lappend credits($side) [expr {$credited - $flat_slack}]
    }
}
foreach side {setup hold} {
    lassign $worst($side) gap name flat_slack model_slack
    puts [format "readback: %s %s %d ports, model minus flat from %.1f to %.1f ps, largest at %s (flat %.1f, model %.1f); flat credit up to %.1f ps" \
        $suffix $side [llength $gaps($side)] [tcl::mathfunc::min {*}$gaps($side)] [tcl::mathfunc::max {*}$gaps($side)] \
        $name $flat_slack $model_slack [tcl::mathfunc::max {*}$credits($side)]]
}
if {[llength $unmatched]} { puts "readback: $suffix not compared: $unmatched" }
