lassign $argv netlist target

# The first scan flop becomes a falling-edge flop, which checks/power_cells.v does not model.
set handle [open $netlist]
set text [read $handle]
close $handle

if {![regexp -indices -line {^\s*SDFHx1_ASAP7_75t_R\s} $text range]} {
    puts "power_bad: no SDFHx1_ASAP7_75t_R in $netlist"
    exit 1
}
set text [string replace $text {*}$range " DFFLQNx1_ASAP7_75t_R "]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "power_bad: $target has one DFFLQNx1_ASAP7_75t_R"
