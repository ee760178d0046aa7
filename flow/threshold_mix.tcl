# SLVT SHARE
# SLVT may make up at most 32% of the cells. Above 30%, the SLVT cells with the most setup
# slack return to their LVT twins until 30% is reached.
set block [ord::get_db_block]
set db [ord::get_db]
set logic {}
set fast {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lappend logic $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} { lappend fast $inst }
}
set limit [expr {int(0.30 * [llength $logic])}]
set excess [expr {[llength $fast] - $limit}]
if {$excess > 0} {
    set ranked {}
    foreach inst $fast {
        set slack 1e9
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} continue
            set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
            if {$pin eq ""} continue
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack $inst]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        set inst [lindex $entry 1]
        regsub {_SL$} [[$inst getMaster] getName] {_L} twin
        $inst swapMaster [$db findMaster $twin]
    }
    estimate_parasitics -placement
}
set fast [llength [lmap inst $logic { expr {[string match *_SL [[$inst getMaster] getName]] ? 1 : [continue]} }]]
puts [format "threshold: %d of %d cells SLVT (%.1f%%)" $fast [llength $logic] [expr {100.0 * $fast / [llength $logic]}]]
