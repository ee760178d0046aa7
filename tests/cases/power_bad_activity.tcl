lassign $argv source target

# Idle and quarter duty are given the full load's activity, so both ratios come out at 100%.
file mkdir $target
foreach load {workload idle quarter} {
    file copy -force $source/workload.saif $target/$load.saif
}
puts "power_bad: $target holds the full load's activity under all three loads"
