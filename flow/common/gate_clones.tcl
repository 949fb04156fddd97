# CLOCK GATE CLONES
# A clock gate of the RTL serves up to 146 registers, which placement spreads over up to 330 um, so the tree
# builder put four or five levels of buffers below the gate and padded every other branch to match (run
# T19: gated leaves 200 to 300 ps below their gate, 291 ps of flat skew). Before the tree, each gate's
# registers are split by halving the longer side of their box until a group holds at most max_sinks and
# spans at most span_um each way. Each group gets a copy of the gate at its centre, on the same clock,
# enable and test enable, so that a gated register sits as deep in the tree as a free one.
# A group is also halved while an SRAM stands between two of its registers. In run T24 a group spread across
# bank 3's 256x128 put its copy west of the SRAM and one arrival register east of it, and that leaf was routed
# around the SRAM (24 fF, 158 ps of slew). The ECO's buffer for the slew then left the register 110 ps later
# than the rest of the top.
namespace eval gates {
    variable max_sinks 24
    variable span_um 24.0
    variable srams {}
}

# Whether a horizontal or vertical segment runs through a box
proc gates::hits {box xa ya xb yb} {
    lassign $box bx1 by1 bx2 by2
    expr {min($xa, $xb) < $bx2 && max($xa, $xb) > $bx1 && min($ya, $yb) < $by2 && max($ya, $yb) > $by1}
}

# Whether both L-shaped routes between two points run through an SRAM
proc gates::across {x1 y1 x2 y2} {
    variable srams
    set blocked 0
    foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
        lassign $corner cx cy
        foreach box $srams {
            if {[gates::hits $box $x1 $y1 $cx $cy] || [gates::hits $box $cx $cy $x2 $y2]} {
                incr blocked
                break
            }
        }
    }
    expr {$blocked == 2}
}

proc gates::straddles {loads} {
    foreach first $loads {
        foreach second $loads {
            if {[gates::across [lindex $first 1] [lindex $first 2] [lindex $second 1] [lindex $second 2]]} {
                return 1
            }
        }
    }
    return 0
}

# Halve a list of {iterm x y} along its longer side until every part is small enough.
proc gates::groups {loads limit span} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $limit && $width <= $span && $height <= $span && ![gates::straddles $loads]} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [gates::groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [gates::groups [lrange $sorted $half end] $limit $span]
}

proc gates::clone {} {
    variable max_sinks
    variable span_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {int($span_um * $dbu)}]

    # SRAM outlines, less a micron on each side, so that registers along one edge stay together
    variable srams
    set srams {}
    set margin $dbu
    foreach inst [$block getInsts] {
        if {[string match fakeram* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend srams [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
        }
    }
    set gates_split 0
    set clones 0

    set originals {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend originals $inst
        }
    }
    foreach gate $originals {
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm [expr {int($x)}] [expr {int($y)}]]
        }
        if {[llength $loads] == 0} {
            continue
        }
        set groups [gates::groups $loads $max_sinks $span]
        if {[llength $groups] == 1} {
            continue
        }
        incr gates_split

        # The first group stays on the gate itself; each other one gets a copy.
        set index 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 1]
                incr sum_y [lindex $load 2]
            }
            set cx [expr {$sum_x / [llength $group]}]
            set cy [expr {$sum_y / [llength $group]}]
            if {$index == 0} {
                set target $gate
            } else {
                set name "[$gate getName]_clone$index"
                set target [odb::dbInst_create $block [$gate getMaster] $name]
                foreach pin {CLK ENA SE} {
                    [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$output getName]_clone$index"]
                $net setSigType CLOCK
                [$target findITerm GCLK] connect $net
                foreach load $group {
                    set iterm [lindex $load 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr clones
            }
            set box [[$target getMaster] getWidth]
            $target setLocation [expr {$cx - $box / 2}] $cy
            $target setPlacementStatus PLACED
            incr index
        }
    }
    utl::info FLW 948 "Clock gates: $gates_split of [llength $originals] split, $clones copies added."
}
