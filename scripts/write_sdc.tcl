# Writes one level's constraints for one mode (SIGNOFF_MODE) as a flat SDC on its routed netlist.
# SDC_LEVEL=LEVEL SDC_OUTPUT=FILE sta -exit scripts/write_sdc.tcl
set level $::env(SDC_LEVEL)
set output $::env(SDC_OUTPUT)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set nldm $flow_home/platforms/asap7/lib/NLDM

# LIBRARIES
foreach pattern {*_LVT_SS_* *_SLVT_SS_* *INVBUF_RVT_SS_* fakeram_256x128.lib fakeram7_256x32.lib} {
    foreach lib [glob -nocomplain $nldm/asap7sc7p5t_$pattern $nldm/$pattern] {
        read_liberty $lib
    }
}
set link_results build/flow/sandpoint_link/results
if {$level eq "sandpoint"} {
    read_liberty $link_results/sandpoint_link_slow.lib
}

# NETLIST AND CONSTRAINTS
read_verilog build/flow/$level/results/6_final.v
link_design $level
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
write_sdc $output
if {![file exists $output] || [file size $output] == 0} {
    error "write_sdc.tcl: nothing written to $output"
}
