source flow/setup.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_center [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

proc find_macros {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} { error "no $master under $pattern" }
    return [lsort -dictionary $found]
}

proc place {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$::block findInst $name] setPlacementStatus FIRM
}

set samples [find_macros fakeram_256x128 *u_sample_buffer*]
set contexts [find_macros fakeram_256x128 *u_context_store*]
set hypotheses [find_macros fakeram_256x64 *u_energy_acc*]
if {[llength $samples] != 4 || [llength $contexts] != 1 || [llength $hypotheses] != 4} {
    error "expected 4 sample banks, 1 context store and 4 hypothesis banks"
}

# SIZES
# SRAM pins sit on the left long side in M4. MY turns them to the right.
set width 16.72
set tall 84.0
set short 42.0
set pin_channel 8.0
set window_channel 20.0
set code_channel 12.0

# SAMPLE BANKS
# Two pairs face a central channel that holds the read-data registers and the sample
# window. The outer bank of each pair reaches the channel over its neighbour on M5 and up.
set top [expr {$core_top - $tall}]
set window_left [expr {$die_center - $window_channel / 2}]
set window_right [expr {$die_center + $window_channel / 2}]
set x1 [expr {$window_left - $width}]
set x0 [expr {$x1 - $pin_channel - $width}]
set x2 $window_right
set x3 [expr {$x2 + $width + $pin_channel}]
place [lindex $samples 0] $x0 $top MY
place [lindex $samples 1] $x1 $top MY
place [lindex $samples 2] $x2 $top R0
place [lindex $samples 3] $x3 $top R0

# CONTEXT STORE
# West of the banks, on the scheduler side, with code_gen in the channel before its pins.
set context_x [expr {$x0 - $code_channel - $width}]
place [lindex $contexts 0] $context_x $top MY

# HYPOTHESIS BANKS
# Two stacked pairs on the east edge, all pins facing west towards energy_acc and the sorter.
# The banks of a pair stand two rows apart: abutted, the lowest pin of the upper bank was
# too close to the lower bank's M4 for the router to reach it without a spacing fault.
set stack_gap 1.08
set far_x [expr {$core_right - $width}]
set near_x [expr {$far_x - $pin_channel - $width}]
set upper_y [expr {$core_top - $short}]
set lower_y [expr {$upper_y - $stack_gap - $short}]
place [lindex $hypotheses 0] $near_x $upper_y R0
place [lindex $hypotheses 1] $near_x $lower_y R0
place [lindex $hypotheses 2] $far_x $upper_y R0
place [lindex $hypotheses 3] $far_x $lower_y R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}

save_stage 2_2_macros
