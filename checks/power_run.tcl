lassign $argv model load out_dir
set window [dict get {workload load idle idle quarter quarter} $load]
set limit_seconds 3600

# The bench checks ID's version against the one that the design file gives its runs.
set handle [open design.json]
set design [read $handle]
close $handle
if {![regexp {\+id_version=([0-9]+)} $design -> id_version]} {
    puts "power: FAIL design.json gives no +id_version"
    exit 1
}

# WHOLE RUN
# The bench prints its measurement window only when the run is over, so the first run finds
# the window and the second traces it. Both take the same plusargs and give the same cycles.
set log $out_dir/$load.log
if {[catch {exec timeout $limit_seconds $model +test=$load +id_version=$id_version +verilator+rand+reset+2 > $log 2>@1} message]} {
    puts "power: $load run ended abnormally ($message)"
}
set handle [open $log]
set text [read $handle]
close $handle
if {![regexp "FIGURE ${window}_start_ns (\[0-9.\]+)" $text -> start_ns] ||
    ![regexp "FIGURE ${window}_end_ns (\[0-9.\]+)" $text -> end_ns]} {
    puts "power: FAIL $load run printed no ${window}_start_ns and ${window}_end_ns (see $log)"
    exit 1
}
set verdict [expr {[regexp -line {^BENCH PASS$} $text] ? "passed" : "failed"}]
puts "power: $load run $verdict, window $start_ns to $end_ns ns"

# TRACED WINDOW
set raw $out_dir/$load.raw.saif
set trace_log $out_dir/$load.trace.log
file delete $raw $out_dir/$load.saif
if {[catch {exec timeout $limit_seconds $model +test=$load +id_version=$id_version +verilator+rand+reset+2 +saif=$raw \
        +saif_start_ns=$start_ns +saif_end_ns=$end_ns > $trace_log 2>@1} message]} {
    puts "power: FAIL $load traced run ended abnormally ($message)"
    exit 1
}
if {![file exists $raw]} {
    puts "power: FAIL $load traced run wrote no $raw"
    exit 1
}

# WINDOW LENGTH
# The simulator counts the duration from time zero although tracing began at the window's
# start. Toggles and high times are the window's own, so only DURATION and T0 are rewritten.
set input [open $raw]
set output [open $out_dir/$load.saif.new w]
set length ""
set duration_seen 0
while {[gets $input line] >= 0} {
    if {$length eq "" && [regexp {^\(TIMESCALE (\d+)\s*(fs|ps|ns|us)\)} $line -> count unit]} {
        set scale [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
        set length [expr {round(($end_ns - $start_ns) / ($count * $scale))}]
    } elseif {[regexp {^\(DURATION \d+\)} $line]} {
        if {$length eq ""} {
            puts "power: FAIL $raw gives no TIMESCALE before its DURATION"
            exit 1
        }
        set line "(DURATION $length)"
        set duration_seen 1
    } elseif {[regexp {^(\s*)\(INSTANCE (\S+)$} $line -> indent name]} {
        set line "${indent}(INSTANCE [regsub -all {\\?([][])} $name {\\\1}]"
    } elseif {[regexp {^(\s*\(\S+ )\(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)(.*)$} $line -> head high floating unknown tail]} {
        set low [expr {$length - $high - $floating - $unknown}]
        if {$low < 0} {
            puts "power: FAIL $raw holds more time than the window: $line"
            exit 1
        }
        set line "${head}(T0 $low) (T1 $high) (TZ $floating) (TX $unknown)$tail"
    }
    puts $output $line
}
close $input
close $output
if {!$duration_seen} {
    puts "power: FAIL $raw has no DURATION"
    exit 1
}
file rename -force $out_dir/$load.saif.new $out_dir/$load.saif
file delete $raw
