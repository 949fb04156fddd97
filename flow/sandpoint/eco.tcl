source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The stage runs as three sessions of this script: ECO_STEP=extract extracts the routed top, ECO_STEP=edit
# places the delay cells and plans their nets, ECO_STEP=route routes them and extracts again. The router holds
# 11 to 14 GB on this top, and a session that also held both corners' parasitics was killed for want of
# memory (run E9). The extractor rewrites every net's wire in its own order, and the router then found 2,044
# nets broken (run E13), so no database is written from a session after it has extracted.
set step [expr {[env_var_exists_and_non_empty ECO_STEP] ? $::env(ECO_STEP) : "edit"}]
set results $::env(RESULTS_DIR)

# WIRE CHECKSUMS
# Two per net: of the encoded wire and of its sorted shapes, since the router writes some untouched nets
# back with the same shapes in another order. Names are read back with split: they hold escaped brackets.
proc wire_shapes {wire body} {
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $iterator $wire
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
        while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
            uplevel 1 [list set shape [odb::dbWirePathShape_shape_get $path_shape]]
            uplevel 1 [list set point [odb::dbWirePathShape_point_get $path_shape]]
            uplevel 1 $body
        }
    }
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $iterator
}

proc wire_checksums {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {none none}
    }
    set words {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend words [$wire getOpcode $index] [$wire getData $index]
    }
    set shapes {}
    wire_shapes $wire {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} {
                set via [odb::dbShape_getVia $shape]
            }
            lappend shapes "[$via getName] [$point getX] [$point getY]"
        } else {
            set box [odb::dbShape_getBox $shape]
            lappend shapes "[[odb::dbShape_getTechLayer $shape] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    return [list [format %08x [zlib crc32 [join $words ,]]] [format %08x [zlib crc32 [join [lsort -unique $shapes] ,]]]]
}

proc write_wires {file_name} {
    set file [open $file_name w]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            puts $file "[$net getName] [$net getSigType] [wire_checksums $net]"
        }
    }
    close $file
}

# TIMING
proc load_timing {} {
    set ::clock_tree_built 1
    read_sdc $::env(LEVEL_SDC)
    source $::env(LAYER_PARASITICS_FILE)
    set_propagated_clock [all_clocks]
}

proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

proc report_eco {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        utl::info FLW 950 [format "ECO %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps." \
            $stage $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}

if {$step eq "extract"} {
    # EXTRACTION BEFORE
    # Only where sign-off's extraction of the routed top is not given (ECO_SPEF_SLOW, ECO_SPEF_FAST)
    if {![env_var_exists_and_non_empty ECO_SPEF_SLOW]} {
        read_db $::env(ECO_SOURCE)/6_final.odb
        extract $results/7_eco_before.spef
    }
    exit
}

if {$step eq "edit"} {
    # ROUTED TOP
    # ECO_SOURCE is the folder of the routed top, or of an earlier round.
    read_db $::env(ECO_SOURCE)/6_final.odb
    load_timing
    source $::env(FASTROUTE_TCL)
    # M6's routing reserve as the flow's global route had it
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    write_wires $results/7_eco_wires_before.txt

    if {[env_var_exists_and_non_empty ECO_SPEF_SLOW]} {
        read_spef -corner slow $::env(ECO_SPEF_SLOW)
        read_spef -corner fast $::env(ECO_SPEF_FAST)
    } else {
        read_spef -corner slow $results/7_eco_before.spef
        read_spef -corner fast $results/7_eco_before.spef
    }
    report_eco before

    # SETUP
    # Cells on the paths under the setup target at the slow corner go from LVT to SLVT. The two flavours share
    # every pin and obstruction of their layout and differ only in the threshold implant, so no wire changes
    # and the new cells need no placement. On T21's routed top this took setup at SS from -47.4 to -27.0 ps
    # in one round of 860 cells, and the path left had no LVT cell (probe with sign-off's extraction). Clock
    # tree cells stay as they are. The target leaves room for the partitions' views: flat over both levels,
    # a path from u_link1's rxc_valid to bank 1's clock gate enables read 14 ps less than the top's sign-off
    # (run S10), since each view keeps one clock arrival and one output slew for all of a pin's loads.
    set swap_target [expr {[env_var_exists_and_non_empty ECO_SWAP_TARGET] ? $::env(ECO_SWAP_TARGET) : 25.0}]
    set setup_target [expr {[env_var_exists_and_non_empty ECO_SETUP_TARGET] ? $::env(ECO_SETUP_TARGET) : 5.0}]
    set swapped {}
    for {set round 1} {$round <= 4} {incr round} {
        set count 0
        set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                       -slack_max $swap_target]
        foreach path $paths {
            foreach point [get_property $path points] {
                set inst [get_cells -quiet -of_objects [get_property $point pin]]
                if {$inst eq "" || [dict exists $swapped [get_full_name $inst]]} {
                    continue
                }
                set master [get_property $inst ref_name]
                if {![string match *_ASAP7_75t_L $master]} {
                    continue
                }
                set faster [get_lib_cells -quiet */[string map {_75t_L _75t_SL} $master]]
                if {$faster eq ""} {
                    continue
                }
                set clock_driver 0
                foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                        set clock_driver 1
                    }
                }
                if {$clock_driver} {
                    continue
                }
                replace_cell $inst [lindex $faster 0]
                dict set swapped [get_full_name $inst] $master
                incr count
            }
        }
        utl::info FLW 966 "ECO: setup round $round, [llength $paths] endpoints under $swap_target ps, $count cells to SLVT."
        if {$count == 0} {
            break
        }
    }
    set file [open $results/7_eco_swapped.txt w]
    dict for {name master} $swapped {
        puts $file "$name $master"
    }
    close $file
    report_eco "after the SLVT swap"

    # Long wires on the paths still under the target get a buffer halfway, with the slew buffers below. On
    # T21 the one path left after the swap spent 94 ps in the wire from a port's input buffer (run E17).
    set long_wires {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $setup_target] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "input"} {
                lassign $previous previous_pin previous_arrival
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne "" && $arrival - $previous_arrival > 40.0} {
                    dict set long_wires [get_full_name $net] $net
                }
            }
            set previous [list $pin $arrival]
        }
    }
    utl::info FLW 974 "ECO: [dict size $long_wires] nets with more than 40 ps of wire on paths under $setup_target ps."

    # DELAY CELLS
    # Each cell's delay is read from the timer once it is in: the least of its rise and fall delays at the
    # fast corner towards hold, the most at the slow corner against setup. The starting figures only choose
    # the first cell of each size.
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    set early [dict create HB1xp67_ASAP7_75t_L 12.0 HB2xp67_ASAP7_75t_L 20.0 HB3xp67_ASAP7_75t_L 30.0 HB4xp67_ASAP7_75t_L 40.0]
    set late [dict create HB1xp67_ASAP7_75t_L 25.0 HB2xp67_ASAP7_75t_L 40.0 HB3xp67_ASAP7_75t_L 60.0 HB4xp67_ASAP7_75t_L 80.0]

    proc cell_delay {inst kind} {
        set values {}
        foreach edge {rise fall} {
            set input [get_property [get_pins $inst/A] arrival_${kind}_$edge]
            set output [get_property [get_pins $inst/Y] arrival_${kind}_$edge]
            lappend values [expr {$output - $input}]
        }
        if {$kind eq "min"} {
            return [tcl::mathfunc::min {*}$values]
        }
        return [tcl::mathfunc::max {*}$values]
    }

    # HOLD ENDPOINTS
    # Every endpoint under the target, with its worst hold slack over both corners and its setup slack, all
    # read before the edits that follow: an edited net loses its extraction in the timer. The paths are read
    # out first, since a later query frees them. Slacks are in ps, the SDC's unit.
    set hold_target [expr {[env_var_exists_and_non_empty ECO_HOLD_TARGET] ? $::env(ECO_HOLD_TARGET) : 8.0}]
    set setup_keep [expr {[env_var_exists_and_non_empty ECO_SETUP_KEEP] ? $::env(ECO_SETUP_KEEP) : 30.0}]
    proc hold_endpoints {hold_target {wide_target 0} {rerouted {}} {handled {}}} {
        set found {}
        foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                          -slack_max [expr {max($hold_target, $wide_target)}]] {
            set name [get_full_name [get_property $path endpoint]]
            set hold [get_property $path slack]
            set target $hold_target
            if {$hold >= $hold_target} {
                if {[dict exists $handled $name]} {
                    continue
                }
                set through 0
                foreach point [get_property $path points] {
                    if {[catch {get_nets -quiet -of_objects [get_property $point pin]} net] || $net eq ""} {
                        continue
                    }
                    set db_net [sta::sta_to_db_net $net]
                    if {$db_net ne "NULL" && [dict exists $rerouted [$db_net getName]]} {
                        set through 1
                        break
                    }
                }
                if {!$through} {
                    continue
                }
                set target $wide_target
            }
            # The path's cell inputs, nearest the endpoint first, for an endpoint without setup room of its own
            set inputs {}
            set points [get_property $path points]
            foreach point [lrange $points 1 end-1] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "input"} {
                    set inputs [linsert $inputs 0 [get_full_name $pin]]
                }
            }
            lappend found [list $name $hold $target $inputs]
        }
        set endpoints {}
        set left_alone 0
        foreach entry $found {
            lassign $entry name hold target inputs
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [dict exists $endpoints $name]} {
                continue
            }
            # PHY port nets are left alone (flow/sandpoint/clock_post.tcl, where they are dont_touch), and so
            # is the clock tree.
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [string match {[rt]x_data*} [get_full_name $net]]
                || [[sta::sta_to_db_net $net] isDoNotTouch]
                || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
                incr left_alone
                continue
            }
            # Each input's setup slack is the worst of every path through it. Inputs on clock, PHY port or
            # dont_touch nets, and inputs of cells that are not combinational, are left out.
            set upstream {}
            foreach input_name $inputs {
                set input [get_pins -quiet $input_name]
                if {$input eq ""} {
                    continue
                }
                set input_net [get_nets -quiet -of_objects $input]
                if {$input_net eq "" || [string match {[rt]x_data*} [get_full_name $input_net]]} {
                    continue
                }
                set db_input_net [sta::sta_to_db_net $input_net]
                if {$db_input_net eq "NULL" || [$db_input_net isDoNotTouch] || [$db_input_net getSigType] eq "CLOCK"} {
                    continue
                }
                set master [[sta::sta_to_db_inst [get_cells -of_objects $input]] getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    continue
                }
                set input_setup [get_property $input slack_max]
                if {$input_setup eq "" || $input_setup eq "INF"} {
                    continue
                }
                lappend upstream [list $input_name $input_setup]
            }
            dict set endpoints $name [list [expr {$target - $hold}] [get_property $pin slack_max] $upstream]
        }
        utl::info FLW 954 "ECO: [dict size $endpoints] endpoints under their hold target, $left_alone more on PHY port or clock nets left alone."
        return $endpoints
    }
    set endpoints [hold_endpoints $hold_target]

    # SLEW
    # Each net whose routed wire comes near the slew limit gets a buffer halfway between its driver and the
    # centre of its loads, which then drives every load. The flow's repair_design, run here on the extracted
    # top, judges wires by its own estimate and left 23 of T21's 25 pins over the limit. Clock nets and the
    # PHY port nets stay as they are. The report is read line by line, and a line that is not understood
    # stops the stage.
    # The limit is read 10% tighter here: on T21 two more nets came out over it once their neighbours had
    # been swapped and buffered (328 and 323 ps, run E17).
    set slew_limit [expr {[env_var_exists_and_non_empty ECO_SLEW_LIMIT] ? $::env(ECO_SLEW_LIMIT) : 288.0}]
    set_max_transition $slew_limit [current_design]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set report [utl::teeStringEnd]
    set slew_nets {}
    foreach line [split $report "\n"] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            utl::error FLW 967 "ECO: slew report line not understood: $line"
        }
        if {[get_pins -quiet $pin_name] eq "" && [get_ports -quiet $pin_name] ne ""} {
            utl::warn FLW 969 "ECO: slew at port $pin_name is left alone."
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {$net eq ""} {
            utl::error FLW 968 "ECO: no net at $pin_name"
        }
        dict set slew_nets [get_full_name $net] $net
    }
    set slew_nets [dict merge $slew_nets $long_wires]

    # CLOCK PIN SLEW
    # Register clock pins whose slew at the slow corner is over the target, grouped by their leaf net. The
    # worst of T21 sat 25 to 29 um from a leaf buffer of a clock gate copy, on a leaf wire of 100 to 144 um
    # that had detoured around an SRAM. Their slew barely changes with the corner (117.4 ps at SS, 111.4 at
    # TT), so the typical corner's target is read at the slow one, less a margin.
    set clock_pin_slew [expr {[env_var_exists_and_non_empty ECO_CLOCK_PIN_SLEW] ? $::env(ECO_CLOCK_PIN_SLEW) : 52.0}]
    set slow_leaves {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $clock_pin_slew} {
            continue
        }
        dict lappend slow_leaves [get_full_name [get_nets -of_objects $pin]] [list $pin $slew]
    }
    utl::info FLW 971 "ECO: [dict size $slow_leaves] clock leaf nets with register clock pins over $clock_pin_slew ps at the slow corner."

    # INSERTION
    # The smallest cell that covers what is left, else the largest, one after another at the pin itself (an
    # SRAM's origin lies far from its pins), as long as the endpoint keeps its setup margin.
    set nets_before {}
    foreach net [$block getNets] {
        dict set nets_before [$net getName] 1
    }
    remove_fillers
    global_route -start_incremental
    set prefix [expr {[env_var_exists_and_non_empty ECO_PREFIX] ? $::env(ECO_PREFIX) : "eco_hold"}]
    set new_cells {}

    # DRIVERS AT THE PARTITION EDGES
    # A partition's timing view takes each clock pin's edge as sharp and carries none of the derates inside,
    # so the timer here cannot see what follows, and both are sized for the flat reading over both levels.
    # Each rx_clk pin is driven by its AO21x1 clock mux at 108 ps of slew at SS, and flat hold from
    # rx_data2[158] missed by 1.2 ps. Each chain hand-off between partitions on core_clk is a half-cycle path
    # from a lockup latch through a BUFx4 repeater, and flat setup missed by up to 10.4 ps (T27). Swapped in
    # the flat timer on T27's extraction, the sizes below read +19.5 ps of hold and +5.4 ps of setup there at
    # SS (runs/top_eco.rst). A second round finds them already sized.
    set resized 0
    set mux_x2 [lindex [get_lib_cells */AO21x2_ASAP7_75t_L] 0]
    set repeater_x6 [lindex [get_lib_cells */BUFx6f_ASAP7_75t_SL] 0]
    set muxes 0
    foreach partition [get_cells -filter "ref_name == sandpoint_link" *] {
        set pin [get_pins [get_full_name $partition]/rx_clk]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            utl::error FLW 991 "ECO: [get_full_name $pin] has [llength $drivers] drivers."
        }
        set mux [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $mux ref_name]
        if {$master eq "AO21x1_ASAP7_75t_L"} {
            replace_cell $mux $mux_x2
            lappend new_cells [sta::sta_to_db_inst $mux]
            incr resized
        } elseif {$master ne "AO21x2_ASAP7_75t_L"} {
            utl::error FLW 992 "ECO: [get_full_name $pin] is driven by [get_full_name $mux] ($master), not a clock mux."
        }
        incr muxes
    }
    set repeaters [get_cells -quiet chain_repeater_*]
    if {$muxes != 4 || [llength $repeaters] != 24} {
        utl::error FLW 993 "ECO: $muxes rx clock muxes and [llength $repeaters] chain repeaters found, 4 and 24 expected."
    }
    foreach repeater $repeaters {
        if {[get_property $repeater ref_name] ne "BUFx6f_ASAP7_75t_SL"} {
            replace_cell $repeater $repeater_x6
            lappend new_cells [sta::sta_to_db_inst $repeater]
            incr resized
        }
    }
    utl::info FLW 994 "ECO: $resized rx clock muxes and chain repeaters resized."
    report_eco "after the edge drivers"

    # A delay cell at the endpoint delays every path into it. Where the endpoint's setup slack leaves too
    # little room, the rest goes on an input further back along the worst hold path, nearest the endpoint
    # first, whose own setup slack (the worst of every path through it, less what the endpoint's cells add)
    # leaves room: those cells delay only the paths through that input. Each endpoint takes six cells at most.
    proc pad_pin {pin_name need room count} {
        global delay_cells early late prefix new_cells dbu
        set pin [get_pins $pin_name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        while {$need > 0 && $count < 6} {
            set cell [lindex $delay_cells end]
            foreach candidate $delay_cells {
                if {[dict get $early $candidate] >= $need} {
                    set cell $candidate
                    break
                }
            }
            if {$room - [dict get $late $cell] < 0} {
                break
            }
            incr count
            set index [expr {[llength $new_cells] + 1}]
            insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
                -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
            set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
            lappend new_cells [sta::sta_to_db_inst $buffer]
            set early_delay [cell_delay [get_full_name $buffer] min]
            set late_delay [cell_delay [get_full_name $buffer] max]
            dict set early $cell $early_delay
            dict set late $cell $late_delay
            set need [expr {$need - $early_delay}]
            set room [expr {$room - $late_delay}]
        }
        return [list $need $room $count]
    }

    proc insert_delay_cells {endpoints} {
        global delay_cells early late setup_keep prefix new_cells dbu
        set mended 0
        set short 0
        set upstream_padded 0
        foreach name [dict keys $endpoints] {
            lassign [dict get $endpoints $name] need setup upstream
            set start_need $need
            set room [expr {$setup - $setup_keep}]
            lassign [pad_pin $name $need $room 0] need room count
            # The delay already put at the endpoint lies on every path through an input further back too.
            set spent [expr {$setup - $setup_keep - $room}]
            foreach entry $upstream {
                if {$need <= 0 || $count >= 6} {
                    break
                }
                lassign $entry input_name input_setup
                set input_room [expr {$input_setup - $setup_keep - $spent}]
                if {$input_room < [dict get $late [lindex $delay_cells 0]]} {
                    continue
                }
                set before $count
                lassign [pad_pin $input_name $need $input_room $count] need input_room count
                if {$count > $before} {
                    incr upstream_padded
                    utl::info FLW 978 [format "ECO: %s padded at %s, %d cells." $name $input_name [expr {$count - $before}]]
                }
            }
            if {$need > 0} {
                incr short
                utl::info FLW 979 [format "ECO: %s short by %.1f ps of its target (%.1f ps needed, setup slack %.1f ps, %d cells)." \
                    $name $need $start_need $setup $count]
            } else {
                incr mended
            }
        }
        utl::info FLW 955 "ECO: [llength $new_cells] cells so far, $mended endpoints covered, $short short of the target, $upstream_padded padded on an input before the endpoint."
        foreach cell $delay_cells {
            utl::info FLW 956 [format "ECO: %s last read %.1f ps fast, %.1f ps slow." $cell [dict get $early $cell] [dict get $late $cell]]
        }
    }
    insert_delay_cells $endpoints

    # Slew buffers, on the nets found above
    set slew_buffers 0
    dict for {name net} $slew_nets {
        # A net can be gone by now: a delay cell at its only load moves that load onto a net of its own.
        set net [get_nets -quiet $name]
        if {$net eq "" || [sta::sta_to_db_net $net] eq "NULL"} {
            utl::warn FLW 969 "ECO: net $name is gone, its slew is left alone."
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch] || [string match {[rt]x_data*} $name]
            || [llength $driver] != 1 || [llength $loads] == 0} {
            utl::warn FLW 969 "ECO: slew on $name is left alone."
            continue
        }
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $loads]
        set location [list [expr {($driver_x + $sum_x / $count) / 2.0 / $dbu}] \
                           [expr {($driver_y + $sum_y / $count) / 2.0 / $dbu}]]

        # The buffer is sized by the input capacitance that it takes over. A BUFx4 on 70 loads of about
        # 65 fF came out at 352 ps at SS (run S10).
        set load_cap 0.0
        foreach load $loads {
            set load_cap [expr {$load_cap + [get_property [$load liberty_port] capacitance]}]
        }
        set cell BUFx4_ASAP7_75t_L
        if {$load_cap > 40.0} {
            set cell BUFx12f_ASAP7_75t_L
        } elseif {$load_cap > 20.0} {
            set cell BUFx8_ASAP7_75t_L
        }
        incr slew_buffers
        insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
            -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
        lappend new_cells [sta::sta_to_db_inst $buffer]
    }
    utl::info FLW 970 "ECO: [dict size $slew_nets] nets over $slew_limit ps of slew, $slew_buffers buffers."

    # Clock pin buffers: one beside the slow pins of each leaf, driving them
    set clock_buffers 0
    dict for {name entries} $slow_leaves {
        set net [sta::sta_to_db_net [get_nets -of_objects [lindex $entries 0 0]]]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            utl::warn FLW 972 "ECO: clock leaf $name is left alone."
            continue
        }
        set loads {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $entries {
            set pin [lindex $entry 0]
            lappend loads $pin
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $loads]
        set cell [expr {$count > 6 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        incr clock_buffers
        insert_buffer -buffer_cell $cell -load_pins $loads \
            -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
            -buffer_name eco_clock_$clock_buffers -net_name eco_clock_net_$clock_buffers
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
        lappend new_cells [sta::sta_to_db_inst $buffer]
        utl::info FLW 973 [format "ECO: %s, %d clock pins, worst %.1f ps." $name $count \
            [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]]
    }

    # HOLD AGAIN
    # The edits above delay some clocks and give some nets new loads, and either can take another path under
    # the target. Each net that the edits touched is laid anew by the router, which can make it lighter than
    # the extraction that the timer still reads for it: on T22 a register's output net came out at 9.3 fF
    # against 16.0 fF once a delay cell took one of its loads, and the register's other path lost 23 ps of
    # hold at FF (runs S10 and E18). Paths through such a net therefore get a wider target here, unless their
    # endpoint was given delay cells above.
    set wide_target [expr {[env_var_exists_and_non_empty ECO_REROUTED_HOLD_TARGET] ? $::env(ECO_REROUTED_HOLD_TARGET) : 30.0}]
    set rerouted {}
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [dict exists $nets_before [$net getName]]} {
                dict set rerouted [$net getName] 1
            }
        }
    }
    utl::info FLW 975 "ECO: [dict size $rerouted] nets of the design touched, hold target $wide_target ps through them."
    insert_delay_cells [hold_endpoints $hold_target $wide_target $rerouted $endpoints]

    # PLACEMENT
    # Every old cell is locked, so that only the new ones move, and placed again afterwards.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {60 20}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # TOUCHED NETS
    # The nets on the new cells' pins are the only ones that changed: their wires go, the rest stay. The
    # incremental global route then plans these nets alone around the others' wires. Reading the flow's
    # route.guide first would have it save every net's guides again (30,724 changed in a probe).
    set touched {}
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
                lappend touched $net
            }
        }
    }
    set file [open $results/7_eco_touched.txt w]
    foreach net $touched {
        puts $file [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    close $file
    utl::info FLW 958 "ECO: wires of [llength $touched] nets removed for routing."
    global_route -end_incremental -verbose

    write_db $results/7_eco_edit.odb
    exit
}

# ROUTE STEP
read_db $results/7_eco_edit.odb
set block [ord::get_db_block]
set rerouted {}
set file [open $results/7_eco_touched.txt]
while {[gets $file name] >= 0} {
    dict set rerouted $name 1
}
close $file

# DETAILED ROUTING
# The router also rewrites untouched neighbours of the new wires and can move one (a clock net in run E10),
# which the check below stops on. Clock nets held as special wires crashed it or came back changed (runs E11
# and E12). It can also stop on a pin without an access point (DRT-1231) on a net that was not touched. That
# net is listed in 7_eco_no_access.txt and the step ends, to run again in a new session in which the listed
# nets lose their wires before routing. Routing again in the session that stopped left 1,701 violations
# that no later iteration changed (run T24).
set no_access_file $results/7_eco_no_access.txt
if {[file exists $no_access_file]} {
    set file [open $no_access_file]
    while {[gets $file name] >= 0} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 965 "ECO: net $name of $no_access_file not found."
        }
        dict set rerouted $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        utl::info FLW 959 "ECO: wires of $name removed, its pin had no access point."
    }
    close $file
}

set droute_args {}
append_env_var droute_args dbProcessNode -db_process_node 1
append_env_var droute_args OR_SEED -or_seed 1
append_env_var droute_args OR_K -or_k 1
append_env_var droute_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var droute_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var droute_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var droute_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend droute_args -verbose 1
set route_start [clock seconds]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt {*}$droute_args} message]
set output [utl::teeStringEnd]
if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
        error $message
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        error $message
    }
    set file [open $no_access_file a]
    puts $file [[$iterm getNet] getName]
    close $file
    set file [open $results/7_eco_restart w]
    puts $file $pin_name
    close $file
    utl::error FLW 976 "ECO: no access point at $pin_name; the route step runs again without the wires of [[$iterm getNet] getName]."
}

# Violations left after the router's last iteration fail the stage here, not at sign-off.
set file [open $::env(REPORTS_DIR)/7_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations > 0} {
    utl::error FLW 977 "ECO: $violations routing violations left ($::env(REPORTS_DIR)/7_eco_drc.rpt)."
}
utl::info FLW 960 "ECO: detailed routing took [expr {[clock seconds] - $route_start}] s."

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# WIRES AFTER
set moved {}
set moved_clocks {}
set checked 0
set clocks 0
set file [open $results/7_eco_wires_before.txt]
while {[gets $file line] >= 0} {
    lassign [split $line] name type encoded shapes
    if {$type eq "CLOCK"} {
        incr clocks
    }
    if {[dict exists $rerouted $name]} {
        continue
    }
    incr checked
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend moved $name
        if {$type eq "CLOCK"} {
            lappend moved_clocks $name
        }
        continue
    }
    lassign [wire_checksums $net] encoded_now shapes_now
    if {$shapes_now ne $shapes} {
        lappend moved $name
        if {$type eq "CLOCK"} {
            lappend moved_clocks $name
        }
    }
}
close $file
utl::info FLW 961 "ECO: [dict size $rerouted] nets routed again; of the $checked others, [llength $moved] changed shape, [llength $moved_clocks] of them among the $clocks clock nets."
if {[llength $moved] > 0} {
    utl::warn FLW 962 "ECO: changed without being touched: [lrange $moved 0 19]"
}
# The router may rip up and rewrite a few neighbours of the new wires, clock nets among them (run E10: one of
# 1,798). Those are listed and sign-off times them as routed. A change to more than 1% of the clock nets
# means the tree itself was routed again, and the stage stops.
if {[llength $moved_clocks] > 0} {
    utl::warn FLW 964 "ECO: wires of [llength $moved_clocks] clock nets changed: [lrange $moved_clocks 0 9]"
}
if {[llength $moved_clocks] > 0.01 * $clocks} {
    write_db $results/6_1_fill-failed.odb
    utl::error FLW 963 "ECO: wires of [llength $moved_clocks] of $clocks clock nets changed."
}

# RESULTS
# Written as the fill stage of the ECO's own folder, where the flow's final report and GDS steps finish it.
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

# EXTRACTION AGAIN
load_timing
extract $results/7_eco_after.spef
read_spef -corner slow $results/7_eco_after.spef
read_spef -corner fast $results/7_eco_after.spef
report_eco after
