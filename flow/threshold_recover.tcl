# THRESHOLD RECOVERY
# Cells with setup slack to spare at SS take their higher-threshold twin, which has the same
# footprint and pins, so neither placement nor wires change: SLVT to LVT, then LVT to RVT. A
# swapped cell whose slack then falls under the margin is swapped back, until none is left.
# The clock network, the tie cells and cells under dont_touch keep their threshold.
set recover_margin 18.0
set recover_spare {SL 20.0 L 30.0}
set block [ord::get_db_block]
set db [ord::get_db]

proc worst_output_slack {inst} {
    set slack 1e9
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
        if {$pin eq ""} continue
        set value [get_property $pin slack_max]
        if {$value ne "INF" && $value < $slack} { set slack $value }
    }
    return $slack
}

proc on_clock {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

foreach {from to} {SL L L R} {
    set chosen {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_$from $master] || [$inst isDoNotTouch]} continue
        if {[regexp {^(ICG|TIE|TAPCELL|FILLER|DECAP)} $master] || [on_clock $inst]} continue
        if {[worst_output_slack $inst] < $recover_margin + [dict get $recover_spare $from]} continue
        set twin [$db findMaster [regsub "_$from\$" $master "_$to"]]
        if {$twin ne "NULL"} { lappend chosen [list $inst $master $twin] }
    }
    set swapped {}
    foreach entry $chosen {
        lassign $entry inst master twin
        $inst swapMaster $twin
        dict set swapped [$inst getName] [list $inst $master]
    }
    set taken_back 0
    for {set round 0} {$round < 10} {incr round} {
        set back {}
        dict for {name entry} $swapped {
            lassign $entry inst master
            if {[worst_output_slack $inst] < $recover_margin} { lappend back $name }
        }
        if {[llength $back] == 0} break
        foreach name $back {
            lassign [dict get $swapped $name] inst master
            $inst swapMaster [$db findMaster $master]
            dict unset swapped $name
        }
        incr taken_back [llength $back]
    }
    puts [format "threshold: %d cells from %s to %s, %d taken back, setup WNS %.1f ps" [dict size $swapped] \
        $from $to $taken_back [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
