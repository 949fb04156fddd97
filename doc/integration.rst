Sandpoint-D2D integration notes
===============================

Sandpoint-D2D is delivered as one hard macro, ``sandpoint``, 400.032 x 200.07 um, with its four link partitions
inside. Each compute die places four copies, one at each die-to-die edge, with the north edge of the macro
facing the PHY adapter row and the mesh stop. The ports and registers are specified in *Sandpoint-D2D
interface*. The structure, sizes and floorplan are in *Sandpoint-D2D specification*.

Instantiation
-------------

The module is ``sandpoint`` with no parameters, and the four copies on a die are identical. Every output is
driven by a register except ``scan_out``, which comes from the last flip-flop of a chain.

``make handoff`` writes the views into build/handoff from the routed databases and the sign-off runs'
extraction. The top's views are in ``sandpoint/``. The partition's are in ``sandpoint_link/`` under the same
names, because the top's netlist and SPEF stop at the partitions' pins. Its LEF and Liberty are those that the
top was built with.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``sandpoint.gds``
     - the full layout, partitions included (the fakeram SRAMs have no layout of their own)
   * - LEF
     - ``sandpoint.lef``
     - outline, signal pins on M5, VDD and VSS straps on M7, obstructions on M1 to M7
   * - Liberty
     - ``sandpoint_slow.lib``, ``sandpoint_typ.lib``, ``sandpoint_fast.lib``
     - timing model at SS, TT and FF, one corner written per session
   * - netlist
     - ``sandpoint.v``
     - Verilog of the final layout, with the partitions as modules of their own
   * - SPEF
     - ``sandpoint_SS.spef``, ``sandpoint_FF.spef``
     - sign-off's extraction of the final layout, one file per corner and level
   * - SDC
     - ``constraints/sandpoint_func.sdc``, ``constraints/sandpoint_shift.sdc``
     - the block's constraints in each mode, flat on the final netlist

ASAP7 has one set of extraction rules, so the SS and FF parasitics are the same extraction.

The Liberty views are written from the routed top with sign-off's parasitics at their corner, in the flow's
mode, so they carry both the functional clocks and ``scan_clk``, with ``scan_en`` free. The clock insertion
inside the block is folded into every arc, and the clocks have no source latency. The views carry no OCV
derate and no clock uncertainty, and their check arcs are single values for an ideal input edge. Ports are
characterized without a driving cell, so the chip's own driver is timed against the input pin capacitance.

The SDC files contain only SDC commands and name no file, so they read on their own with the cell libraries
and the netlist. The delays of the fabric and scan ports, and of every port in shift mode, are referenced to
the clock pin of the register nearest the mean arrival of its clock (``-reference_pin``), so these files
belong with ``sandpoint.v``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - frequency
   * - ``core_clk``
     - chip core clock
     - 1.0625 GHz
   * - ``tx_clk``
     - local PHY PLL
     - 400 MHz
   * - ``rx_clk0`` to ``rx_clk3``
     - forwarded by the PHY adapter with the data of link N
     - 400 MHz +/-300 ppm
   * - ``scan_clk``
     - tester
     - 100 MHz, used only while ``scan_en`` is 1

The functional clocks are asynchronous to each other, and the block synchronizes every crossing itself. Each
clock must run while its domain is in reset. In mission mode ``scan_en`` is tied to 0 and ``scan_clk`` may be
held low.

The chip's tree sees each clock pin as one sink with the insertion below, which the Liberty views give as
their minimum and maximum clock tree paths (rising edge, ps). They run to the top's registers, the SRAM clock
pins and the partitions' clock pins. The partitions' own trees add to that, and are folded into the arcs.

.. list-table::
   :header-rows: 1

   * - pin
     - SS
     - TT
     - FF
     - spread at SS
   * - ``core_clk``
     - 405 to 815
     - 304 to 612
     - 247 to 500
     - 410
   * - ``tx_clk``
     - 330 to 432
     - 250 to 339
     - 205 to 286
     - 102
   * - ``rx_clk0`` to ``rx_clk3``
     - 62 to 66
     - 45 to 48
     - 35 to 37
     - under 1
   * - ``scan_clk``
     - 194 to 948
     - 145 to 713
     - 117 to 583
     - 754

The table above is run S2's (top T14, partition L9), an estimate since it rests on the SRAMs' typical-only
views; the top's views of later runs are written by ``make handoff`` but were not read into this table.

At the registers themselves, flat over both levels at SS, ``core_clk`` arrives 419.3 to 767.7 ps after its
pin (238.7 to 473.5 ps at FF), ``tx_clk`` 240.5 to 352.2 ps, and each ``rx_clkN`` 182.6 to 232.4 ps after its
partition's pin (``make clock-report`` on run S6, top T19, partition L13; runs/clock_tree.rst). ``core_clk`` is
over the specification's 600 ps and 100 ps of skew, an open item; ``tx_clk`` (73.7 ps of skew) and the rx
clocks (18.0 ps) meet theirs. These figures rest on the SRAMs' typical-only views, so they are estimates.

The fabric port budgets count from the mean arrival of ``core_clk`` at the top's fabric port registers, which
is 556, 408 and 326 ps at SS, TT and FF in run T19 (sign-off's port-skew figures; S2: 571, 429 and 350 ps over
the top's registers). The chip's tree must clock the mesh stop's registers at that arrival. In shift mode the
tester's budgets count from the mean arrival of ``scan_clk``, 712, 535 and 435 ps in run S2.

Resets
------

Each reset is active low and may be asserted and released at any time. It is sampled inside the block by a
synchronizer in its own domain.

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length, with the clock running
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
   * - ``tx_rst_n``
     - 8 ``tx_clk`` cycles
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - 8 cycles of the link's ``rx_clkN``

At power-on, start the clocks, hold every reset low for at least its length, and release them in any order.
The links then train and come up by themselves, and ``fin_ready`` rises at the fourth rising edge of ``core_clk``
at which ``core_rst_n`` is high.

- A tx or rx reset alone loses no flit. The affected links go down, retrain, and the unacknowledged flits are
  sent again.
- A core reset alone restarts the exchange with the far die. Flits held in the block are lost, and the far die
  counts its unacknowledged flits in its ``LOST_FLITS`` register.
- A reset does not take effect while its clock is stopped. A link whose forwarded clock is stopped stays down,
  and comes back by itself once the clock runs.
- ``core_clk`` may be stopped while a tx or rx reset is asserted and released. The affected links go down when
  ``core_clk`` runs again, and retrain as after any tx or rx reset.

Fabric ports
------------

The mesh stop must keep these rules (*Sandpoint-D2D interface*, Fabric ports).

Ingress:

- Raise ``fin_valid`` only while holding a credit of the flit's kind: a data credit for a data flit, a
  configuration credit for a configuration packet.
- While ``fin_ready`` is 0, hold no credits of either kind and keep any offered flit. When it rises, expect 8
  data credits and 2 configuration credits, then one per entry freed.
- For the full rate, launch the next flit within 5 edges of a credit arriving at the mesh stop.

Egress:

- Accept a flit on every cycle that ``fout_valid`` is 1.
- Lower ``fout_ready`` at least 5 cycles before the receiver stops taking flits. Up to 5 flits that the block
  picked before it saw ``fout_ready`` at 0 still arrive, in the 5 cycles after it falls.
- Grant one ``fout_credit`` pulse per free entry of the receive buffer, and at least 12 in all for the full rate.
  Hold out at most 255 credits at once, because the block's 8-bit egress credit count wraps to 0 at 256 and the
  egress stops. The receive buffer therefore has 12 to 255 entries.
- Hold ``fout_ready`` at 0 and grant nothing while the mesh stop's egress receiver is in reset. After that reset,
  and whenever ``fin_ready`` rises after a reset of the block, grant the whole free buffer again.
- Configuration responses (bit 127 set) arrive on the same port, ahead of data.

Both directions resynchronize after a reset of either side. Without contention, an in-order flit leaves at
egress within 7 core cycles of arriving at the core side of its partition.

PHY adapter
-----------

Each link carries one 160-bit word per edge of its clock, in eight lanes of 20 bits that may be skewed by up to
3 words. The block generates and checks training words itself, so the adapter passes words unchanged.

Port budgets
------------

The block is closed against these budgets at its pins, with a ``BUFx4_ASAP7_75t_R`` driver on every input and
5 fF on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - reference
     - budget at the block pin
   * - ``rx_data0`` to ``rx_data3`` [159:0]
     - func
     - rising ``rx_clkN`` at its pin
     - input delay 0.2 ns min, 1.0 ns max
   * - ``tx_data0`` to ``tx_data3`` [159:0]
     - func
     - rising ``tx_clk`` at its pin
     - output delay 1.1 ns max, 0 min
   * - ``fin_valid``, ``fin_flit``, ``fout_ready``, ``fout_credit``
     - func
     - mean ``core_clk`` arrival at the top's registers
     - input delay 380 ps max, 0 min
   * - ``fin_ready``, ``fin_credit``, ``fin_cfg_credit``, ``fout_valid``, ``fout_flit``
     - func
     - mean ``core_clk`` arrival at the top's registers
     - output delay 400 ps max, 0 min
   * - resets
     - func
     - none
     - 850 ps from the pin to the first synchronizer stage, no hold check
   * - ``scan_in``, ``scan_out``
     - func
     - mean ``core_clk`` arrival at the top's registers
     - 850 ps between the pin and the chain's end register, delay 0 for hold
   * - every data port
     - shift
     - mean ``scan_clk`` arrival
     - 3 ns max, 0 min, inputs and outputs

Pin placement
-------------

Every signal pin is on M5 at the die edge, 0.024 um wide. The wide interfaces are on the north edge in the order
of the adapter row and mesh stop, and bit 0 of every bus is its west end.

.. list-table::
   :header-rows: 1

   * - interface
     - pins, west to east
     - edge
     - x (um)
     - pitch (um)
   * - link 0
     - ``rx_data0``, ``rx_clk0``, ``tx_data0``
     - north
     - 1.8 to 81.8
     - 0.24
   * - link 1
     - ``rx_data1``, ``rx_clk1``, ``tx_data1``
     - north
     - 95.0 to 174.9
     - 0.24
   * - transmit clock
     - ``tx_clk``
     - north
     - 181.5
     -
   * - link 2
     - ``rx_data2``, ``rx_clk2``, ``tx_data2``
     - north
     - 188.1 to 268.1
     - 0.24
   * - link 3
     - ``rx_data3``, ``rx_clk3``, ``tx_data3``
     - north
     - 281.3 to 361.3
     - 0.24
   * - fabric port
     - ``fin_valid``, ``fin_flit``, ``fin_ready``, ``fin_credit``, ``fin_cfg_credit``, ``fout_valid``,
       ``fout_flit``, ``fout_ready``, ``fout_credit``
     - north
     - 363.9 to 398.9
     - 0.096 or more
   * - clocks, resets, test
     - ``core_clk``, ``scan_clk``, ``core_rst_n``, ``tx_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - south
     - 192.3 to 207.7
     - 0.62

Each link's pins lie above its partition, with ``rx_clkN`` between the RX and TX rows. The LEF gives each
pin's exact position. VDD and VSS are 37 straps each on M7, 0.544 um wide and 10.8 um apart, across the
core's height, with each VSS strap 0.672 um west of its VDD strap.

Test mode
---------

The tester owns every clock pin, and runs the block in this order:

#. With ``scan_en`` at 0, stop every clock low: ``core_clk``, ``tx_clk``, the four ``rx_clkN`` and
   ``scan_clk``.
#. Raise ``scan_en``, let it settle, and then shift on ``scan_clk`` at up to 100 MHz with the functional clocks
   held low.
#. Stop ``scan_clk`` low, lower ``scan_en``, and give the capture pulses on the functional clocks.
#. Stop the functional clocks low again before the next change of ``scan_en``.

The block's clock multiplexers select ``scan_clk`` while ``scan_en`` is 1. They are plain multiplexers, so they
must never switch between running clocks. While ``scan_en`` is 1, every register is clocked by ``scan_clk``,
with the 3 ns port budgets above. Capture uses the functional clocks and the functional timing.

There are eight chains. Chain k runs from ``scan_in[k]`` through the top's own segment and then through the four
partitions, west to east, to ``scan_out[k]``. A chain may invert, because the ASAP7 scan flip-flop has only an
inverted output. The chain lengths and inversions are measured in the runs, see runs/.

Power
-----

The block has one supply, VDD and VSS. Bumps over it must be at most 50 um apart, and the block's M7 straps run
under each bump pad. The block's static drop is held to 3% per rail, from the feed points on its M7 straps
under the bump pads down to every cell, and the two levels share it as below. A cell inside a partition sees
the top's drop at the partition's pins and the partition's own, so at most 3%. The chip's drop above the M7
straps adds to that. Each of the ten SRAMs counts 3 mW for IR analysis.

.. list-table::
   :header-rows: 1

   * - level
     - share per rail
     - measured over
     - measured (run S2)
   * - top
     - 2.5%
     - the top's grid, from the feed points to its own cells and the partitions' M5 pins, with the partitions'
       current included
     - VDD 2.21%, VSS 2.83% (T14, estimate), an open item
   * - each partition
     - 0.5%
     - the partition's grid, from its M5 pins to its cells
     - 0.107% (L9)

The logic power on the sustained workload is measured in the runs, see runs/.

View checks
-----------

``make handoff`` compares each of the top's Liberty views with the routed top at the same corner
(scripts/compare_views.tcl). The routed database is timed with sign-off's parasitics and the same cell views,
and the view is timed as one instance in a netlist of its own. Both sides read the committed constraints in
the flow's mode, without derates, uncertainty, driving cells or the 850 ps bounds, since the views carry none
of them. Each data port is then given a delay of 0 against each clock at its pin in turn, with the
constraints' 5 fF on the outputs, and the setup and hold slack of every port, clock and data edge is compared.
A check that differs by more than 10 ps, the hold uncertainty of every clock, or that exists on one side only,
fails the target.

On run T28's databases (make signoff S16, ``make handoff`` at commit 3ebffc6) the inputs agree at every corner,
and the outputs do not:

.. list-table::
   :header-rows: 1

   * - corner
     - checks compared
     - input setup and hold
     - output setup, view optimistic by
     - output hold, view optimistic by
     - over 10 ps
   * - SS
     - 12,480
     - within 0.05 ps
     - 0.2 to 13.4 ps
     - -3.7 to 47.4 ps
     - 1,844
   * - TT
     - 12,480
     - within 0.05 ps
     - 0.2 to 14.6 ps
     - -5.3 to 31.2 ps
     - 458
   * - FF
     - 12,480
     - within 0.05 ps
     - 0.2 to 15.4 ps
     - -6.4 to 22.2 ps
     - 130

``make handoff`` therefore fails on the top's outputs, an open item. Both causes are in how OpenSTA writes a
view. Each clock-to-output arc has its latest delay only, so hold at the mesh stop and the PHY adapter is
judged on the late arrival. Each delay table also takes the port buffer's delay at the external load alone,
without the block's own wire to the pin. With no external load, the outputs' setup slack at SS agreed within
0.05 ps on S2's databases (not repeated on T28). Until the views are mended, integration should take the largest figures of the corner off the setup
and hold slack of every path out of the block.

The check was seen to fail on bad input, on S2's views. A copy of the slow view with one setup arc of ``fin_flit[5]`` made
50 ps longer gave one more miss, at -50.0 ps. A slow view written with the ports' driving cell in its
constraints put 12,414 of the 12,496 checks over the tolerance.

These were not compared:

- the partition's views, which sign-off's top run reads as given and does not judge either
- the top's LEF and GDS against each other or the layout database
- the views at an input slew other than an ideal edge, or an output load other than 5 fF
- paths between clocks, and the 850 ps bounds of the reset and scan ports, which the views do not carry
- the SDC files against the committed constraints, beyond being read back alone and naming no path into /opt
  or the build tree

Open items
----------

Open items are listed in the README.
