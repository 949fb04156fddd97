# SRAM CLOCK PINS
# Each SRAM clock pin goes onto a net of the free register tree, never below a clock gate. The registers that
# write an SRAM sit on gated branches balanced to the free registers, and an SRAM clocked at or after them
# misses hold on every data bit, while the address from the merge has slack to spare. So of the free clock
# nets within reach, each SRAM takes the one whose driver switches closest to 75 ps before the median of the
# free registers, through a buffer of its own. Then the gated branches are balanced, the SDC is read again with the tree built, and timing
# is repaired (flow/common/post_cts.tcl).
source flow/common/balance_gates.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set free_nets {}
set register_arrivals {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        if {[lindex [balance::source_of [$inst findITerm CLK]] 0] eq "root"} {
            set arrival [balance::arrival [$inst findITerm CLK]]
            if {$arrival ne ""} {
                lappend register_arrivals $arrival
            }
        }
        continue
    }
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    if {[[$inst findITerm Y] getNet] eq "NULL"} {
        continue
    }
    if {[lindex [balance::source_of [$inst findITerm A]] 0] ne "root"} {
        continue
    }
    lappend free_nets $inst
}
# The SRAM's own buffer adds about 25 ps.
set target [expr {[balance::median $register_arrivals] - 75.0}]

set reach [expr {60.0 * $dbu}]
foreach entry $::sram_clock_pins {
    lassign $entry pin root
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set closest ""
    foreach inst $free_nets {
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {[drives_registers [[$inst findITerm Y] getNet]] && ($nearest eq "" || $distance < [lindex $nearest 0])} {
            set nearest [list $distance $inst]
        }
        if {$distance > $reach} {
            continue
        }
        set miss [expr {abs([balance::arrival [$inst findITerm Y]] - $target)}]
        if {$closest eq "" || $miss < [lindex $closest 0]} {
            set closest [list $miss $inst]
        }
    }
    set chosen [expr {$closest ne "" ? [lindex $closest 1] : [lindex $nearest 1]}]
    if {$chosen eq ""} {
        $pin connect $root
        utl::warn FLW 931 "No free clock net for [[$pin getInst] getName]; its clock stays on the root."
    } else {
        $pin connect [[$chosen findITerm Y] getNet]
        utl::info FLW 932 "[[$pin getInst] getName] clocked from [$chosen getName]."
    }
}

# A buffer of its own next to each SRAM clock pin keeps the SRAM's load and wire off the shared net.
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
    set pin [lindex $entry 0]
    set sram [[$pin getInst] getName]
    lassign [$pin getAvgXY] found x y
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $sram/clk] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "sram_clock_[string map {. _} $sram]" -net_name "sram_clock_net_[string map {. _} $sram]"
}

# GATED BRANCHES
estimate_parasitics -placement
balance::gates

# HOLD REPAIR
# The hold cells (HB*), which the flow's cell list bars everywhere else, are let into the repair after the
# tree: a first run needed 12,679 plain buffers, mostly at the SRAM data pins and the fabric inputs, and
# detailed placement could not legalize them between the SRAMs (DPL-0036). They may also move further than
# the placer's default.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set ::post_cts_placement_args {-max_displacement {300 60}}

# PHY PORT NETS
# Each runs 1.5 um from its pin to its partition's pin, with no row beside it, and meets hold with more than
# 60 ps to spare at both corners. A repair buffer on one lands in a channel and drags the wire across the north
# edge (run T9), so the repair leaves these nets alone.
set_dont_touch [get_nets -quiet {rx_data*[*] tx_data*[*]}]

source flow/common/post_cts.tcl
