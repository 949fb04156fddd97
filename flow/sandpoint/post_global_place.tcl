# PHY PORTS
# The flow's buffer on each PHY port goes into the strip under its pin (flow/sandpoint/phy_strip.tcl).
source flow/sandpoint/phy_strip.tcl
strip::place

# RX CLOCK MUXES
# Each rx_clkN mux goes beside its partition's rx_clk pin, on the partition's south edge. Left to global
# placement, run T21's rx_clk0 mux sat 37 um east of that pin and drove 27 fF of wire: the pin's clock came
# 57 ps later than in T20, and 119 PHY inputs missed the partition's hold time at SS by up to 14.5 ps.
# Detailed placement legalizes it there.
proc place_rx_mux {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "rx_clk$index"]
    set partition [$block findInst "u_link$index"]
    if {$port eq "NULL" || $partition eq "NULL"} {
        utl::error FLW 986 "rx_clk$index or u_link$index not found for the rx clock mux."
    }
    set loads {}
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match AO21* [[[lindex $loads 0] getMaster] getName]]} {
        utl::error FLW 987 "rx_clk$index drives [llength $loads] cells, not its clock mux alone."
    }
    set mux [lindex $loads 0]
    lassign [[$partition findITerm rx_clk] getAvgXY] found x y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    $mux setLocation [expr {$x - [[$mux getMaster] getWidth] / 2}] [expr {[[$partition getBBox] yMin] - $row_height}]
    $mux setPlacementStatus PLACED
    utl::info FLW 988 "[$mux getName], the rx_clk$index mux, placed under u_link$index/rx_clk."
}

foreach index {0 1 2 3} {
    place_rx_mux $index
}

source flow/common/post_global_place.tcl

# CHAIN HAND-OFFS
# A chain leaves one partition's scan_out and enters the next one's scan_in some 90 um east, along the band
# under the partitions, driven only by the partition's port buffer. Run T24 routed such a wire at 35 fF with
# 250 ps of slew, and flat timing missed the half-cycle path from the lockup latch by 33.9 ps at SS, which the
# partitions' views do not show to the top's repair. A buffer at the middle of each such net, 2 um under the
# partitions' edge, splits the wire between two drivers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set repeaters 0
foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set loads {}
            set driver ""
            break
        }
        if {[$iterm isOutputSignal] && [string match {scan_out*} [[$iterm getMTerm] getName]]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && [string match {scan_in*} [[$iterm getMTerm] getName]]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        continue
    }
    set load [lindex $loads 0]
    lassign [$driver getAvgXY] found x1 y1
    lassign [$load getAvgXY] found x2 y2
    set edge [expr {min([[[$driver getInst] getBBox] yMin], [[[$load getInst] getBBox] yMin])}]
    incr repeaters
    set inst [odb::dbInst_create $block $repeater "chain_repeater_$repeaters"]
    set output [odb::dbNet_create $block "chain_repeater_net_$repeaters"]
    $load disconnect
    $load connect $output
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int(($x1 + $x2) / 2)}] [expr {$edge - 2 * $dbu}]
    $inst setPlacementStatus PLACED
}
if {$repeaters != 24} {
    utl::error FLW 989 "$repeaters chain hand-offs between partitions found, 24 expected."
}
global_connect
utl::info FLW 990 "Chain hand-offs between partitions: $repeaters buffers."
