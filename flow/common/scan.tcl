namespace eval scan {
    variable chain_count 8
    variable band_height 5.4   ;# um, the height of one pass of the serpentine order
}

# FLOP SWAP
# Every DFFHQNxN becomes the SDFHxN of the same flavour. The instance keeps its name and nets; SE goes to
# scan_en and SI waits for the stitcher.
proc scan::swap_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [scan::port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            utl::error FLW 901 "No scan twin for $name."
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        if {$status ne "NONE"} {
            $scan_inst setLocation {*}$location
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }
    set left [llength [scan::instances_of {^DFF}]]
    if {$left > 0} {
        utl::error FLW 902 "$left flip-flops have no scan twin."
    }
    utl::info FLW 903 "Scan swap: $swapped flip-flops replaced by SDFH cells."
    return $swapped
}

# HELPERS
proc scan::instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The net of a port, created if the port has none.
proc scan::port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 904 "Port $port not found."
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

proc scan::is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# The net that carries scan_in[k] into the design: the output of the port buffer, which is added next to
# the pin where synthesis left the port unread.
proc scan::input_net {block port} {
    set net [scan::port_net $block $port]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [scan::is_buffer [[lindex $loads 0] getInst]]} {
        set buffered [[[lindex $loads 0] getInst] findITerm Y]
        if {[$buffered getNet] ne "NULL"} {
            return [$buffered getNet]
        }
    }
    if {[llength $loads] == 0} {
        set buffer [scan::port_buffer $block $port]
        [$buffer findITerm A] connect $net
        set out [odb::dbNet_create $block "${port}_buffered"]
        [$buffer findITerm Y] connect $out
        return $out
    }
    return $net
}

# A port buffer placed inside the core next to the port's pin.
proc scan::port_buffer {block port} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
    set name [string map {[ _ ] _} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_port_buffer"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The input pin that drives scan_out[k]: the port buffer's input, added where nothing buffers the port.
# The tie that the RTL left on it is cut off.
proc scan::output_sink {block port} {
    set net [scan::port_net $block $port]
    set driver [scan::driver_of $net]
    if {$driver ne "NULL" && [scan::is_buffer [$driver getInst]]} {
        set sink [[$driver getInst] findITerm A]
        $sink disconnect
        return [list iterm $sink]
    }
    set bterm [$block findBTerm $port]
    $bterm disconnect
    set buffer [scan::port_buffer $block $port]
    set out [odb::dbNet_create $block "[string map {[ _ ] _} $port]_port"]
    $bterm connect $out
    [$buffer findITerm Y] connect $out
    return [list iterm [$buffer findITerm A]]
}

proc scan::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Connect a sink to the net of driver_iterm, made under name if the driver has none yet.
proc scan::extend {block name driver_iterm sink} {
    set net [$driver_iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $driver_iterm connect $net
    }
    lassign $sink kind term
    $term connect $net
    return $net
}

# A chain needs a lockup latch where it leaves the level, unless the first block it enters times that
# scan input on a clock pin of the chain's own clock: the top's core_clk segment into a partition's
# core_clk chain stays on one balanced tree. Where the chain leaves through a port, its next tree is
# unknown.
proc scan::crosses {domain blocks k} {
    if {![llength $blocks]} {
        return 1
    }
    set pin [get_pins "[[lindex $blocks 0] getName]/scan_in\[$k\]"]
    foreach edge [get_timing_edges -to $pin] {
        if {[regexp {/([a-z_]+)$} [get_full_name [get_property $edge from_pin]] -> clock_pin] &&
            [string match *clk $clock_pin]} {
            return [expr {$clock_pin ne $domain}]
        }
    }
    return 1
}

# CLOCK DOMAINS
# Each scan flop's domain is the functional clock that reaches its CLK pin. scan_clk, which reaches every
# flop through the top's muxes, is ignored where another clock is present.
proc scan::domains {flops} {
    set clock_of {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach cell [all_registers -clock $clock_name -edge_triggered] {
            set cell_name [[sta::sta_to_db_inst $cell] getName]
            if {![dict exists $clock_of $cell_name] || [dict get $clock_of $cell_name] eq "scan_clk"} {
                dict set clock_of $cell_name $clock_name
            }
        }
    }
    set members {}
    foreach inst $flops {
        set name [$inst getName]
        if {![dict exists $clock_of $name]} {
            utl::error FLW 905 "Scan flop $name has no clock."
        }
        dict lappend members [dict get $clock_of $name] $inst
    }
    return $members
}

# CHAIN PLAN
# Chains go to domains in proportion to their flops, at least one each, largest remainder first.
proc scan::allocate {members count} {
    set total 0
    dict for {domain insts} $members {
        incr total [llength $insts]
    }
    set shares {}
    set used 0
    dict for {domain insts} $members {
        set exact [expr {double($count) * [llength $insts] / $total}]
        set whole [expr {max(1, int($exact))}]
        dict set shares $domain $whole
        lappend remainders [list $domain [expr {$exact - int($exact)}]]
        incr used $whole
    }
    foreach entry [lsort -real -decreasing -index 1 $remainders] {
        if {$used >= $count} {
            break
        }
        dict incr shares [lindex $entry 0]
        incr used
    }
    while {$used > $count} {
        set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
        dict incr shares $largest -1
        incr used -1
    }
    return $shares
}

# Serpentine order: bands of band_height from south to north, west to east in even bands.
proc scan::serpentine {insts} {
    variable band_height
    set keyed {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set sorted [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap entry $sorted { lindex $entry 3 }]
}

# Within a domain, the flops of one clock branch (a clock gate's output, or the free-running net) stay
# together, branches in serpentine order of their centres and flops in serpentine order within each.
# A scan hop between branches sees the skew between them, which a hop within one does not, and each
# such hop costs hold buffers after the tree.
proc scan::by_branch {insts} {
    set branches {}
    foreach inst $insts {
        dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {net members} $branches {
        set x 0
        set y 0
        foreach inst $members {
            lassign [$inst getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        set count [llength $members]
        lappend centres [list $net [expr {$x / $count}] [expr {$y / $count}]]
    }
    variable band_height
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach entry $centres {
        lassign $entry net x y
        set band [expr {int($y / ($band_height * $dbu))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $net]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[scan::serpentine [dict get $branches [lindex $entry 2]]]
    }
    return $ordered
}

proc scan::is_first_stage {inst} {
    return [string match *stage1* [$inst getName]]
}

# Split an ordered domain into parts of near-equal length.
proc scan::split {ordered parts} {
    set chains {}
    set total [llength $ordered]
    set start 0
    for {set part 0} {$part < $parts} {incr part} {
        set end [expr {($part + 1) * $total / $parts}]
        lappend chains [lrange $ordered $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

# Turn a chain so that it ends at its end nearer to where it leaves (x y in dbu), then move the last
# flop that is not a synchronizer's first stage to the end: a first stage at the end would send its
# output out of the level through the chain.
proc scan::orient {chain exit} {
    lassign $exit exit_x exit_y
    lassign [[lindex $chain 0] getLocation] head_x head_y
    lassign [[lindex $chain end] getLocation] tail_x tail_y
    if {abs($head_x - $exit_x) + abs($head_y - $exit_y) < abs($tail_x - $exit_x) + abs($tail_y - $exit_y)} {
        set chain [lreverse $chain]
    }
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0 && [scan::is_first_stage [lindex $chain $i]]} {incr i -1} {}
    if {$i < 0} {
        utl::error FLW 906 "A scan chain holds only synchronizer first stages."
    }
    if {$i != $last} {
        set keep [lindex $chain $i]
        set chain [lreplace $chain $i $i]
        lappend chain $keep
    }
    return $chain
}

# Where chain k leaves the level (x y in dbu): 3 um below the first block's scan_in[k], or inside the core
# next to the scan_out[k] port.
proc scan::exit_point {block k blocks} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    if {[llength $blocks]} {
        set box [[[lindex $blocks 0] findITerm "scan_in\[$k\]"] getBBox]
        set y [expr {[[[lindex $blocks 0] getBBox] yMin] - 3 * $dbu}]
    } else {
        set box [lindex [[lindex [[$block findBTerm "scan_out\[$k\]"] getBPins] 0] getBoxes] 0]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
    return [list $x $y]
}

# STITCH
# Links the flops of each chain QN to SI. Where the chain leaves onto another tree it ends on a DLLx1
# lockup latch clocked by its last flop, so that the next segment gets half a shift cycle of hold
# margin. The latch stands where the chain leaves, so that any long wire lies before it and is timed to
# the latch's closing edge, a whole cycle after launch. The chain enters at scan_in[k] and leaves at
# scan_out[k], or through the listed block instances in order.
proc scan::stitch {{blocks {}}} {
    variable chain_count
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

    set flops [scan::instances_of {^SDFH}]
    set members [scan::domains $flops]
    set shares [scan::allocate $members $chain_count]

    set chains {}
    set chain_domain {}
    foreach domain [lsort [dict keys $members]] {
        set ordered [scan::by_branch [dict get $members $domain]]
        foreach chain [scan::split $ordered [dict get $shares $domain]] {
            lappend chains $chain
            lappend chain_domain $domain
        }
    }

    set report {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set exit [scan::exit_point $block $k $blocks]
        set chain [scan::orient [lindex $chains $k] $exit]
        set net [scan::input_net $block "scan_in\[$k\]"]
        foreach inst $chain {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain${k}_[$inst getName]"]
                [$inst findITerm QN] connect $net
            }
        }

        set last [lindex $chain end]
        set out [$last findITerm QN]
        if {[scan::crosses [lindex $chain_domain $k] $blocks $k]} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup$k"]
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            $latch setLocation {*}$exit
            $latch setPlacementStatus PLACED
            set out [$latch findITerm Q]
        }

        foreach macro $blocks {
            set sink [$macro findITerm "scan_in\[$k\]"]
            $sink disconnect
            scan::extend $block "scan_link${k}_[$macro getName]" $out [list iterm $sink]
            set out [$macro findITerm "scan_out\[$k\]"]
            if {[$out getNet] ne "NULL"} {
                set old [$out getNet]
                $out disconnect
                scan::drop_if_dangling $old
            }
        }
        scan::extend $block "scan_out${k}_stitched" $out [scan::output_sink $block "scan_out\[$k\]"]
        lappend report [list $k [lindex $chain_domain $k] [llength $chain] [[lindex $chain 0] getName] [$last getName]]
    }

    scan::remove_dangling_ties
    global_connect

    foreach row $report {
        utl::info FLW 907 [format "Scan chain %d: %-9s %5d flops, %s ... %s" {*}$row]
    }
    return $report
}

proc scan::drop_if_dangling {net} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Tie cells whose output now drives nothing, left from the RTL's scan_out tie.
proc scan::remove_dangling_ties {} {
    foreach inst [scan::instances_of {^TIE(LO|HI)}] {
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
