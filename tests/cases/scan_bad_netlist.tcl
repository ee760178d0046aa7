lassign $argv netlist chains target

# The tenth flop of chain 3 is left out: the eleventh takes its scan input from the net
# that fed the tenth, so the chain is one flop shorter than the list says.
proc verilog_name {name} {
    set plain [string map {\\ {}} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} { return $plain }
    return "\\$plain "
}

set handle [open $chains]
set chain -1
set order {}
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} continue
    if {$chain == 3} { lappend order [string trim $line] }
}
close $handle

set handle [open $netlist]
set text [read $handle]
close $handle

proc scan_input {text name} {
    set start [string first " [verilog_name $name] (" $text]
    if {$start < 0} { error "no instance $name" }
    set end [string first ";" $text $start]
    if {![regexp {\.SI\(([^)]+)\)} [string range $text $start $end] -> net]} { error "$name has no SI" }
    list $start $end $net
}

lassign [scan_input $text [lindex $order 9]] - - skipped_net
lassign [scan_input $text [lindex $order 10]] start end net
set cell [string range $text $start $end]
set text [string replace $text $start $end [string map [list ".SI($net)" ".SI($skipped_net)"] $cell]]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "scan_bad: chain 3 skips [lindex $order 9]"
