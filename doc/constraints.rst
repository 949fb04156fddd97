Constraints and floorplan
=========================

Sandpoint-D2D is timed at two levels. The link partition ``sandpoint_link`` is hardened once and placed four
times, and the top ``sandpoint`` times it through the views written from its layout. Each level has one SDC
(``constraints/sandpoint_link.sdc`` and ``constraints/sandpoint.sdc``), in ps and fF, that serves both
sign-off modes and the flow. This note derives the partition's port budgets from the top's, and the
partition outline from its first synthesis.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - setup uncertainty (ps)
     - hold uncertainty (ps)
     - modes
   * - ``core_clk``
     - 941
     - 30
     - 10
     - func
   * - ``rx_clk`` (partition), ``rx_clk0`` to ``rx_clk3`` (top)
     - 2499
     - 75
     - 10
     - func
   * - ``tx_clk``
     - 2500
     - 75
     - 10
     - func
   * - ``scan_clk``
     - 10000
     - 75
     - 10
     - shift

Sign-off sets ``SIGNOFF_MODE``. In ``func`` the SDC holds ``scan_en`` at 0 and in ``shift`` at 1. At the
partition, ``shift`` creates ``scan_clk`` on all three clock pins, because the top's clock muxes put it
there. The flow reads the same file without ``SIGNOFF_MODE`` and gets the functional clocks with
``scan_en`` left free, so that placement and hold repair also see the scan paths. At the top the flow
mode adds ``scan_clk`` behind the six muxes, physically exclusive with the functional clocks. Once the tree
is built, the flow at both levels also holds every data port to the tester's early edge on ``scan_clk``
(a minimum delay of 0 against the mean scan_clk arrival), so that the repairs and the top's ECO see the
shift-mode hold at the ports that sign-off times.

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. Cells and nets carry 5% early and late
derates, and the SRAMs, which have a typical view only, carry 10%.

Partition port budgets
----------------------

The top's budgets are given at its pins. We move them to the partition's pins as follows.

PHY RX
   The top's ``rx_dataN`` is valid 200 to 1000 ps after ``rx_clkN`` at the top's pin. The data pin of the
   partition lies about 4 um below the top's pin, and the data passes the top's buffer in the PHY port strip
   between them, which takes up to 30 ps at SS (BUFx2 with 4 um of wire and the partition's pin). The clock
   reaches the partition's pin through the top's clock mux and its wire, which we allow up to 50 ps. That
   delay helps setup and costs hold, so the partition takes 1030 ps max and 150 ps min against its own
   ``rx_clk`` pin, with no credit taken for the strip buffer's delay on the early edge.

PHY TX
   The PHY samples ``tx_dataN`` 1100 ps before the next ``tx_clk`` edge at the top's pin. The partition's
   ``tx_clk`` pin sees that edge after the top's share of the tree, 350 ps by the plan, and the strip buffer
   under the top's pin takes up to 30 ps, so the output delay against the partition's pin is
   1100 + 350 + 30 = 1480 ps. The minimum stays at 0, which is 350 ps stricter than the PHY needs. If the top's tree comes out shorter than 350 ps, the top's flat timing shows the
   loss.

Core side
   Every core-side path crosses the boundary between a register at the top and a register at the
   partition's port. Of the 941 ps cycle less 30 ps of uncertainty, the top takes 565 ps on either side,
   because its side can run up to 300 um (the sprayer, ``ctrl_gen`` and ``config`` sit at the east end,
   link 0 at the west end). The partition keeps 346 ps for one clock-to-output and the pin's buffers, or
   the pin's buffers and a setup time. The input minimum is 0 against the mean clock arrival, so the
   partition holds its own port registers. The outputs carry a hold budget: the top taps the partition's
   ``core_clk`` pin for the slow view, where the partition's tree takes 207 ps, and at FF that tree takes
   126 ps while the top's wires scale less, so the outputs launch about 15 ps early there. The top's 100 ps
   of skew at SS is about 70 ps at FF, of which up to 35 ps can fall between the tap and a capturing
   register. The outputs therefore hold 50 ps past the edge (a minimum output delay of -50 ps), so that the
   padding lands inside the partition and not in the top's channels.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - min (ps)
     - max (ps)
     - counted from
   * - ``rx_data``
     - in
     - ``rx_clk``
     - 150
     - 1030
     - clock pin
   * - ``tx_data``
     - out
     - ``tx_clk``
     - 0
     - 1480
     - clock pin
   * - ``txc_*``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - ``core_clk``
     - 0
     - 565
     - mean register arrival
   * - ``rxc_*``, ``txc_credit``, ``link_*``, ``cfg_rvalid``, ``cfg_rdata``
     - out
     - ``core_clk``
     - -50
     - 565
     - mean register arrival
   * - every data port, shift mode
     - in, out
     - ``scan_clk``
     - 0
     - 3000
     - mean register arrival

The top's own budgets are the specification's: ``rx_dataN`` 200/1000 ps and ``tx_dataN`` 1100 ps against
the clock pins, the fabric port 380 ps in and 400 ps out against the mean arrival of ``core_clk``, and
3 ns on every data port in shift mode.

The reference for a mean-arrival budget is the register clock pin whose arrival lies nearest the mean
(sign-off's ``at_mean_arrival``). At the top that mean covers the top's own registers and SRAMs, because the
partitions are Liberty views. Flat over both levels the same rule would also average the partitions'
registers and pick another pin, which moved the shift-mode input budget by up to 45 ps in run S7. The
flat scripts therefore take the pin that sign-off chose for each clock from its applied constraints
(``timing/MODE/CORNER/effective.sdc`` of the top's run) and fail when that file or pin is missing, so
flat timing and sign-off judge the ports against the same edge.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - where
     - reason
   * - ``set_max_delay 850 -ignore_clock_latency`` and ``set_false_path -hold`` between each pair of
       asynchronous clocks
     - partition, flow and func
     - every crossing ends on a synchronizer or on buffer storage that a synchronized pointer qualifies
   * - the same bound from each register that feeds a synchronizer's first stage to that stage
     - partition, func
     - the Gray pointer bits, found by query; the flow keeps only the bound between clocks, because the
       scan swap replaces those registers after the floorplan
   * - ``set_max_delay 850`` and no hold check from the raw reset pins
     - both levels
     - asynchronous inputs sampled by a reset synchronizer
   * - ``set_max_delay 850`` from ``scan_in`` and to ``scan_out``, delays of 0 against ``core_clk``
     - partition, flow and func
     - the scan ports carry no data while ``scan_en`` is 0, and a chain may run on another clock; the
       bound exempts them from a port budget in func
   * - ``set_max_delay 850`` from ``scan_in``, counted from ``core_clk``'s port, and no hold check from it
       to the functional clocks; ``set_max_delay 850`` to ``scan_out``
     - top, flow and func
     - as at the partition. Counted from the mean register arrival (about 650 ps), the bound left about
       190 ps for the wire from the south-edge pins to chain heads up to 150 um away (run T22). No SI pin
       is sampled while ``scan_en`` is 0: ``make flat-timing`` proves on both levels' netlists that every
       SDFH's SE comes from ``scan_en`` through buffers only and reads 0 in func, and fails otherwise.
       Shift mode times ``scan_in`` both ways against the tester
   * - ``set_max_delay 850`` and no hold check through the ``u_link*/scan_in`` pins whose chain changes
       clock there (every rx chain, and the tx chains at ``u_link0``), found by the clock pin that times
       each pin
     - top, func
     - a chain hand-off crosses trees through a lockup latch and carries no data in func; hand-offs within
       one clock stay timed
   * - ``set_case_analysis`` on ``scan_en``, and a false path from it in the flow
     - both levels
     - the tester changes ``scan_en`` only while every clock is stopped
   * - ``set_false_path -hold`` from every register to the D pin of every scan flip-flop (SDFH)
     - both levels, shift
     - with ``scan_en`` at 1 the flop samples SI, never D, but the Liberty keeps one unconditioned hold
       check on D that the timer applies. ``make flat-timing`` proves on both levels' netlists that every
       SDFH's SE is driven from ``scan_en`` through buffers only and reads 1 in shift, and fails otherwise

Partition outline
-----------------

The outline is sized so that the final placed cells, after the clock tree and timing repair, fill 58% of
the core. We project that area from the synthesis of the full RTL (``EB_DEPTH`` 12, slow corner, LVT).

.. list-table::
   :header-rows: 1

   * - step
     - area (um2)
     - note
   * - synthesized cells
     - 2766.9
     - 18,693 cells, of which 5,495 flip-flops (58% of the area)
   * - scan swap
     - +400.6
     - 5,495 x 0.0729 um2 (SDFHx1 over DFFHQNx1), +14.5%
   * - after scan
     - 3167.5
     -
   * - clock tree and repair
     - +475.1
     - +15%
   * - projected final cells
     - 3642.6
     -
   * - core at 58%
     - 6280.4
     - 79.2 um square

The core is 79.056 um by 79.38 um (6275 um2), on whole sites and rows, with a 1.08 um margin on every
side for the pins, so the die is 81.216 um by 81.54 um. The die width is a multiple of 0.432 um, so that
the partition's M3 and M5 tracks and sites fall on the top's when it is placed on the 0.144 um grid. At
placement the cells fill 51.1% of this core; the check in CI projects that by the same 15% (58.8%) and
holds it to 58 +/- 4%. The outline must be derived again if ``EB_DEPTH`` or the RTL changes the synthesized area
by more than a few percent.

Partition pins are on M5 only, at the north and south edges.

.. list-table::
   :header-rows: 1

   * - edge
     - span (fraction of the width)
     - pins
   * - north
     - 0 to 0.5
     - ``rx_data[159:0]``, bit 0 at the west
   * - north
     - 0.5 to 1
     - ``tx_data[159:0]``
   * - south
     - 0 to 0.40
     - ``rxc_valid``, ``rxc_word``
   * - south
     - 0.42 to 0.60
     - ``rx_clk``, ``rx_rst_n``, status, configuration, ``core_clk``, ``core_rst_n``, scan, ``tx_rst_n``,
       ``tx_clk``
   * - south
     - 0.62 to 1
     - ``txc_valid``, ``txc_word``, ``txc_credit``

The RX path runs from the north-west pins down to the ``rxc`` pins and the TX path from the ``txc`` pins
up to the north-east, so the pins alone pull each path into its half. No region guide is used.

Top floorplan
-------------

The top is 400.032 um by 200.07 um. The four partitions sit along the north edge, 1.6 um below it, west
to east, at a pitch of 93.168 um, which leaves 11.952 um channels. Macro corners are snapped to 0.144 um
across, where the M3 and M5 tracks of both levels line up, and to 0.192 um up, where the M4 and M6
tracks do. Each ``rx_dataN`` and ``tx_dataN`` pin stands straight above the
partition pin it feeds. The fabric pins take the north edge east of link 3, ``rx_clkN`` sits over the
middle of its partition, ``tx_clk`` over the channel between link 1 and link 2, and the core clock,
scan clock, resets and scan pins at the centre of the south edge.

Each bank lies under the west half of its partition, 10 um below it: the 256x128 SRAM mirrored with its
pins facing east, a 10 um logic channel for the arrival register, and the 256x32 SRAM facing west. The
in-flight store's two SRAMs stand against the east edge under the fabric pins, facing west. Macros are
placed by ``flow/sandpoint/macros.tcl`` on the track grid with a 2 um halo, and soft blockages keep the
placer out of the channels between partitions and 5 um below their mouths.

Power grid
----------

The partition's grid stops at M5: rails on M1 and M2, and upright M5 straps 0.12 um wide at a 2.976 um
pitch, which are also its supply pins. Its share of the static IR drop is 0.5%, fed at those pins.

The top's grid adds M5 and M6 straps at a 5.4 um pitch and M7 straps 0.544 um wide at 10.8 um, which
carry the bump current. The M6 straps cross the partitions and land on their M5 pins. Over the SRAMs,
whose bank pairs are the densest load, a grid of their own doubles the M5 straps (2.7 um pitch) and
lands them on the SRAMs' M4 supply pins; the core grid's M6 and M7 cross the SRAMs above it. The M6 to M7
vias have a cut pitch of 0.078 um, because pdngen's default cut spacing breaks the V6 rule.

Scan
----

Each level has eight chains, stitched by location after global placement and cut by clock domain. The
chains go to the domains in proportion to their flip-flops, at least one each, and each domain is cut
into near-equal runs of a serpentine order (5.4 um bands, alternating west to east and east to west).
Every chain ends on a ``DLLx1`` lockup latch on its last flip-flop's clock, so the next segment, on
another tree, gets half a shift cycle of hold margin, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - partition domain
     - flip-flops per chain (partition)
   * - 0 to 2
     - ``core_clk``
     - 803
   * - 3 to 6
     - ``rx_clk``
     - 686 or 687
   * - 7
     - ``tx_clk``
     - 341

At the top, chain k runs from ``scan_in[k]`` through an eighth of the top's own flip-flops, a lockup
latch on ``core_clk``, and then through ``u_link0`` to ``u_link3``, to ``scan_out[k]``. The longest
chain therefore shifts one eighth of the top's flip-flops plus four times 803.
