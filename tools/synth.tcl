# Run as: gatesyn tools/synth.tcl, with the variables of tools/tools.mk in the environment.

set out $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# RVT first: it sets the units and gives the flops and clock gates.
foreach vt {RVT LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram_256x64.lef

# Flops are kept to those with a scan twin (DFFHQNx1 to x3), and placement scans them.
set_dont_use $::env(DONT_USE)

# DESIGN RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R
set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]

# LANES is passed only when make is given one; else the RTL's default stands.
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    set parameters [list -parameter LANES=$::env(LANES)]
}
read_rtl -top rake {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# The ID version's tie cells stay, one a bit, for a metal-only change of the version.
set_dont_touch [get_cells -hierarchical *u_version_tie*]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat $out/1_synth.v
# The hints tell eqcheck which registers the inferred clock gates now enable.
write_hints $out/hints
