Top: the tree builder's delay buffers and the partition clock pins (trials C2 to C6)
====================================================================================

Run S9's tree stage (make signoff S9, commit b2266fb, with the clock gate copies and SRAM taps of
runs/clock_gates.rst) put the free registers' median ``core_clk`` arrival at 609.6 ps on placement estimates,
against 544 ps in S7's tree (without the copies). A walk of every top register's clock path in the tree-stage
database (placement estimates, slow corner, ``scan_en`` at 0) split each arrival into the part before the tree
builder's delay buffers (``delaybuf_*``), the delay buffers, and the rest:

.. list-table::
   :header-rows: 1

   * - S9, tree stage (ps)
     - registers
     - arrival, min / median / max
     - before the delay buffers
     - delay buffers, median
     - after them, median
   * - free registers
     - 3,108
     - 586.2 / 610.9 / 655.2
     - 86.0
     - 202.6
     - 322.3
   * - gated registers
     - 6,555
     - 599.9 / 617.8 / 650.4
     - 201.8
     - 237.3
     - 168.4
   * - partition ``core_clk`` pins
     - 4
     - 392.6 / 414.1 / 415.8
     - 414.1
     - 0
     - 0

The tree builder reported ``CTS-0036 inserted 187 delay buffers`` for ``core_clk``. Every register path carries
about 200 ps of them. The tree builder puts the clock gates' copies and the four partitions on a macro tree
(``Clock net "clk" for macros has 509 sinks``) and the free registers on a register tree, and balances the two.
The partitions reach their pins about 350 ps after the clock mux on that macro tree, and their slow view adds
207 ps of internal latency, so the registers were delayed to meet 560 ps. The flow then delayed the partition
pins again (``FLW-0936``) to the registers' median less the view latency.

Trials
------

Each trial rebuilt the tree stage from S9's placement at 4 threads in a folder of its own, beside S9. Only the
tree step's settings or the flow's clock scripts differ.

- **C2**, ``-delay_buffer_derate 0``: the same 187 delay buffers and the same arrivals to the tenth of a
  picosecond. The option does not reach the balancing that inserts them.
- **C3**, ``-no_insertion_delay``: one tree for all 3,622 sinks, no delay buffers, and a free registers' median
  of 409.4 ps, but the partition pins came at 372 to 390 ps against their target of 202 ps, so the partitions'
  registers would switch 170 ps after the top's. Stopped after the tree step.
- **C5**, partition pins taken off the net before the tree and fed after it by a trunk of four BUFx12 (beside
  the clock mux, between the partitions, one under each pair of pins): 98 delay buffers, free registers' median
  484.8 ps, and the pins at 272 ps against a target of 278 ps with no trim buffer. At the tree stage every
  register came 125 ps earlier than in S9, with the same spread:

  .. list-table::
     :header-rows: 1

     * - tree stage (ps)
       - S9
       - C5
     * - free registers, min / median / max
       - 586.2 / 610.9 / 655.2
       - 458.9 / 485.5 / 532.4
     * - gated registers, min / median / max
       - 599.9 / 617.8 / 650.4
       - 472.3 / 495.0 / 540.5
     * - partition pins
       - 392.6 to 415.8
       - 272.2 to 273.2
     * - gate balance buffers
       - 315
       - 117
     * - hold buffers of the repair after the tree
       - 2,846
       - 2,345

  Both trees were then routed globally without repair (the flow's ``GLOBAL_ROUTE_ARGS``), and the arrivals read
  on global-route parasitics (late, slow corner; about 80 ps above sign-off's on earlier runs):

  .. list-table::
     :header-rows: 1

     * - global route (ps)
       - S9
       - C5
     * - top registers, min / median / max
       - 707.1 / 804.9 / 909.4
       - 635.4 / 746.0 / 847.3
     * - 1st to 99th percentile, 5th to 95th
       - 92.1, 66.1
       - 118.2, 90.9
     * - partition pins
       - 564.6 to 602.5
       - 614.4 to 722.2
     * - SRAM clock pins
       - 707.1 to 841.8
       - 635.4 to 714.9

  The registers kept 59 ps of the gain, but the trunk lost it all. A walk of the pins on the same parasitics
  showed where::

      GRT    partition_clock_middle12714/Y  BUFx12  out 211.4 slew 43.4 wire 103.1 dist 93.8  (to the west pair)
      GRT    partition_clock_middle12714/Y  BUFx12  out 211.4 slew 43.4 wire 166.5 dist 92.6  (to the east pair)

  against 17 ps of wire on placement estimates. The global router's guides for that net add up to about 540 um
  on M3 to M7 for two branches of 93 um: the net runs along the band under the partitions, where their
  core-side pins and the egress bus already crowd the channels (the specification's Known risks), and detours.
  The trunk as placed is not used.
- **C6**, the partition pins hung on the free register tree the way the SRAM pins are: a buffer beside each
  pin, a tap buffer beside the chosen tree net's driver, and the net of every level within 150 um whose
  measured arrival comes closest to the pin's target. At the tree stage the pins came at 305.9, 279.0, 261.0
  and 272.1 ps against 268.4 (``u_link0`` at the west end has no early enough net within reach), the free
  registers' median at 475.3 ps, and the gate balance took 75 buffers.

  That trial left out the repair after the tree, and with it the detailed placement that legalizes the tree
  stage's new buffers, to reach global routing sooner. Its global route then ended on congestion
  (``GRT-0116 Global routing finished with congestion``), so C6 was not judged there.

What follows
------------

None of these is in the flow. The tree builder's delay buffers come from the partitions' place on the macro
tree (C5 halved them), so the partition pins should leave that tree. Their own feed has to reach the north
edge without running along the band under the partitions: C5's trunk detoured there, and C6's taps leave
``u_link0`` 37 ps late at the tree stage. The tree stage's estimate is also far from the global route's for
the upper clock nets (S9: a median of 611 ps against 805 ps), which the fitted layer values of runs/rc_fit.rst
were meant to close; no trial here used them.

Trial C7
--------

C7 combined C3 and C5 on make signoff S10's placement (commit 8747303): the tree built with
``-no_insertion_delay``, the partition pins taken off the net before it and fed after it by a trunk of BUFx12
(one beside the mux, one for each pair of partitions, one 15 um below each pin, out of the band of core-side
pins), and buffers between the mux and the register tree to bring the free registers to the partitions' pins
plus the view latency. The tree step stopped at the first parasitics estimate after the tree, before any of the
new code had run::

    [ERROR EST-0104] inconsistent parasitics state

It stopped the same way with the leaf split turned off, so the tree built without insertion delay is what the
estimator refuses here (C3 stopped after the tree step and never reached that estimate). C7 was not pursued in
this form.
