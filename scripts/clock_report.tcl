source scripts/flat_design.tcl

# LIMITS
# Clock, reference, insertion limit (ps), skew limit (ps). Core and tx count from the top pin, each rx
# clock from its own partition's pin.
set domains {
    core_clk top       600 100
    tx_clk   top       600 100
    rx_clk0  partition 350 80
    rx_clk1  partition 350 80
    rx_clk2  partition 350 80
    rx_clk3  partition 350 80
}
set partition_pins {core_clk core_clk tx_clk tx_clk rx_clk0 rx_clk rx_clk1 rx_clk rx_clk2 rx_clk rx_clk3 rx_clk}

# The clock at a partition pin is taken where the top's net that feeds the pin is driven, so the top's
# wire to the pin counts in the partition's share. A clock port that feeds the pin directly gives zero.
proc pin_arrival {pin side} {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
        return [get_property $driver arrival_${side}_rise]
    }
    if {![llength $driver] && [llength [get_ports -quiet -of_objects $net -filter "direction == input"]] == 1} {
        return 0.0
    }
    return ""
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# SINKS
# Rising-edge registers on each clock. The SRAMs' clock pins are listed apart, with their own range.
set srams [lmap cell [get_cells -filter "ref_name =~ fakeram*" *] { get_pins [get_full_name $cell]/clk }]
puts ""
puts "Clock trees at the $corner corner, $source_note"
puts "latency in ps at the register clock pins, early (min) and late (max); skew is the wider spread of either."
puts ""
puts [format "%-9s %-24s %6s %8s %8s %7s %9s %s" clock from sinks min max skew limits ""]
set failed 0
set pin_arrivals {}
foreach {clock reference insertion_limit skew_limit} $domains {
    set sinks [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    if {![llength $sinks]} {
        puts "clock_report: no registers on $clock"
        incr failed
        continue
    }

    # Partition sinks also give the partition's share, from its pin
    set early {}
    set late {}
    set shares {}
    set unmeasured 0
    foreach pin $sinks {
        set early_latency [get_property $pin arrival_min_rise]
        set late_latency [get_property $pin arrival_max_rise]
        if {[regexp {^(u_link[0-3])/} [get_full_name $pin] -> link]} {
            set port "$link/[dict get $partition_pins $clock]"
            if {![dict exists $pin_arrivals $port]} {
                dict set pin_arrivals $port [list [pin_arrival $port min] [pin_arrival $port max]]
            }
            lassign [dict get $pin_arrivals $port] pin_early pin_late
            if {$pin_early eq "" || $pin_late eq ""} {
                incr unmeasured
                continue
            }
            lappend shares [expr {$late_latency - $pin_late}]
            if {$reference eq "partition"} {
                set early_latency [expr {$early_latency - $pin_early}]
                set late_latency [expr {$late_latency - $pin_late}]
            }
        } elseif {$reference eq "partition"} {
            incr unmeasured
            continue
        }
        lappend early $early_latency
        lappend late $late_latency
    }
    if {$unmeasured} {
        puts "clock_report: $unmeasured sinks of $clock not measured from their partition pin"
        incr failed
        continue
    }

    set minimum [tcl::mathfunc::min {*}$early]
    set maximum [tcl::mathfunc::max {*}$late]
    set skew [expr {max([spread $early], [spread $late])}]
    set ok [expr {$maximum <= $insertion_limit && $skew <= $skew_limit}]
    set origin [expr {$reference eq "top" ? "top pin" : "partition pin"}]
    puts [format "%-9s %-24s %6d %8.1f %8.1f %7.1f %4d/%-4d %s" $clock $origin [llength $sinks] $minimum $maximum \
        $skew $insertion_limit $skew_limit [expr {$ok ? "" : "OVER"}]]
    if {$reference eq "top" && [llength $shares]} {
        puts [format "%-9s %-24s %6d %8.1f %8.1f" "" "partition share" [llength $shares] \
            [tcl::mathfunc::min {*}$shares] [tcl::mathfunc::max {*}$shares]]
    }
    incr failed [expr {!$ok}]
}

# SRAM CLOCK PINS
# Held to the core insertion limit. Their skew against the registers shows in flat timing.
if {[llength $srams]} {
    set early [lmap pin $srams { get_property $pin arrival_min_rise }]
    set late [lmap pin $srams { get_property $pin arrival_max_rise }]
    set maximum [tcl::mathfunc::max {*}$late]
    set insertion_limit [lindex $domains 2]
    set ok [expr {$maximum <= $insertion_limit}]
    puts [format "%-9s %-24s %6d %8.1f %8.1f %7.1f %4d      %s" core_clk "SRAM clock pins" [llength $srams] \
        [tcl::mathfunc::min {*}$early] $maximum [expr {max([spread $early], [spread $late])}] $insertion_limit \
        [expr {$ok ? "" : "OVER"}]]
    incr failed [expr {!$ok}]
} else {
    puts "clock_report: no SRAM clock pins found"
    incr failed
}

# VERDICT
puts ""
if {$without_parasitics} {
    puts "clock_report: FAIL, read without the parasitics of both levels"
    exit 1
}
if {$failed} {
    puts "clock_report: FAIL, $failed clocks over a limit or not measured at the $corner corner"
    exit 1
}
puts "clock_report: PASS at the $corner corner"
