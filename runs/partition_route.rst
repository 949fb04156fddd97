Partition to GDS and its first sign-off runs
=============================================

The partition was taken from placement through the tree, global and detailed routing, fill and GDS
(``make link-final``, 8 threads), its timing and abstract views were written one corner a session
(``make link-abstract``), and the whole sign-off ran on the result (``signoff run
signoff/sandpoint_link.toml -j 4``). Figures below are from the sign-off reports.

Run L4 (commit 41860cf)
-----------------------

Routing was clean at the first try: no global overflow (M2 39.6%, M3 44.9% of the resources) and no
detailed-route violation after the repair passes. Setup met at every corner (+8.2 ps at SS on core_clk). Seven
checks failed::

    FAIL  structure    fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup0, ...
    FAIL  equiv        fail registers: 5506 of 5509 registers' next states differ from the synthesised netlist
    FAIL  crossings    fail unlisted/func: 3539 crossings with no [[crossing]] entry
    FAIL  electrical   fail slew/func/FF: 8 pins over; worst _21408_/A 0.323 ns (at most 0.32)
                       fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_in[3], ...
    FAIL  slack        fail hold/shift/SS: -0.055907 ns, u_tx_buffer.flush_ack$_SDFF_PP0_/QN to
                       u_tx_buffer.u_sync_flush_ack.stage1$_SDFF_PP0_/D; 12 of 11044 endpoints miss
    FAIL  rtl          (as equiv, against the RTL)

- The lockup latches, the scan swap and the crossing schemes were simply not declared to sign-off. We added
  ``[[allow]]`` for ``scan_lockup*``, ``[[inserted]]`` for the scan ports with ``scan_en`` held at 0, and a
  ``[[crossing]]`` entry with a reason for each scheme (synchronizers, reset synchronizers, buffer words qualified
  by a synchronized pointer, the deskew offsets taken on the synchronized lock, and the chain ends).
- Synthesis leaves ``scan_in`` unread and ties ``scan_out`` low, so no port buffer was ever made for them. The
  stitching script now adds a port buffer next to each such pin.
- In shift every register runs on ``scan_clk``, so the paths between the functional domains get a hold check
  that the flow never saw. Once the tree is built the flow now also times ``scan_clk`` on all three clock pins.
- Eight pins missed the fast corner's slew limit by 3 ps, so repair now keeps a 15% slew margin.

The four-state reset simulation of the partition's netlist also failed here: the buffers' core-side pointers
have no reset by design, and the monitor read their ``flushed`` flags in the cycle the pointers were cleared. The
monitor now reads them one cycle after both acknowledges are seen.

Run L5 (commit a0b1b7c)
-----------------------

Everything passed except hold in shift mode at the ports::

    FAIL  slack        fail hold/shift/SS: -0.031528 ns, core_rst_n to u_core_reset.stage1$_DFF_P_/D; 4 of 11046
                       fail output_hold/shift/FF: -0.001964 ns, u_crc_gen.tx_data[16]$_SDFF_PP1_/QN to tx_data[16]

In shift every data port has the tester's 0 ns early edge on ``scan_clk``, which the flow did not carry. The flow
now holds every data port to it once the tree is built, and the reset pins' hold exception names only the
functional clocks.

Run L6 (commit a0b1b7c)
-----------------------

``SIGNOFF PASS sandpoint_link: 26 passed`` (every mode at SS, TT and FF; DRC, LVS, IR drop, gate-level
simulation, coverage and mutants included). This run's figures are in runs/signoff.csv and the README. The
layout picture is runs/img/sandpoint_link_final.png.

.. list-table::
   :header-rows: 1

   * - figure
     - L4
     - L5
     - L6
   * - setup, func SS / TT / FF (ps)
     - +8.2 / +108.4 / +164.4
     - +9.0 / +110.5 / +167.4
     - +9.2 / +110.7 / +167.4
   * - hold, func SS / FF (ps)
     - +19.6 / +4.9
     - +27.6 / +7.4
     - +25.0 / +8.2
   * - hold, shift SS / FF (ps)
     - -55.9 / -40.3
     - -31.5 / -23.8
     - +16.3 / +3.1
   * - cells placed, utilization
     - 21,947, 57.1%
     - 21,920, 56.9%
     - 22,289, 57.4%
   * - wire length, router violations
     - 106,180 um, 0
     - 106,673 um, 0
     - 107,608 um, 0
   * - DRC, LVS
     - pass (16,068 markers in rules that stock blocks break too), pass
     - pass, pass
     - pass, pass
   * - power (workload), IR drop
     - 6.79 mW, 0.108%
     - 6.80 mW, 0.106%
     - 6.90 mW, 0.107%
   * - clock latency core / rx / tx at SS (ps)
     - 230 / 201 / 133
     - 214 / 202 / 125
     - 216 / 206 / 122
   * - failed checks
     - structure, equiv, rtl, crossings, electrical, slack
     - slack
     - none

Run L7 (database of run L6)
---------------------------

The top's sign-off of run T11 failed its ``levels`` check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail sandpoint_link: no run of its own has judged this GDS; see 'signoff help levels'

The partition's ``6_final.gds`` had been written again after run L6 by a later flow call, from the same
database (its hash equals the one that run L6 read) but as a different file. Run L7 is the partition's whole
sign-off on that GDS (``signoff run signoff/sandpoint_link.toml -j 8 --record``, 6 min)::

    SIGNOFF PASS sandpoint_link: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every figure equals run L6's (runs/signoff.csv is unchanged by its record): setup +9.2 / +110.7 / +167.4 ps
func SS/TT/FF, hold func +25.0 / +8.2 ps, shift +16.3 / +3.1 ps, skew 123.3 ps, IR 0.107%, 6.90 mW.
