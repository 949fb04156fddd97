set corner $::env(LAYOUT_CORNER)
set libs $::env(LAYOUT_LIBS_$corner)
set mode $::env(SIGNOFF_MODE)

# Only for work on an unrouted top: LAYOUT_PARASITICS=partition reads the partition's SPEF alone, none
# reads neither. Either makes the result a failure.
set parasitics both
if {[info exists ::env(LAYOUT_PARASITICS)]} {
    set parasitics $::env(LAYOUT_PARASITICS)
}
if {$parasitics ni {both partition none}} {
    puts "flat: LAYOUT_PARASITICS must be both, partition or none"
    exit 1
}
set without_parasitics [expr {$parasitics ne "both"}]
set source_note [dict get {both {both levels' SPEF} partition {the partition's SPEF alone} none {no parasitics}} $parasitics]

# INPUTS
set top_spef $::env(TOP_PARASITICS)/$corner.spef
set link_spef $::env(LINK_PARASITICS)/$corner.spef
set inputs [list $::env(TOP_NETLIST) $::env(LINK_NETLIST) {*}$libs]
if {$parasitics eq "both"} {
    lappend inputs $top_spef
}
if {$parasitics ne "none"} {
    lappend inputs $link_spef
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "flat: $file not found"
        exit 1
    }
}

# LIBRARIES AND NETLISTS
suppress_msg 1212 1010
foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(LINK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sandpoint
set links [lsort [lmap cell [get_cells -filter "ref_name == sandpoint_link" *] { get_full_name $cell }]]
if {$links ne {u_link0 u_link1 u_link2 u_link3}} {
    puts "flat: the top holds partitions '$links', expected u_link0..3"
    exit 1
}

# PARASITICS
# Where a flat layout has slashes inside names, signoff writes '|' as the SPEF divider, so each file is
# read with its own.
proc read_level_spef {spef args} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef {*}$args $spef
    sta::set_path_divider /
}
if {$parasitics eq "both"} {
    read_level_spef $top_spef
}
if {$parasitics ne "none"} {
    foreach link $links {
        read_level_spef $link_spef -path $link
    }
}
if {$parasitics eq "both"} {
    source scripts/parasitics.tcl
    lassign [unannotated_drivers] unannotated boundary
    if {[llength $unannotated]} {
        puts "flat: [llength $unannotated] driven nets without parasitics [lrange $unannotated 0 4]"
        exit 1
    }
    puts "flat: [llength $boundary] pins on nets across a partition edge lack the partition side's wire"
}

# PORT REFERENCES
# The top's port budgets are taken from the register clock pin that sign-off chose for each clock in this
# mode and corner, read from its constraints as applied.
set applied_sdc $::env(TOP_TIMING)/$mode/$corner/effective.sdc
if {![file exists $applied_sdc]} {
    puts "flat: $applied_sdc not found"
    exit 1
}
set applied [open $applied_sdc]
while {[gets $applied line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
            $line -> direction clock pin]} {
        if {[info exists ::port_reference($clock)] && $::port_reference($clock) ne $pin} {
            puts "flat: sign-off gives $clock two reference pins, $::port_reference($clock) and $pin"
            exit 1
        }
        set ::port_reference($clock) $pin
    }
}
close $applied
if {![array size ::port_reference]} {
    puts "flat: no port reference pin in $applied_sdc"
    exit 1
}
foreach clock [lsort [array names ::port_reference]] {
    puts "flat: ports of $clock referred to $::port_reference($clock), as in sign-off"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/sandpoint.sdc

# PARTITION CROSSINGS
# The top's constraints time the partitions as Liberty views. Flat, the partitions' own crossings are
# visible and get the bound of their own constraints: 850 ps between the asynchronous clocks, no hold.
# The bound is set between clocks, which holds only while no register outside the partitions is on a
# link clock.
if {$mode eq "func"} {
    set link_clock_pins [all_registers -clock [get_clocks {tx_clk rx_clk*}] -clock_pins]
    set outside [lsearch -all -inline -not -regexp [lmap pin $link_clock_pins { get_full_name $pin }] {^u_link[0-3]/}]
    if {[llength $outside]} {
        puts "flat: [llength $outside] registers outside the partitions on a link clock [lrange $outside 0 4]"
        exit 1
    }

    set pairs {core_clk tx_clk tx_clk core_clk}
    foreach index {0 1 2 3} {
        lappend pairs rx_clk$index core_clk core_clk rx_clk$index
    }
    foreach {launch capture} $pairs {
        set_max_delay 850 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }

    # A scan chain entering a partition on another clock is bounded the same way. The top's constraints
    # find these hand-offs by the partition view's arcs, which the flat netlist does not have.
    set handoffs {}
    foreach pin [get_pins {u_link*/scan_in[*]}] {
        set clocks {}
        foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 10] {
            lappend clocks [get_name [get_property $end startpoint_clock]] [get_name [$end target_clk]]
        }
        if {[llength [lsort -unique $clocks]] > 1} {
            lappend handoffs $pin
        }
    }
    if {[llength $handoffs]} {
        set_max_delay 850 -ignore_clock_latency -through $handoffs
        set_false_path -hold -through $handoffs
    }
    puts "flat: [llength $handoffs] chain hand-offs into a partition cross clocks"
}

# SCAN ENABLE
# SDFH's Liberty gives D two hold checks conditioned on !SE and one with no condition. With SE held at 1,
# OpenSTA disables the two conditioned checks but keeps the default one, which it drops only when another
# check between the same pins is enabled. Shift then times D pins that the flop does not sample, across
# the rx and core trees that scan_clk reaches about 300 ps apart. Each D hold check from a register is
# removed in shift, as in the top's constraints, but only on flops whose SE is driven from the scan_en port
# through buffers alone and reads 1 here. Any other SE fails the run. Paths from the ports keep their check.
# In func the same walk must find SE at 0 on every flop, since the top's constraints take the hold check
# from scan_in to the functional clocks on the ground that no SI pin is sampled there.
proc enable_source {net} {
    global enable_sources
    set name [get_full_name $net]
    if {[info exists enable_sources($name)]} {
        return $enable_sources($name)
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
        set result "$name has [llength $drivers] drivers"
    } else {
        set driver [lindex $drivers 0]
        set cell [get_cells -quiet -of_objects $driver]
        if {[get_property $driver is_port]} {
            set result [expr {[get_full_name $driver] eq "scan_en" ? "" : "$name comes from port [get_full_name $driver]"}]
        } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            set result [enable_source [[get_pins [get_full_name $cell]/A] net]]
        } else {
            set result "$name is driven by [get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    set enable_sources($name) $result
    return $result
}

if {$mode in {func shift}} {
    set enable_value [dict get {func 0 shift 1} $mode]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
    set unproven {}
    set data_pins {}
    foreach flop $scan_flops {
        set name [get_full_name $flop]
        set enable [get_pins $name/SE]
        set fault [enable_source [$enable net]]
        if {$fault eq "" && [sta::pin_sim_logic_value $enable] ne $enable_value} {
            set fault "$name/SE is not $enable_value under case analysis"
        }
        if {$fault ne ""} {
            lappend unproven "$name/SE: $fault"
            continue
        }
        lappend data_pins [get_pins $name/D]
    }
    puts "flat: [llength $data_pins] of [llength $scan_flops] scan flip-flops take SE from scan_en through buffers only, at $enable_value"
    if {![llength $scan_flops] || [llength $unproven]} {
        puts "flat: [llength $unproven] scan flip-flops without that proof"
        foreach line [lrange $unproven 0 9] {
            puts "flat:   $line"
        }
        exit 1
    }
    if {$mode eq "shift"} {
        set_false_path -hold -from [all_registers] -to $data_pins
    }
}
