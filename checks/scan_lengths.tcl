set file [lindex $argv 0]
set handle [open $file]
set chain -1
set lengths [dict create]
set counts [dict create]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) flops$} $line -> chain input output length]} {
        if {$input != $chain || $output != $chain || [dict exists $lengths $chain]} {
            puts stderr "scan: $file line $number: chain $chain is out of place"
            exit 1
        }
        dict set lengths $chain $length
        dict set counts $chain 0
    } elseif {$chain >= 0 && [regexp {^  \S+$} $line]} {
        dict incr counts $chain
    } else {
        puts stderr "scan: $file line $number cannot be read: $line"
        exit 1
    }
}
close $handle

set plusargs {}
for {set i 0} {$i < 16} {incr i} {
    if {![dict exists $lengths $i]} {
        puts stderr "scan: $file has no chain $i"
        exit 1
    }
    if {[dict get $counts $i] != [dict get $lengths $i]} {
        puts stderr "scan: chain $i lists [dict get $counts $i] flops under a header of [dict get $lengths $i]"
        exit 1
    }
    lappend plusargs +length$i=[dict get $lengths $i]
}
if {[dict size $lengths] != 16} {
    puts stderr "scan: $file has [dict size $lengths] chains, not 16"
    exit 1
}
puts [join $plusargs]
