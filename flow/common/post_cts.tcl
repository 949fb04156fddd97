# PROPAGATED CLOCKS
# Port budgets count from the mean clock arrival at the registers, so the level's SDC is read again
# once the tree exists, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper -max_buffer_percent 30
if {[info exists ::post_cts_placement_args]} {
    detailed_placement {*}$::post_cts_placement_args
} else {
    detailed_placement
}
check_placement -verbose
