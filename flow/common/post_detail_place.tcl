# DANGLING BUFFERS
# The scan stitch rewires nets that the timing-driven placement had already buffered, which can leave a
# buffer with no driver or no load. Such buffers are removed until none is left.
proc dangling_buffers {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set driven 0
        set loaded 0
        if {$input ne "NULL"} {
            set driven [expr {[llength [$input getBTerms]] > 0}]
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driven 1
                }
            }
        }
        if {$output ne "NULL"} {
            set loaded [expr {[llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1}]
        }
        if {!$driven || !$loaded} {
            lappend found $inst
        }
    }
    return $found
}

set removed 0
set dangling [dangling_buffers [ord::get_db_block]]
while {[llength $dangling]} {
    foreach inst $dangling {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr removed
    }
    set dangling [dangling_buffers [ord::get_db_block]]
}
utl::info FLW 960 "Removed $removed dangling buffers."

# SUPPLY CONNECTIONS
# Buffers that repair added after the grid was built have no supply pins connected until this runs.
global_connect

# PLACED SUMMARY
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}

# SLACK PER CLOCK
# One path group per capture clock, and the crossing bounds in their own group.
set worst ""
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] [list "path delay"]] {
    set path [lindex [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1] 0]
    if {$path eq ""} {
        lappend lines [format "setup_wns_%s_ps none" [string map {" " _} $group]]
        continue
    }
    set slack [get_property $path slack]
    lappend lines [format "setup_wns_%s_ps %.1f" [string map {" " _} $group] $slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
lappend lines [format "setup_wns_ps %.1f" $worst]
lappend lines [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# CELLS AND AREA
set cells 0
set area 0.0
set slvt 0
set flops 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[string match SDFH* [$master getName]]} {
        incr flops
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend lines "cells $cells"
lappend lines "scan_flops $flops"
lappend lines [format "cell_area_um2 %.1f" $area]
lappend lines [format "utilization_pct %.1f" [expr {100.0 * $area / ($core_area - $macro_area)}]]
lappend lines [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]

set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
