source flow/setup.tcl
if {[string match *.def $::env(CHECK_DB)]} {
    read_def $::env(CHECK_DB)
} else {
    read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set failures 0
proc fail {text} {
    puts "cells: FAIL $text"
    incr ::failures
}

# THRESHOLD VOLTAGE MIX
# Physical cells (taps, fill, decap) carry no logic and are left out of the count.
set logic 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
if {$logic == 0} { fail "no logic cells in $::env(CHECK_DB)" }
set slvt_share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
puts [format "cells: %d logic cells, %d SLVT, %.2f%%" $logic $slvt $slvt_share]
if {$slvt_share > 32.0} { fail [format "SLVT share %.2f%% is over 32%%" $slvt_share] }

# FLOPS BEHIND CLOCK GATES
# From each flop's clock pin, walk up through buffers and inverters to the first
# driver that is a clock gate or a port.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return open }
        if {[llength [$net getBTerms]]} { return port }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return open }
        set name [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $name]} { return gate }
        if {![regexp {^(BUF|INV|CKINV|HB)} $name]} { return $name }
        set iterm [[$driver getInst] findITerm A]
        if {$iterm eq "NULL"} { return open }
    }
    return deep
}

set flops 0
set gated 0
set sources [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $name]} continue
    # Spare flops have their clock tied low and serve no function until a metal-only change.
    if {[string match spare_* [$inst getName]]} continue
    incr flops
    set source [clock_source [$inst findITerm CLK]]
    dict incr sources $source
    if {$source eq "gate"} { incr gated }
}
if {$flops == 0} { fail "no flops in $::env(CHECK_DB)" }
set gated_share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
puts [format "cells: %d flops, %d behind a clock gate, %.2f%%" $flops $gated $gated_share]
dict for {source count} $sources { puts "cells: clock from $source: $count flops" }
if {$gated_share < 90.0} { fail [format "only %.2f%% of flops behind a clock gate" $gated_share] }

if {$failures} {
    puts "cells: $failures failures"
    exit 1
}
puts "cells: PASS"
