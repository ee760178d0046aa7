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
    puts "power: parasitics from $::env(POWER_SPEF)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    puts "power: parasitics extracted from $::env(CHECK_DB)"
} else {
    estimate_parasitics -placement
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
    if {![catch {open $out_dir/$load.log} handle]} {
        set passed [regexp -line {^BENCH PASS$} [read $handle]]
        close $handle
    }
    if {!$passed} {
        fail "the testbench failed the $load run, so its activity may not be that load"
    }
    unset_power_activity -pins $all_pins
    read_saif -scope power_bench/bench/dut $saif
    set annotation [with_output_to_variable _ {report_activity_annotation}]
    set unannotated 0
    regexp {unannotated\s+(\d+)} $annotation -> unannotated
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

if {$failures} {
    puts "power: $failures failures"
    exit 1
}
puts "power: PASS"
