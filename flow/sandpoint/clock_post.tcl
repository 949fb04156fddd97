# SRAM CLOCK PINS
# Each SRAM clock pin goes onto the register leaf whose driver is nearest to it, then the SDC is read
# again with the tree built and timing repaired (flow/common/post_cts.tcl).
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
    lassign $entry pin root
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set out [$inst findITerm Y]
        set net [$out getNet]
        if {$net eq "NULL" || ![drives_registers $net]} {
            continue
        }
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        $pin connect $root
        utl::warn FLW 931 "No register leaf near [[$pin getInst] getName]; its clock stays on the root."
    } else {
        $pin connect [lindex $best 1]
    }
}

# GATED BRANCHES
# Timed on the built tree with the flow's parasitic estimate, before the constraints are read again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/common/balance_gates.tcl
balance::gates

source flow/common/post_cts.tcl
