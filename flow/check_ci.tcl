source flow/setup.tcl
read_db $flow_dir/3_3_place.odb
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
proc fail {text} {
    puts "check: FAIL $text"
    incr ::failures
}

# ENDPOINTS
# An end that only a set_max_delay bounds (the reset synchronizer's first stage) counts
# as constrained when it has a finite slack.
with_output_to_variable listed { check_setup -unconstrained_endpoints -verbose }
set open_ends {}
foreach line [split $listed \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object ne "" && abs([get_property $object slack_max]) < 1e20} continue
    lappend open_ends $name
}
if {[llength $open_ends]} { fail "[llength $open_ends] unconstrained endpoints: [lrange $open_ends 0 19]" }

# MACROS
set die [$block getDieArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { fail "$name is [$inst getOrient]" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name leaves the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            fail "[$inst getName]/[[$term getMTerm] getName] is not on a supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "$net grid: $message" }
}

if {$failures} { error "$failures checks failed" }
puts "check: PASS endpoints, macros and supplies in [file tail $::env(CHECK_SDC)]"
