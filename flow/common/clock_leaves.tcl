# LONG CLOCK LEAVES
# The tree builder clusters sinks by count, and a leaf of the top's gated arrival branch came out 191 um
# across (run T11): 489 ps of slew at the far clock pins against the 320 ps limit, and the registers there
# clocked 160 ps late. Loads further than the reach from their driver move onto a buffer of their own at
# their centre, with a second buffer halfway where that centre is itself beyond the reach.
namespace eval leaves {
    variable buffer_cell BUFx12_ASAP7_75t_L
    variable reach_um 60.0
    variable serial 0
}

# A buffer at (x, y) in database units between the net and the given loads; returns its output pin.
# Built in the database, since instance names from the RTL's generate blocks hold escaped brackets that
# the timer's pin patterns do not take.
proc leaves::buffer {net loads x y} {
    variable buffer_cell
    variable serial
    set block [ord::get_db_block]
    incr serial
    set master [[ord::get_db] findMaster $buffer_cell]
    set inst [odb::dbInst_create $block $master "leaf_split_$serial"]
    set output [odb::dbNet_create $block "leaf_split_net_$serial"]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return [$inst findITerm Y]
}

proc leaves::split {} {
    variable buffer_cell
    variable reach_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set split 0
    set added 0

    # Register and clock-gate pins only: trunks and the partitions' and SRAMs' clock pins were placed on purpose.
    set sinks {^(SDFH|DFF|DLL|ICG)}
    set long_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp $sinks [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $dx) + abs($y - $dy) > $reach} {
                lappend far $iterm
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        if {[llength $far] > 0} {
            set count [llength $far]
            lappend long_nets [list [$net getName] $far [expr {$sum_x / $count}] [expr {$sum_y / $count}] $dx $dy]
        }
    }

    foreach entry $long_nets {
        lassign $entry name far cx cy dx dy
        incr split
        set net [$block findNet $name]
        set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
        set leaf [leaves::buffer $net $far $cx $cy]
        incr added
        if {$distance > 2.0 * $reach_um} {
            leaves::buffer $net [list [[$leaf getInst] findITerm A]] [expr {($cx + $dx) / 2}] [expr {($cy + $dy) / 2}]
            incr added
        }
        utl::info FLW 945 [format "Clock net %s: %d loads beyond %.0f um moved to a buffer %.1f um away." \
            $name [llength $far] $reach_um $distance]
    }
    utl::info FLW 946 "Long clock leaves: $split nets split, $added buffers."
    return $added
}
