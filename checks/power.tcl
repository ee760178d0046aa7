source flow/setup.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set out_dir $::env(POWER_DIR)
set failures 0
proc fail {text} {
    puts "power: FAIL $text"
    incr ::failures
}

# PARASITICS
# A routed database without the flow's SPEF is extracted here. A placed one gets wire
# estimates, and its figures are estimates.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted, $::env(POWER_SPEF)"
    puts "power: parasitics from $::env(POWER_SPEF)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted here"
    puts "power: parasitics extracted from $::env(CHECK_DB)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement, figures are estimates"
    puts "power: parasitics estimated from the placement of $::env(CHECK_DB), figures are estimates"
}

# LOADS
# Activity of each load replaces that of the one before on every pin it names, and every
# load names the same pins, since all come from one netlist.
set all_pins [get_pins -hierarchical *]
set pin_count [llength $all_pins]
foreach load {workload idle quarter} {
    set saif $out_dir/$load.saif
    if {![file exists $saif]} {
        fail "no activity file $saif"
        continue
    }
    # A run that the testbench failed may not have carried its load, so its figures are
    # printed but the check does not pass.
    set passed 0
    set run_text ""
    if {![catch {open $out_dir/$load.log} handle]} {
        set run_text [read $handle]
        close $handle
        set passed [regexp -line {^BENCH PASS$} $run_text]
    }
    set window [dict get {workload load idle idle quarter quarter} $load]
    set start_ns ""
    set end_ns ""
    regexp "FIGURE ${window}_start_ns (\[0-9.\]+)" $run_text -> start_ns
    regexp "FIGURE ${window}_end_ns (\[0-9.\]+)" $run_text -> end_ns
    set run($load) [list $passed $start_ns $end_ns]
    if {!$passed} {
        fail "the testbench failed the $load run, so its activity may not be that load"
    }
    unset_power_activity -pins $all_pins
    read_saif -scope power_bench/bench/dut $saif
    with_output_to_variable annotation {report_activity_annotation}
    if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
        fail "no count of unannotated pins for $load"
        set unannotated $pin_count
    }
    set share [expr {100.0 * ($pin_count - $unannotated) / $pin_count}]
    if {$share < 95.0} {
        fail [format "%s activity covers only %.1f%% of %d pins" $load $share $pin_count]
    }

    report_power -format json -digits 6 > $out_dir/$load.power.json
    set handle [open $out_dir/$load.power.json]
    set json [read $handle]
    close $handle
    foreach group {Macro Pad Total} {
        if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-0-9.e+\]+)" $json -> value]} {
            fail "no $group power for $load in $out_dir/$load.power.json"
            set value 0.0
        }
        set power($load,$group) [expr {$value * 1e3}]
    }
    set power($load) [expr {$power($load,Total) - $power($load,Macro) - $power($load,Pad)}]
    puts [format "power: %-8s %8.3f mW total, %7.3f mW macros, %8.3f mW standard cells, activity on %.1f%% of pins" \
        $load $power($load,Total) $power($load,Macro) $power($load) $share]
}

# RATIOS
# The specification's limits on standard-cell power at idle and at quarter duty.
if {[info exists power(workload)] && $power(workload) > 0.0} {
    foreach {load limit} {idle 15.0 quarter 40.0} {
        if {![info exists power($load)]} continue
        set ratio [expr {100.0 * $power($load) / $power(workload)}]
        set verdict [expr {$ratio <= $limit ? "met" : "MISSED"}]
        puts [format "power: %-8s %.1f%% of full load, limit %.0f%%, %s" $load $ratio $limit $verdict]
        if {$ratio > $limit} {
            fail [format "%s standard-cell power is %.1f%% of full load, over %.0f%%" $load $ratio $limit]
        }
    }
} else {
    fail "no full-load power to compare with"
}

# RELEASE GOALS
# Standard-cell power at least 10% under release 1.2's 18.487, 2.418 and 6.494 mW, measured on the
# same bench windows, cell models and extraction settings.
set power_goals {workload 16.64 idle 2.18 quarter 5.84}
foreach {load goal} $power_goals {
    if {![info exists power($load)]} continue
    set verdict [expr {$power($load) <= $goal ? "met" : "MISSED"}]
    puts [format "power: %-8s %.3f mW, goal at most %.2f mW, %s" $load $power($load) $goal $verdict]
    if {$power($load) > $goal} {
        fail [format "%s standard-cell power is %.3f mW, over the goal of %.2f mW" $load $power($load) $goal]
    }
}

# POWER VIEW
# Written whatever the verdict, which it states. SRAM power comes from their abstract views,
# which are typical only, so it is an estimate.
set period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]
set out [open $out_dir/rake_power.txt w]
puts $out "database $::env(CHECK_DB) at SS (0.63 V, 100 C), parasitics $parasitics"
puts $out [format "%-9s %-15s %-20s %7s %-9s %9s %9s %9s %9s" \
    load run "window ns" cycles testbench "cells mW" "SRAMs mW" "total mW" "cells %"]
foreach load {workload idle quarter} {
    if {![info exists power($load)]} {
        puts $out [format "%-9s +test=%-9s not measured" $load $load]
        continue
    }
    lassign $run($load) passed start_ns end_ns
    set cycles [expr {$start_ns ne "" && $end_ns ne "" ? round(($end_ns - $start_ns) / $period_ns) : "-"}]
    set share [expr {[info exists power(workload)] && $power(workload) > 0.0 ? [format %.1f [expr {100.0 * $power($load) / $power(workload)}]] : "-"}]
    puts $out [format "%-9s +test=%-9s %-20s %7s %-9s %9.3f %9.3f %9.3f %9s" $load $load "$start_ns to $end_ns" $cycles \
        [expr {$passed ? "passed" : "failed"}] $power($load) $power($load,Macro) $power($load,Total) $share]
}
set sram_power {fakeram_256x128 1.5 fakeram_256x64 0.8}
set sram_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power $master]} { set sram_total [expr {$sram_total + [dict get $sram_power $master]}] }
}
puts $out [format "SRAMs at the specification's 1.5 mW a 256x128 and 0.8 mW a 256x64: %.3f mW at every load" $sram_total]
puts $out "limits: idle at most 15% and quarter duty at most 40% of full-load standard-cell power"
puts $out "goals: standard-cell power at most [join [lmap {load goal} $power_goals {format {%s mW at %s} $goal $load}] {, }]"
puts $out [format "check: %s" [expr {$failures ? "FAIL, $failures failures" : "PASS"}]]
close $out

if {$failures} {
    puts "power: $failures failures"
    exit 1
}
puts "power: PASS"
