source flow/setup.tcl
set ::clock_tree_built 1
read_db $flow_dir/$::env(FINAL_STAGE).odb
read_sdc $::env(VIEW_SDC)
set suffix [dict get $corner_suffix $corners]
read_spef $::env(VIEWS_DIR)/rake_$suffix.spef

set out_dir $::env(READBACK_DIR)
file mkdir $out_dir
set out [open $out_dir/flat_$suffix.txt w]

# REFERENCE REGISTERS
# The port delays count from one register's clock pin at each clock's mean arrival. Its
# early and late arrivals become the outside clock's latency in the model's session.
write_sdc $out_dir/flat_$suffix.sdc
set text [read [open $out_dir/flat_$suffix.sdc]]
foreach clock {clk hclk} {
    if {![regexp "\\-clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]" $text -> pin_name]} {
        error "no reference pin for $clock in $out_dir/flat_$suffix.sdc"
    }
    set pin [get_pins $pin_name]
    puts $out [format "clock %s %.3f %.3f" $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# PORT SLACKS
# The reference register shares part of the tree with the block's port registers, so the flat
# slack of an output takes a reconvergence credit that no outside register gets. Slacks are
# written with and without it.
set ports [lsearch -all -inline -not -regexp [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }] {^(rst_n|scan_en|test_mode)$}]
foreach name $ports {
    set slacks($name) [list [get_property [get_ports $name] slack_max] [get_property [get_ports $name] slack_min]]
}
set ::sta_crpr_enabled 0
foreach name $ports {
    puts $out [format "port %s %s %s %s %s" $name {*}$slacks($name) \
        [get_property [get_ports $name] slack_max] [get_property [get_ports $name] slack_min]]
}
close $out
puts "readback: flat slacks at $suffix in $out_dir/flat_$suffix.txt"
