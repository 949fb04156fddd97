# GATED BRANCH BALANCE
# The tree builder takes each clock gate as one sink of the parent tree and builds the gated branch below
# it, and at the top the gated registers came out up to 180 ps ahead of the free ones of the same clock.
# Delay buffers ahead of a gate's clock pin bring its registers' mean arrival to the median of the free
# registers under the same root. Gated branches that arrive late are left to the timing repair.
namespace eval balance {
    variable buffer_cell BUFx4_ASAP7_75t_L
    variable step_ps 22.0
    variable passes 3
}

# The clock gate or root above a clock pin: the first cell on the way up that is not a buffer.
proc balance::source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return [list root [$net getName]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate $inst]
        }
        if {![string match BUF* $master]} {
            return [list root [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list root none]
}

proc balance::arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc balance::median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc balance::gates {} {
    variable buffer_cell
    variable step_ps
    variable passes
    set block [ord::get_db_block]
    set added 0

    for {set pass 0} {$pass < $passes} {incr pass} {
        # Registers by the gate or root that clocks them, and each gate by its own root.
        set free {}
        set gated {}
        set gate_root {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(SDFH|DFFH|DFFL|ASYNC)} $master]} {
                continue
            }
            set clock [$inst findITerm CLK]
            set arrival [balance::arrival $clock]
            if {$arrival eq ""} {
                continue
            }
            lassign [balance::source_of $clock] kind source
            if {$kind eq "gate"} {
                dict lappend gated [$source getName] $arrival
                if {![dict exists $gate_root [$source getName]]} {
                    dict set gate_root [$source getName] [lindex [balance::source_of [$source findITerm CLK]] 1]
                }
            } else {
                dict lappend free $source $arrival
            }
        }

        set moved 0
        foreach gate [dict keys $gated] {
            set root [dict get $gate_root $gate]
            if {![dict exists $free $root]} {
                continue
            }
            set target [balance::median [dict get $free $root]]
            set values [dict get $gated $gate]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set count [expr {int(round(($target - $mean) / $step_ps))}]
            if {$count < 1} {
                continue
            }
            set inst [$block findInst $gate]
            lassign [$inst getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            for {set k 0} {$k < $count} {incr k} {
                incr added
                insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins "$gate/CLK"] \
                    -location $location -buffer_name "gate_delay_$added" -net_name "gate_delay_net_$added"
            }
            incr moved
        }
        utl::info FLW 940 "Gate balance pass $pass: [dict size $gated] gates, $moved delayed, $added buffers in all."
        if {$moved == 0} {
            break
        }
        estimate_parasitics -placement
    }
    return $added
}
