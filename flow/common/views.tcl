# TIMING AND ABSTRACT VIEWS
# One corner a session: with several corners loaded, every view gets the slow corner's clock-to-output.
# The constraints are read without the ports' driving cell, which write_timing_model would otherwise count
# into every arc.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
    error "views.tcl: CORNERS must name one corner, not '$view_corner'"
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(LEVEL_SDC)
source $::env(LAYER_PARASITICS_FILE)

set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The model carries the clock's insertion inside the block, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
