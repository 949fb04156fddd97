# UNITS
# Times in ps and capacitances in fF, as in the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow reads this file without it and gets the functional
# clocks with scan_en left free, so that placement and repair also see the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "sandpoint_link.sdc: unknown mode $mode"
}

# PORT GROUPS
set clock_ports [get_ports {core_clk tx_clk rx_clk}]
set reset_ports [get_ports {core_rst_n tx_rst_n rx_rst_n}]
set phy_in      [get_ports {rx_data[*]}]
set phy_out     [get_ports {tx_data[*]}]
set core_in     [get_ports {txc_valid txc_word[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set core_out    [get_ports {rxc_valid rxc_word[*] txc_credit link_up link_cause[*] cfg_rvalid cfg_rdata[*]}]
set scan_in     [get_ports {scan_in[*]}]
set scan_out    [get_ports {scan_out[*]}]

# CLOCKS
if {$mode eq "shift"} {
    # The top's clock muxes put scan_clk on all three clock pins.
    create_clock -name scan_clk -period 10000 $clock_ports
    set_clock_uncertainty -setup 75 [get_clocks scan_clk]
} else {
    create_clock -name core_clk -period 941 [get_ports core_clk]
    create_clock -name rx_clk -period 2499 [get_ports rx_clk]
    create_clock -name tx_clk -period 2500 [get_ports tx_clk]
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
    set_clock_uncertainty -setup 75 [get_clocks {rx_clk tx_clk}]
}

# Once the tree is built, the flow also times the shift mode's scan_clk on all three pins, so that hold is
# repaired on paths between the functional domains, which share one clock in shift.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$mode eq "flow" && $tree_built && ![info exists ::timing_view]} {
    create_clock -name scan_clk -period 10000 -add $clock_ports
    set_clock_uncertainty -setup 75 [get_clocks scan_clk]
    set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
        -group [get_clocks {core_clk rx_clk tx_clk}]
}
set_clock_uncertainty -hold 10 [all_clocks]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# FANOUT IN THE FLOW
# The buffer read muxes' select bits each fan out to some 200 pins. Runs L19 and L20 put 106 of them on one
# BUFx10 in a 13 um square of the RX read mux, which no slew repair split at a margin of 15% or 25%, and the
# routed net reached 353 ps of slew at FF against the 320 ps limit. The flow's repair therefore splits every
# net at 64 loads.
if {$mode eq "flow"} {
    set_max_fanout 64 [current_design]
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
# The block's timing views are written without the driving cell, which the timing model would count into
# every arc; the top applies its own.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
    set tester [at_mean_arrival scan_clk]
    set data_in [concat $reset_ports $phy_in $core_in $scan_in]
    set data_out [concat $phy_out $core_out $scan_out]
    set_input_delay {*}$tester -max 3000 $data_in
    set_input_delay {*}$tester -min 0 $data_in
    set_output_delay {*}$tester -max 3000 $data_out
    set_output_delay {*}$tester -min 0 $data_out
} else {

    # PHY RX
    # Data is valid 200 to 1000 ps after rx_clk at the top's pin, and passes the top's strip buffer under
    # that pin, up to 30 ps at the slow corner. The top's clock mux and wire delay the clock at our pin by
    # up to 50 ps, which we take off the early edge and leave as margin on the late one.
    set_input_delay -clock rx_clk -max 1030 $phy_in
    set_input_delay -clock rx_clk -min 150 $phy_in

    # PHY TX
    # The PHY samples 1100 ps before the next tx_clk edge at the top's pin. Our tx_clk pin sees that edge
    # 350 ps later, through the top's share of the tree, and the top's strip buffer under the pin takes up
    # to 30 ps, so the budget at our pin is 1480 ps.
    set_output_delay -clock tx_clk -max 1480 $phy_out
    set_output_delay -clock tx_clk -min 0 $phy_out

    # CORE SIDE
    # The top takes 565 ps of the 941 ps cycle on each side of the boundary. Inputs go straight to port
    # registers and outputs leave from registers, so our part is one register and the pin's buffers.
    set core [at_mean_arrival core_clk]
    set_input_delay {*}$core -max 565 $core_in
    set_input_delay {*}$core -min 0 $core_in
    set_output_delay {*}$core -max 565 $core_out

    # The top taps our core_clk pin for the slow view, where our tree takes 207 ps; at the fast corner it
    # takes 126 ps while the top's wires scale less, so our outputs launch about 15 ps early there. The top's
    # 100 ps skew at SS is about 70 ps at FF, of which up to 35 ps can fall between the tap and a capturing
    # register. The outputs therefore hold 50 ps past the edge, so that the padding lands here and not in the
    # top's channels.
    set_output_delay {*}$core -min -50 $core_out

    # RESETS
    # A raw reset pin is sampled by the first stage of its reset synchronizer like any asynchronous input.
    # Each has its own clock for reference only, because the bound ignores it.
    foreach {port clock} {core_rst_n core_clk tx_rst_n tx_clk rx_rst_n rx_clk} {
        set_input_delay -clock $clock 0 [get_ports $port]
    }
    set_max_delay 850 -ignore_clock_latency -from $reset_ports
    set_false_path -hold -from $reset_ports -to [get_clocks {core_clk rx_clk tx_clk}]

    # SCAN PORTS OUTSIDE SHIFT
    # scan_in reaches only the scan inputs of the chain heads and scan_out only the lockup latches, and
    # neither carries data while scan_en is 0, so they have no budget here. They are timed against the
    # mean arrival of core_clk and bounded like a crossing, because a chain may run on another clock.
    set_input_delay {*}$core 0 $scan_in
    set_output_delay {*}$core 0 $scan_out
    set_max_delay 850 -ignore_clock_latency -from $scan_in
    set_max_delay 850 -ignore_clock_latency -to $scan_out

    # SHIFT HOLD AT THE PORTS IN THE FLOW
    # With the tree built, the flow also holds every data port to the tester's early edge on scan_clk, so
    # that shift-mode hold at the ports is repaired with the functional paths. Setup against scan_clk has
    # 3 ns of budget in a 10 ns cycle and is left to sign-off.
    if {$mode eq "flow" && $tree_built && ![info exists ::timing_view]} {
        set tester [at_mean_arrival scan_clk]
        set_input_delay {*}$tester -min 0 -add_delay [concat $reset_ports $phy_in $core_in $scan_in]
        set_output_delay {*}$tester -min 0 -add_delay [concat $phy_out $core_out $scan_out]
    }

    # CROSSINGS
    # Every path between two of the asynchronous clocks ends on a synchronizer or on buffer storage that a
    # synchronized pointer qualifies, so it is bounded like a Gray pointer bit and has no hold check.
    foreach {launch capture} {rx_clk core_clk core_clk rx_clk core_clk tx_clk tx_clk core_clk} {
        set_max_delay 850 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }

    # GRAY POINTERS
    # The registers that feed a synchronizer's first stage: the Gray pointer bits of both buffers and the
    # flush and status handshakes. Each is bounded from its own register, so that the Gray-bus report
    # finds the paths by these pins. The flow leaves this out and keeps the equal bound between the
    # clocks, because its scan swap replaces these registers after the floorplan and would leave the
    # exception empty.
    if {$mode eq "func"} {
        set first_stages {}
        set pointer_bits {}
        foreach stage [get_cells -filter "ref_name =~ *DFF* || ref_name =~ SDFH*" *.stage1*] {
            set data [get_pins [get_full_name $stage]/D]
            set sources [get_fanin -to $data -startpoints_only -only_cells]
            set registers [get_cells -quiet -filter "ref_name =~ *DFF* || ref_name =~ SDFH*" $sources]
            if {[llength $registers]} {
                lappend first_stages $stage
                lappend pointer_bits {*}$registers
            }
        }
        set_max_delay 850 -ignore_clock_latency -from $pointer_bits -to $first_stages
    }
}
