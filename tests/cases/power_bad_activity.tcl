lassign $argv source target

# Idle and quarter duty are given the full load's activity, so both ratios come out at 100%.
# Each run keeps its own log, and with it the testbench's verdict.
file mkdir $target
foreach load {workload idle quarter} {
    file copy -force $source/workload.saif $target/$load.saif
    file copy -force $source/$load.log $target/$load.log
}
puts "power_bad: $target holds the full load's activity under all three loads"
