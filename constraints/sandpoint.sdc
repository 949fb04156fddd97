# UNITS
# Times in ps and capacitances in fF, as in the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow reads this file without it and gets the functional
# clocks and scan_clk together, with scan_en left free, so that placement and repair also see the shift
# paths and the chain hand-offs between the partitions.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "sandpoint.sdc: unknown mode $mode"
}

# PORT REFERENCE
# Port budgets count from the clock arrival at a register near the mean of the top's registers. Flat
# timing of both levels sets port_reference to the register that sign-off chose for the top, since the
# mean over the partitions' registers as well would pick another and move every port budget.
proc port_reference {clock} {
    if {[info exists ::port_reference($clock)]} {
        return [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
    }
    return [at_mean_arrival $clock]
}

# PORT GROUPS
set reset_ports [get_ports {core_rst_n tx_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set phy_in      [get_ports {rx_data0[*] rx_data1[*] rx_data2[*] rx_data3[*]}]
set phy_out     [get_ports {tx_data0[*] tx_data1[*] tx_data2[*] tx_data3[*]}]
set fabric_in   [get_ports {fin_valid fin_flit[*] fout_ready fout_credit}]
set fabric_out  [get_ports {fin_ready fin_credit fin_cfg_credit fout_valid fout_flit[*]}]
set scan_in     [get_ports {scan_in[*]}]
set scan_out    [get_ports {scan_out[*]}]
set sram_cells  [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set chain_entry [get_pins {u_link*/scan_in[*]}]

# CLOCKS
if {$mode ne "shift"} {
    create_clock -name core_clk -period 941 [get_ports core_clk]
    create_clock -name tx_clk -period 2500 [get_ports tx_clk]
    foreach index {0 1 2 3} {
        create_clock -name rx_clk$index -period 2499 [get_ports rx_clk$index]
    }
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
    set_clock_uncertainty -setup 75 [get_clocks {tx_clk rx_clk*}]
}
if {$mode ne "func"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 75 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 10 [all_clocks]

# Each clock mux passes either its functional clock or scan_clk, never both at once.
if {$mode eq "flow"} {
    set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
        -group [get_clocks {core_clk tx_clk rx_clk*}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE
# The tester changes scan_en only while every clock is stopped, so it is held constant in each sign-off
# mode and has no timed path of its own in the flow.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_input_delay -clock core_clk 0 [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# BOUNDARY CONDITIONS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SCAN FLIP-FLOP DATA PINS IN SHIFT
# With scan_en held at 1 a scan flip-flop samples SI, never D. SDFH's Liberty keeps one hold check on D with
# no condition, which OpenSTA times although SE is 1, so shift hold is taken off the paths from registers to
# every SDFH D pin. make flat-timing proves on the netlists of both levels that each SDFH's SE comes from
# scan_en through buffers only and reads 1 in shift, and fails otherwise. Paths from the ports keep their
# hold check, so that every port stays timed both ways. Before the scan swap there is no SDFH to match.
if {$mode eq "shift"} {
    set scan_data {}
    foreach flop [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *] {
        lappend scan_data [get_pins "[get_full_name $flop]/D"]
    }
    if {[llength $scan_data]} {
        set_false_path -hold -from [all_registers] -to $scan_data
    }
}

# SHIFT MODE PORTS
# The tester's budget of 3 ns on every data port, inputs and outputs alike.
if {$mode eq "shift"} {
    set tester [port_reference scan_clk]
    set data_in [concat $reset_ports $phy_in $fabric_in $scan_in]
    set data_out [concat $phy_out $fabric_out $scan_out]
    set_input_delay {*}$tester -max 3000 $data_in
    set_input_delay {*}$tester -min 0 $data_in
    set_output_delay {*}$tester -max 3000 $data_out
    set_output_delay {*}$tester -min 0 $data_out
} else {

    # PHY RX
    # Against rx_clkN at its pin: the PHY adapter launches on the forwarded clock.
    foreach index {0 1 2 3} {
        set_input_delay -clock rx_clk$index -max 1000 [get_ports "rx_data$index\[*\]"]
        set_input_delay -clock rx_clk$index -min 200 [get_ports "rx_data$index\[*\]"]
    }

    # PHY TX
    set_output_delay -clock tx_clk -max 1100 $phy_out
    set_output_delay -clock tx_clk -min 0 $phy_out

    # FABRIC PORT
    set core [port_reference core_clk]
    set_input_delay {*}$core -max 380 $fabric_in
    set_input_delay {*}$core -min 0 $fabric_in
    set_output_delay {*}$core -max 400 $fabric_out
    set_output_delay {*}$core -min 0 $fabric_out

    # RESETS
    # Raw reset pins go to the first stage of a reset synchronizer, at the top or inside a partition, and
    # are bounded like any asynchronous input. Each has its own clock for reference only.
    foreach {port clock} {core_rst_n core_clk tx_rst_n tx_clk rx_rst_n0 rx_clk0 rx_rst_n1 rx_clk1 \
                          rx_rst_n2 rx_clk2 rx_rst_n3 rx_clk3} {
        set_input_delay -clock $clock 0 [get_ports $port]
    }
    set_max_delay 850 -ignore_clock_latency -from $reset_ports
    set_false_path -hold -from $reset_ports

    # SCAN PORTS OUTSIDE SHIFT
    # scan_in reaches only the scan inputs of the chain heads and scan_out only a partition's lockup
    # latch, and neither carries data while scan_en is 0, so they have no budget here. Both are bounded
    # like a crossing, because a chain may end on another clock. scan_in is counted from core_clk's port,
    # as the resets are: counted from the mean register arrival, the bound left about 190 ps for the
    # wire from the south-edge pins to chain heads up to 150 um away (run T22). It has no hold check
    # against the functional clocks, since every SE reads 0 here (proved by make flat-timing).
    set_input_delay -clock core_clk 0 $scan_in
    set_output_delay {*}$core 0 $scan_out
    set_max_delay 850 -ignore_clock_latency -from $scan_in
    set_max_delay 850 -ignore_clock_latency -to $scan_out
    set_false_path -hold -from $scan_in -to [get_clocks {core_clk tx_clk rx_clk*}]

    # SHIFT HOLD AT THE PORTS IN THE FLOW
    # With the tree built, the flow also holds every data port to the tester's early edge on scan_clk, as
    # the partition's flow does, so that shift-mode hold at the ports is repaired with the functional
    # paths. Setup against scan_clk has 3 ns of budget in a 10 ns cycle and is left to sign-off.
    if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built
        && ![info exists ::timing_view]} {
        set tester [port_reference scan_clk]
        set_input_delay {*}$tester -min 0 -add_delay [concat $reset_ports $phy_in $fabric_in $scan_in]
        set_output_delay {*}$tester -min 0 -add_delay [concat $phy_out $fabric_out $scan_out]
    }

    # CHAIN HAND-OFFS
    # A chain enters each partition on a tree of its own, from a lockup latch on the tree before it.
    # Nothing is shifted in func, but a hand-off that crosses clocks is bounded like a crossing, with no
    # hold check. The clock pin that times a partition's scan input tells its chain's domain: rx chains
    # cross at every partition, tx chains only from the top's core_clk segment into u_link0, and core
    # chains never.
    set crossing_entries {}
    foreach pin $chain_entry {
        set domain ""
        foreach edge [get_timing_edges -to $pin] {
            if {[regexp {/(core_clk|tx_clk|rx_clk)$} [get_full_name [get_property $edge from_pin]] -> domain]} {
                break
            }
        }
        set first [string match u_link0/* [get_full_name $pin]]
        if {$domain eq "rx_clk" || ($first && $domain eq "tx_clk")} {
            lappend crossing_entries $pin
        }
    }
    if {[llength $crossing_entries]} {
        set_max_delay 850 -ignore_clock_latency -through $crossing_entries
        set_false_path -hold -through $crossing_entries
    }
}
