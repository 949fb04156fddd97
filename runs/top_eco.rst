Top: ECO stage on the routed database
=====================================

Twelve runs tried an ECO stage on a routed top, written to a results folder of its own: E1 to E5 on run
T11, E6 and E7 on T12, E8 to E12 on T14. The first eight did not improve the top. E10 (below) inserted hold
cells and routed only the changed nets, with 1,797 of the 1,798 clock nets' wires unchanged, and took hold at
FF from -60.3 to -36.6 ps, so ``flow/sandpoint/eco.tcl`` now holds that stage (``make top-eco``, into
``build/flow/sandpoint_eco``). On run T15 the same stage stopped in detailed routing (E13, at the end), so
``make signoff`` still signs off the routed top without it. What the earlier runs found is kept here. Each began by extracting the routed database and reading the extraction into both
corners, and the figures there equal sign-off's exactly, as for T11::

    [INFO FLW-0950] ECO start, slow: setup WNS -76.2 ps, hold WNS -36.3 ps.
    [INFO FLW-0950] ECO start, fast: setup WNS 162.5 ps, hold WNS -53.6 ps.
    [INFO FLW-0951] ECO start: setup TNS -11493.4 ps, 98 slew and 0 capacitance violations.

Long clock leaves
-----------------

Sign-off's worst clock-pin slew (489 ps on ``u_bank0.arrival_word[136]``) sits on a leaf of the bank's
arrival branch that runs 191 um from its buffer (``clknet_4_15__leaf_u_bank0.arrival_clk``, 7 loads,
83.7 fF, 164 ps of wire delay to the far pin). The same leaf clocks the arrival registers 160 ps late, and
those registers launch the merge's slot updates, which are 386 of the 605 setup misses at SS (worst
``u_merge.g_dest[11].g_bank[0].slots[1]``, -50.2 ps, from ``u_bank0.arrival_word[137]``).
``flow/common/clock_leaves.tcl`` moves every register or clock-gate pin further than 60 um from its leaf
buffer onto a buffer of its own at the far pins' centre, with a second one halfway beyond 120 um. On T11 it
split 16 leaves, 12 of them in bank 0, with 18 buffers. After routing (run E3 below), sign-off's slew report
at SS lists no clock pin, where T11's had 78 (worst 489 ps). The clock tree stage
(``flow/sandpoint/clock_post.tcl``) now runs the same split before it measures any arrival, so that the next
full top run builds its tree within the limit and repairs after the tree see the split. A trial of that stage
on T11's placement (commit b084817) split 18 leaves with 20 buffers, and the stage ended with hold at
-22.8 ps and -194.5 ps of TNS on placement estimates, against -40.6 ps and -501.0 ps in T11's own tree
stage (setup repaired to 0 in both). It has not been routed.

Runs E1 to E5
-------------

- E1 stopped by hand: the first version of the split built its buffers through the timer's pin patterns,
  which do not take the escaped brackets of generate-block names, so most splits inserted nothing
  (``RSZ-3015 insertBufferBeforeLoads: no loads specified``). The buffers are now built in the database.
- E2 repaired setup to 0 and hold to +0.014 ps on the extraction, then routed incrementally in the same
  session: ``global_route -start_incremental`` on a freshly read database planned every net, detailed routing
  reassigned all 256,539 vertical wires, broke 1,951 nets (``checkConnectivity break``) and crashed (signal
  11). Since then the stage writes the repaired placement as the tree stage of its own folder, with every
  signal wire removed, and the flow's route, fill, report and GDS steps finish it (``SKIP_INCREMENTAL_REPAIR``,
  since the ECO has repaired).
- E3 did so: global route 0 overflow (872 mm), detailed route 1 violation left after 64 iterations (metal
  spacing at ``u_bank2.u_data.g_wide.u_macro`` on ``sram_data[46]``), GDS in 61 minutes in all. Sign-off
  then read worse timing than T11: setup -146.0 ps at SS (791 endpoints, worst
  ``u_bank3.read_addr_done[7]`` to ``u_bank3.side_word[19]`` through three of the ECO's hold buffers), hold
  -86.1 ps at FF (520 endpoints, worst ``u_bank0.arrival_word[121]`` to ``arrival_word[117]/SI``, a scan
  path between a split and an unsplit leaf), 121 slew misses at SS. The cause: after the edits the timer held
  the extraction only for unchanged nets and timed every changed net, the split clock leaves among them, as
  a wire load model (``EST-0027``), so the repair worked on wrong clock arrivals. The hold margin was also
  passed in seconds where the command takes the library's unit, so it was zero. The sign-off run was stopped
  after its timing checks.
- E4 set up the placement estimate under the extraction, so that changed nets would be estimated; the resizer
  refused the mixed state (``EST-0104 inconsistent parasitics state``) at its first repair.

- E5 repaired on global-route estimates instead, as the flow's own global-route step does. After the split
  these read +109.3 ps of setup at SS where the extraction read -76.2 ps, so they could not steer the repair,
  and ``repair_design`` stopped on a net whose global route reached one of its two pins (``RSZ-0074``).
  ``estimate_parasitics -placement -spef_file`` with the extraction, tried in a probe, read -118.8 ps of
  setup and -16.6 ps of hold at SS, not sign-off's figures either.

What is left
------------

An ECO on this database needs the changed nets' wires to be known while it repairs, which these runs never
had: after a full reroute every net moves, and none of the estimates tried follows the extraction. The next
attempt should keep the routed wires of unchanged nets and route only the changed ones, which needs guides
for the changed nets alone (E2 planned all of them), then extract again before the next round. Hold at the
arrival registers (-53.6 ps at FF) and the remaining setup misses stay open until then, and the next full
top run, with the split in the tree stage, may remove part of them.

Runs E6 to E8: hold cells at the pins
-------------------------------------

A trial script (not committed) worked on hold alone. It extracted the routed top and read the extraction into
both corners (its start equalled sign-off's: on T12 setup -56.4 ps SS, hold -57.1 ps SS and -61.9 ps FF),
listed every endpoint under 8 ps of hold slack with its hold and setup slack, and put delay cells (``HB1`` to
``HB4``) in front of each pin until the cells' fast-corner delays covered the miss, while the endpoint kept
30 ps of setup slack. The delays were read from the timer after each insertion, so the choice did not rest
on the edited net's missing extraction. Only the new cells were legalized, every other cell locked.

- E6 on T12: 373 endpoints, 477 cells, legalized within 5.7 um; the flow's route, fill and GDS steps then
  routed every net again (62 min, 0 DRC). Sign-off's timing checks: hold at FF -47.8 ps (240 endpoints),
  setup at SS -142.5 ps (737 endpoints). Two faults of the script showed and were mended for E8: a cell for
  an SRAM input went to the SRAM's origin, not its pin, and drove 15 fF of wire (150 ps, the worst setup
  path, ``u_bank0.u_side`` ``addr_in[4]``), and the setup guard was read only after a cell had gone in. The
  new hold misses (``u_bank3.g_entry[0].word[5]`` to ``side_word[16]``) lie on paths the ECO had not
  touched: the full reroute moved the clock wires in the banks' channels, and with them the gated
  registers' arrivals.
- E7 on T12 kept every other wire and routed only the 845 nets that the cells touch, with all other nets'
  guides dropped: track assignment took only those nets, but detailed routing counted 2.2 million violations
  against the kept wires in its first pass, broke nets (``checkConnectivity break``) and crashed (signal 11),
  as E2 had.
- E8 on run T14 (the top of make signoff S2), with both faults mended: the extraction read setup -248.3 ps
  SS and hold -165.2 ps SS, -102.4 ps FF; 772 endpoints under the target, 738 cells, 119 endpoints left short
  because their setup slack had no room. After the full reroute (0 DRC) sign-off's timing checks read setup
  -224.2 ps SS (1,177 endpoints; T14 -248.3, 1,410), hold -82.6 ps FF (659 endpoints; T14 -60.3, 366) and
  -70.2 ps SS (T14 -117.1).

Each full reroute gives a different top: the hold that the cells mend comes back elsewhere, because the
clock wires through the banks' channels detour differently each time (runs/top_tree.rst). Routing only the
touched nets crashes the router on this database. So the ECO stage stays the pass-through, and hold at the
top waits for a clock tree that sees its routed wires (or one routed before the data), after which an ECO
that keeps the clock wires can take the rest.

Runs E9 to E12: hold cells routed in place
------------------------------------------

``flow/sandpoint/eco.tcl`` now edits the routed top in place and keeps the wires of every net it does not
touch. It runs as two sessions in a results folder of its own (``build/flow/sandpoint_eco``), and the flow's
final report and GDS steps finish the result there:

- ``ECO_STEP=edit`` reads ``6_final.odb`` of the routed top and sign-off's extraction into each corner
  (``read_spef -corner slow`` and ``-corner fast``), or extracts the top itself when no extraction is named.
  It inserts the delay cells of run E8 at the pins of every endpoint under 8 ps of hold slack, legalizes
  the new cells alone (every other cell LOCKED, then PLACED again), removes the wires of the nets on the new
  cells' pins and plans those nets with ``global_route -start_incremental`` and ``-end_incremental``.
- ``ECO_STEP=route`` runs ``detailed_route`` on the edited database, places the fillers again, compares
  every untouched net's wires with the routed top's, extracts and reports, and writes ``6_1_fill.odb``.

A freshly read routed database needs no ``read_guides``: its own guides are kept (54,965 of 55,014 nets
carry them), and the incremental global route then plans only the changed nets. A probe with one delay cell
gave ``GRT-0009 rerouting 2 nets`` and changed the guides of those two nets only. With ``read_guides
route.guide`` first, the same edit rerouted 54,966 nets and rewrote the guides of 30,724, which is how run
E2 planned every net. In E10 the planned nets were those of the cells alone::

    [INFO FLW-0954] ECO: 772 endpoints under 8.0 ps of hold slack.
    [INFO FLW-0955] ECO: 738 delay cells, 653 endpoints covered, 119 short of the target.
    [INFO FLW-0958] ECO: wires of 1393 nets removed for routing.
    [INFO GRT-0009] rerouting 1319 nets.

All runs worked on run T14's routed top with the constraints of commit 79697e5, with 4 threads. The start
equalled sign-off's figures (flow mode, both sign-off modes together)::

    [INFO FLW-0950] ECO before, slow: setup WNS -248.3 ps, TNS -88937.9 ps, hold WNS -165.2 ps, TNS -1212.0 ps.
    [INFO FLW-0950] ECO before, fast: setup WNS 70.0 ps, TNS 0.0 ps, hold WNS -102.4 ps, TNS -6357.9 ps.

- E9 ran edit and route in one session. The kernel killed it for want of memory in the router's third
  pass (14.4 GB resident on a shared machine). The router alone peaks at 12 to 13 GB on this top, as in the
  flow's own route, so the stage was split, and the route session holds no parasitics while it routes.
- E10 routed the 1,393 nets in 23 minutes, with no violation left (3,305 after the first pass, 140, 81,
  3, 3, 0). The router wrote 5,341 untouched nets back. Compared by shape, in the DEF and in the final
  database, 54 signal nets and one clock net (``clknet_4_9_0_u_ctrl.ack_clk``) had moved, and the other
  1,797 clock nets were unchanged. The stage stopped on its clock check, and the edited database was
  finished by the final report and GDS steps to be measured.
- E11 held the clock nets during the route: each was made special, with its shapes copied as special wires
  and its own wire detached, to be attached again afterwards. With their guides left on, the router routed
  them anyway (``DRT-0218 Guide is not connected to design``). With the guides put aside, the route ended
  clean and the router crashed while it wrote access points back::

      2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
      3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

- E12 cleared the pin access catalog before the route as well. The route ended clean in 22 minutes (3,705
  violations after the first pass, 384, 333, 1, 0), but in the final database none of the 1,798 clock nets
  kept its encoded wire and only 512 kept their shapes, so the held wires did not survive the router's
  write-back. E12 was not measured further, and the hold was taken out of the stage again.

Sign-off's timing and routing checks on E10 (``signoff run --only timing,routing``), against run T14's
sign-off. Slack in ps, with the endpoints that miss:

.. list-table::
   :header-rows: 1

   * - check
     - T14
     - E10
   * - setup, func SS
     - -248.3 (1,410)
     - -258.4 (1,435)
   * - setup, func TT
     - -27.3 (50)
     - -35.8 (87)
   * - hold, func SS
     - -117.1 (43)
     - -35.7 (7)
   * - hold, func TT
     - -77.9 (143)
     - -30.6 (16)
   * - hold, func FF
     - -60.3 (366)
     - -36.6 (42)
   * - hold, shift SS
     - -136.2 (43)
     - -54.8 (7)
   * - hold, shift FF
     - -71.5 (366)
     - -46.7 (42)
   * - output hold, shift FF
     - -16.7 (480)
     - -18.0 (480)
   * - port skew, func SS (limit 47.05)
     - 47.5
     - 45.2
   * - slew, func SS (pins over)
     - 123
     - 120
   * - routing
     - pass
     - pass

Hold TNS at FF fell from 5.72 ns to 0.65 ns in functional mode. The worst setup path is the same in both
(``u_bank3.read_addr_done[6]`` to ``u_bank3.rd_data[126]``), 8 ps later at the data pin. The remaining hold
misses start at the scan inputs (``scan_in[4]`` to ``u_bank2.g_entry[1].word[60]/SI``, ``scan_in[1]`` to
``u_config.resends[24]/SI``) and at the 119 endpoints whose setup slack left no room for a cell.

The stage as written stops on the moved clock net of E10, so it does not yet give a top with every clock wire
kept. Not run or not checked: drc, lvs, antenna, ir and the rest of sign-off on the ECO's GDS; the stage's own
extraction after the route against sign-off's (E12's read setup -255.1 ps and hold -81.8 ps at SS, -79.9 ps at
FF in flow mode, on a layout that failed the clock check); a second round (the stage takes one round a call,
from ``ECO_SOURCE``); setup repair (``repair_timing`` was not used, since every change of a net drops its
extraction in the timer); the DRT-1231 retry, which no run needed.

Run E13 on T15
--------------

The committed stage ran on run T15 (the top of make signoff S4) with its own extraction. The edit session read
setup -197.1 ps and hold -32.7 ps at SS and -95.3 ps at FF in the flow's mode, found 644 endpoints under 8 ps
of hold slack, placed 369 delay cells (353 endpoints covered, 291 short of the target for want of setup
slack) and removed the wires of 722 nets. The route session then stopped::

    Error: checkConnectivity break, net _00000_
    ...
    [2,044 nets in all]

as E2 and E7 had on T11 and T12, while E10 on T14 had routed clean with the same recipe. ``make signoff``
therefore signs off the routed top, and ``make top-eco`` stays a stage of its own until it routes T15.

The cause was found later from the stage's kept databases. The router's first pass over T15's unchanged
``6_final.odb`` ends with no violation, while over E13's edited database it reports 871,123 at 20% and
2,046 broken nets before it crashes. The guides of the untouched nets are the same in both (290 nets differ,
all of them touched), and no cell moved, but every untouched net's wire differs: ``_00000_`` holds 105 wire
words in the routed top and 47 in the edited one. A session that only reads T15's routed top and runs
``extract_parasitics`` changes ``_00000_`` to exactly those 47 words (checksum ``4a75acfb`` to ``30d9c093``):
the extractor rewrites every wire in its own order, and the router cannot follow the rewritten wires. E10 had
read sign-off's extraction (``ECO_SPEF_SLOW``, ``ECO_SPEF_FAST``), so its session never extracted, while E13
extracted in the editing session. The earlier runs began by extracting too (above), and E2 and E7 broke
nets in the same way; whether their sessions wrote the extracted wires was not checked.

The stage now extracts in a session of its own that writes no database (``ECO_STEP=extract``), and the route
session writes its database before it extracts for the closing figures.

Run E15 on T19
--------------

``make -o top-final top-eco NUM_CORES=4`` (the committed stage, three sessions, with its own extraction) ran
on run T19, the top of make signoff S6, at commit 09093ba, beside T19's sign-off. Its own lines::

    [INFO FLW-0950] ECO before, slow: setup WNS -162.5 ps, TNS -59133.0 ps, hold WNS 3.2 ps, TNS 0.0 ps.
    [INFO FLW-0950] ECO before, fast: setup WNS 160.8 ps, TNS 0.0 ps, hold WNS -44.4 ps, TNS -3598.8 ps.
    [INFO FLW-0954] ECO: 576 endpoints under 8.0 ps of hold slack.
    [INFO FLW-0955] ECO: 188 delay cells, 177 endpoints covered, 399 short of the target.
    [INFO FLW-0958] ECO: wires of 365 nets removed for routing.
    [INFO FLW-0960] ECO: detailed routing took 1879 s.
    [INFO FLW-0961] ECO: 365 nets routed again; of the 54614 others, 15 changed shape, 0 of them among the 1788 clock nets.
    [INFO FLW-0950] ECO after, slow: setup WNS -163.7 ps, TNS -59635.4 ps, hold WNS 13.7 ps, TNS 0.0 ps.
    [INFO FLW-0950] ECO after, fast: setup WNS 160.0 ps, TNS 0.0 ps, hold WNS -37.5 ps, TNS -2470.3 ps.

With the extraction in a session of its own, detailed routing of the changed nets finished for the first time
since E10, with every clock wire kept. The stage's own figures before the edit equal sign-off's on T19 (setup
-162.5 ps at SS, hold -44.4 ps at FF). It mended little: 399 of the 576 endpoints had no setup room for a delay
cell (the stage keeps 30 ps of setup margin), so hold at FF went from -44.4 to -37.5 ps and its total from
-3.60 to -2.47 ns. The worst hold endpoints are SRAM data pins in the banks (``u_bank2.u_side`` ``wd_in``),
whose launching registers also start setup-critical paths.

The flow's final report then stopped the stage::

    [ERROR PSM-0069] Check connectivity failed on VDD.

on the 345 PHY strip buffers that T19 placed upright in a flipped row (``PSM-0039``, runs/make_signoff.rst,
S6), as T19's own final report had. So E15 wrote no GDS and was not signed off; its figures are the stage's
own extraction.

Run E16 on T20
--------------

The same stage ran on run T20, the top of make signoff S7 (commit 2c84d59, whose PHY strip is fixed), from
S7's own checkout with sign-off's extraction given (``ECO_SPEF_SLOW``, ``ECO_SPEF_FAST``), at 4 threads. The
edits equal E15's, since T20's netlist and wires are T19's apart from the strip::

    [INFO FLW-0950] ECO before, fast: setup WNS 160.8 ps, TNS 0.0 ps, hold WNS -44.4 ps, TNS -3598.8 ps.
    [INFO FLW-0955] ECO: 188 delay cells, 177 endpoints covered, 399 short of the target.
    [INFO FLW-0960] ECO: detailed routing took 2049 s.
    [INFO FLW-0961] ECO: 365 nets routed again; of the 54614 others, 15 changed shape, 0 of them among the 1788 clock nets.
    [INFO FLW-0950] ECO after, fast: setup WNS 160.0 ps, TNS 0.0 ps, hold WNS -37.5 ps, TNS -2470.3 ps.

This time the flow's final report passed the grid (``PSM-0040 All shapes on net VDD are connected``) and the
GDS was written, 47 minutes after the start. Detailed routing ended with 0 violations. Sign-off then ran on the
ECO's database and GDS from a scratch configuration that differs from ``signoff/sandpoint.toml`` only in those
two paths (``signoff run ... -j 3``, its own output folder):

.. list-table::
   :header-rows: 1

   * - sign-off item
     - T20, routed
     - E16, after the ECO
   * - hold func TT
     - -26.0 ps, 18 endpoints
     - -13.3 ps, 7 endpoints
   * - hold func FF
     - -44.4 ps, 443 endpoints, -3.58 ns
     - -37.5 ps, 345 endpoints, -2.45 ns
   * - hold shift SS / TT / FF
     - -0.2 / -26.0 / -44.4 ps
     - -1.1 / -5.4 / -28.0 ps
   * - output hold FF (``scan_out[6]``)
     - -3.7 ps
     - -4.4 ps
   * - setup func SS
     - -162.5 ps, 1,117 endpoints
     - -163.7 ps, 1,117 endpoints
   * - slew at SS
     - 24 pins, worst 408.8 ps
     - 24 pins, worst 408.8 ps

Its verdict was ``SIGNOFF FAIL sandpoint_ecotrial (not signed off): 26 passed; failed: gatesim, slack, clocks,
electrical, record``. DRC, LVS, equivalence, routing, grid, IR, structure and crossings passed on the ECO's
result. ``record`` failed because ``runs/signoff.csv`` has no row for the scratch configuration's name, and
``gatesim`` on the restart case of the RTL that S7 was built from (runs/restart_answer.rst); the other two are
the items of the table above and the clock report's. The scratch configuration named no pending row, so these
read as failures rather than open items. With this run, ``make signoff`` runs the stage and signs off its
result (commit 2f5118c).

Runs E17 on T21: setup, slew and clock pins
-------------------------------------------

T21 (make signoff S9, commit b2266fb) left three classes that a hold ECO does not touch: setup at SS (-47.4 ps,
222 endpoints), slew over the 320 ps limit on 25 pins, and 20 register clock pins over the 60 ps clock-pin
target at TT. Probes on T21's routed database with sign-off's extraction (the stage's own figures equal
sign-off's to the tenth of a picosecond) showed the causes:

- Setup: the failing paths are made of LVT cells. ASAP7's LVT and SLVT layouts differ only in the threshold
  implant (every pin and obstruction of the two LEF views is the same), so a swap needs no placement and no
  new wire. Swapping every LVT cell on the 223 failing paths (860 cells) left one path, at -27.0 ps, with no
  LVT cell: ``scan_in[4]`` to ``u_spray.remap[45][0]/SI``, against the 850 ps bound from the scan inputs,
  which spends 94 ps in the wire from the port's input buffer.
- Slew: long nets with weak drivers, for example ``g_port[0].word_q[66]`` (INVx1, 107 um, 370 ps) and
  ``net9464`` (BUFx2, 212 um, 11 loads, 488 ps at the far loads). The flow's ``repair_design`` run on the
  extracted top mended 2 of the 25 pins, since it judges wires by its own estimate.
- Clock pins: leaves of clock gate copies in banks 2 and 3, whose far register sits 25 to 29 um from the leaf
  buffer on a wire of 100 to 144 um that detoured around an SRAM (117.4 ps at SS on
  ``u_bank2.arrival_word[65]``, 111.4 ps at TT in sign-off). Their slew barely changes with the corner.

``flow/sandpoint/eco.tcl`` now does, in its edit step and before any net changes: the SLVT swap, in rounds, on
every path under 5 ps; a list of long wires (over 40 ps) on the paths still under it; the hold endpoints as
before, leaving out the dont_touch PHY port nets, where the insertion had stopped (``RSZ-3017`` at
``u_link0/rx_data[59]``); the nets over 288 ps of slew (the limit read 10% tighter); and the register clock
pins over 52 ps at SS. Then it inserts the delay cells, a BUFx4 halfway between the driver and the loads'
centre on each slew and long-wire net, and a BUFx4 (BUFx8 above six pins) beside the slow pins of each leaf.
Ports and nets that a port drives are left alone. Each trial ran from S9's routed top in a folder of its own,
at 4 threads, beside make signoff S10:

.. list-table::
   :header-rows: 1

   * - run
     - edits
     - nets routed again
     - detailed routing
   * - E17b
     - 1,235 cells to SLVT; 193 delay cells (190 endpoints covered, 6 short, 156 on PHY port nets left
       alone); 12 slew buffers
     - 409; 10 others changed shape, 0 of 3,146 clock nets
     - 4,387 s, two restarts on ``DRT-1231``
   * - E17c
     - as E17b, and 12 clock leaf buffers for 22 register clock pins
     - 433; 9 others changed shape, 0 clock nets
     - 4,281 s, two restarts on ``DRT-1231``

Both stopped twice in detailed routing on a scan enable pin without an access point
(``u_ctrl.g_hold[1].pointer_q[60]/SE``, then ``u_ctrl.g_hold[0].pointer_q[121]/SE``), on nets that the edit
had not touched; the stage removed those nets' wires and routed again, as it was written to. It now allows six
such restarts. Both reached GDS (``PSM-0040`` on both supplies). Figures on the stage's own extraction after
routing, against T21 (``[INFO FLW-0950]`` lines, and a report of the same session for slew and clock pins):

.. list-table::
   :header-rows: 1

   * - figure
     - T21
     - E17c
   * - setup SS
     - -47.4 ps, TNS -2,102.0 ps
     - -29.4 ps, one endpoint (``u_spray.remap[45][0]/SI`` from ``scan_in[4]``)
   * - setup FF
     - +161.9 ps
     - +177.9 ps
   * - hold SS
     - -14.5 ps, TNS -607.9 ps (PHY inputs of ``u_link0``)
     - -15.4 ps, TNS -718.1 ps (the same pins, left alone)
   * - hold FF
     - -26.1 ps, TNS -127.8 ps
     - -26.0 ps, TNS -64.4 ps (4 endpoints, ``u_bank3.side_word[19..23]``)
   * - pins over 320 ps of slew
     - 25, worst 487.9 ps
     - 2, worst 328.2 ps (``_51891_/Y``, ``_51837_/Y``, not on T21's list)
   * - register clock pins over 52 ps at SS
     - 22, worst 117.4 ps
     - 0

The hold misses left at FF are bank 3's side-word registers, launched 147 ps earlier than they capture: the
launching leaf sits below the clock gate copy of ``u_bank3.g_entry[0]``, the capturing one at the end of a
leaf (``clkbuf_leaf_113_clk_regs``) with 85 ps of wire at FF. Their D pins also end setup-critical paths, so
the stage had no room for a delay cell there. The two new slew pins led to the tighter reading of the limit;
the scan-input path's long wire and that limit are in the stage as committed, and were run through the edit
step alone (E17d: 4 long wires, 85 nets with them over 288 ps, 83 buffers; 21 fabric output ports and the
two nets that scan input ports drive were left alone; 573 nets to route again).

Sign-off then ran on E17c's database and GDS from a checkout of the head whose build folder pointed at S9's
levels and E17c's result (``signoff run signoff/sandpoint.toml -j 4``, its own output folder), beside make
signoff S10. It was stopped once the timing, electrical and clock items had been read, with DRC and IR still
running, so it has no verdict:

.. list-table::
   :header-rows: 1

   * - sign-off item
     - T21
     - E17c
   * - setup func SS
     - -47.4 ps, 222 endpoints
     - -24.5 ps, 1 endpoint (``scan_in[4]`` to ``u_spray.remap[45][0]/SI``)
   * - hold func SS / TT / FF
     - -14.5 / -0.8 / -26.1 ps
     - -15.4 (124 PHY inputs of ``u_link0``) / -0.6 (1) / -26.0 ps (5)
   * - hold shift TT / FF
     - met / -11.3 ps (54)
     - -1.8 (1) / -12.8 ps (43, ``fin_flit`` to ``u_ingress.port_flit``)
   * - slew at SS
     - 25 pins, worst 487.9 ps
     - 2 pins, worst 328.1 ps
   * - clock-pin slew at TT
     - 111.4 ps on 20 pins
     - met
   * - port skew at SS
     - 57.1 ps on 78 of 263
     - 57.1 ps on 78 of 263

Size, placement, design, structure, grid, crossings, LVS, equivalence, parasitics, corners, power, SDC,
constrained and coverage passed. The shift mode's hold misses at the fabric input registers are not seen by
the stage, which times the flow's mode: a list of hold endpoints taken in the stage's session with the shift
mode's constraints held none of them (322 endpoints under 8 ps, most of them PHY outputs), so the ports'
reference there is not sign-off's, and that list was not kept.

E17d (the edit step of commit 68cf45d, then routed the same way) read on its own extraction: setup at SS
-12.8 ps on ``u_inflight.read_expected[6]`` and -6.4 ps on the scan-input path (from -29.4), no pin over the
slew limit, no register clock pin over 52 ps at SS, hold at FF -26.0 ps on the same four side-word registers
and at SS -18.6 ps on ``u_link0``'s PHY inputs. One clock leaf's wire changed shape (``FLW-0964``), under the
stage's 1% bound.


Two later additions, a buffer on an input port's own wire when its loads lie far away (1daa69d) and a buffer
every 70 um on a longer wire (61e5995), were run through the edit step only (E17e, E17f: 85 and 97 buffers,
placement legal) and then in S10's ECO, where they made the scan input path to
``u_inflight.g_slot[1].word_q[95]/SI`` 79 ps worse (runs/make_signoff.rst, S10). They are taken out in 12741ca.

Run E18: the scan inputs' bound, the slew buffer's size and a second hold search
--------------------------------------------------------------------------------

Sign-off of S10's top after its ECO left three classes (runs/make_signoff.rst, S10), each with one cause:

- Setup at SS failed only on the two scan input paths, against the bound of 850 ps from ``scan_in``. The
  input delay was counted from the mean register arrival (657 ps at SS), so the bound left about 190 ps for
  the wire from the south-edge pins to chain heads up to 150 um away::

      0.6569 v input external delay
      0.9821 v u_inflight.g_slot[1].word_q[95]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)
     -0.1487   slack (VIOLATED)

  scan_in carries no data while ``scan_en`` is 0. Commit 3c30af3 counts it from ``core_clk``'s port, as the
  resets are, drops its hold check against the functional clocks (``make flat-timing`` now proves that every
  SE reads 0 in func), and has the flow hold every data port to the tester's early edge once the tree is
  built, as the partition's flow already did. Timed again on S10's database with sign-off's SS extraction,
  the same path reads +684.8 ps and the worst func setup +1.7 ps.
- All 26 slew pins at SS sat on one net, the output of an ECO slew buffer (BUFx4) that had taken all 70 loads
  of its net, about 65 fF. The buffer is now sized by the input capacitance that it takes over (BUFx8 above
  20 fF, BUFx12f above 40 fF).
- The three hold misses at FF (``u_bank3.arrival_word[8]`` to ``u_bank3.g_entry[0..2].word[8]``) had 10.6 ps
  of slack before the ECO. A delay cell on another load of the launching register's output net had the net
  routed again, and it came out at 9.3 fF against 16.0 fF, 23 ps faster. The edit step now searches for hold
  endpoints again after all its edits.

Flat over both levels, the func setup at SS also read -12.5 ps from ``u_link1``'s ``rxc_valid`` to bank 1's
clock gate enables, where the top's sign-off, on the partition's view, read positive slack. The ECO's SLVT swap
now takes every path under 25 ps, not 5 ps.

E18 ran the edit step of commit 3c30af3 on T22 with sign-off's extraction of T22 given, then routed it, at 4
threads. Its own lines::

    [INFO FLW-0950] ECO before, slow: setup WNS -55.6 ps, TNS -1509.5 ps, hold WNS -31.4 ps, TNS -31.4 ps.
    [INFO FLW-0950] ECO before, fast: setup WNS 87.3 ps, TNS 0.0 ps, hold WNS -17.7 ps, TNS -152.8 ps.
    [INFO FLW-0966] ECO: setup round 1, 723 endpoints under 25.0 ps, 2546 cells to SLVT.
    [INFO FLW-0954] ECO: 535 endpoints under 8.0 ps of hold slack, 0 more on PHY port or clock nets left alone.
    [INFO FLW-0970] ECO: 67 nets over 288.0 ps of slew, 67 buffers.
    [INFO FLW-0954] ECO: 144 endpoints under 8.0 ps of hold slack, 0 more on PHY port or clock nets left alone.
    [INFO FLW-0958] ECO: wires of 1185 nets removed for routing.
    [INFO FLW-0960] ECO: detailed routing took 8121 s.
    [INFO FLW-0950] ECO after, slow: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 5.7 ps, TNS 0.0 ps.
    [INFO FLW-0950] ECO after, fast: setup WNS 104.0 ps, TNS 0.0 ps, hold WNS -12.5 ps, TNS -36.6 ps.

The before figures differ from S10's (hold -31.4 at SS) because the flow's mode now holds the ports in shift.
Four swap rounds took 2,601 cells to SLVT; the worst setup of 0.0 ps is a lockup latch that borrows time. The
second search found 144 endpoints but not bank 3's three, which came back at -12.5 ps: the timer estimates an
edited net from its placement, which put the register's output net where its first wire had been. Routing
stopped twice on the same scan enable pins without an access point as in S10's ECO
(``u_config.flits_in[6]/SE``, ``u_bank3.arrival_word[123]/SE``); each restart cost about 40 minutes at 4
threads.

Sign-off then ran on E18's database and GDS from a scratch checkout of 3c30af3 whose build folder pointed at
S10's levels and E18's result (``signoff run signoff/sandpoint.toml -j 8``, its own output folder), and the
project's flat timing and clock report on its folders:

.. list-table::
   :header-rows: 1

   * - item
     - T22 after S10's ECO
     - E18
   * - setup func SS / TT / FF
     - -148.7 ps (2 scan input paths) / met / met
     - met at every corner
   * - hold func SS / TT / FF
     - -6.2 / met / -12.5 ps (3)
     - met / met / -12.5 ps (the same 3)
   * - hold shift SS / TT / FF
     - -22.2 / -8.9 / -4.1 ps (``scan_in[4]``)
     - met at every corner
   * - slew at SS
     - 26 pins, worst 351.7 ps
     - none (``electrical`` failed only on its pending row, now removed)
   * - flat func setup SS, hold FF
     - -12.5 ps (``u_link1`` to bank 1's gate enables), -12.5 ps
     - met (+23.3 ps after a borrowing latch), -12.5 ps (the same 3)
   * - flat shift hold SS / FF
     - -22.2 ps / met
     - +22.2 / +7.2 ps

Commit 39345c3 then gives the second search a target of 30 ps on paths through any net of the design that the
edits touched, unless their endpoint already has delay cells. Its edit step alone on the same top (E18b) found
427 such nets and 254 endpoints in the second search, 870 new cells and 1,303 nets to route again, and the
output net of ``u_bank3.arrival_word[8]``'s inverter among the touched ones. It was not routed here.

Run E19: the route step again in a new session
----------------------------------------------

T24's ECO (make signoff S12) edited the routed top as E18 did and then stopped routing on a pin without an access
point. Routed again in that session, it ended at 1,701 violations that the router no longer touched
(runs/make_signoff.rst, S12). E19 took T24's edit database (``7_eco_edit.odb``, the same 556 nets to route)
and ran the route step of commit 1f4a88e in a new session, which removes the wires of the listed net
(``net12684``, the scan enable net of ``u_ingress.g_data_entry[1].flit_q[16]``) before routing.

.. list-table::
   :header-rows: 1

   * - route step
     - violations after the first pass
     - violations at the end
     - time
   * - T24, again in the session that stopped
     - 3,569
     - 1,701 (from the fifth iteration on)
     - 2,596 s
   * - E19, new session
     - 1,868
     - 0
     - 1,569 s

28 untouched nets changed shape, two of them clock leaves (``clknet_leaf_256_clk_regs``,
``clknet_leaf_287_clk_regs``), under the stage's 1% limit. Its own extraction afterwards::

    [INFO FLW-0950] ECO after, slow: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 19.4 ps, TNS 0.0 ps.
    [INFO FLW-0950] ECO after, fast: setup WNS 115.8 ps, TNS 0.0 ps, hold WNS -15.9 ps, TNS -23.7 ps.

So hold at FF is missed again after the routing, by 15.9 ps, which the ECO's one round leaves; a second round
after its own extraction is still not scripted. The new check that fails the stage on a reported violation
counts the lines ``violation type:`` of the router's report; run on T24's report from the stopped session it
counts 1,701 (the stage would have failed there), and on E19's 0.

Run E20: a second round on E19
------------------------------

The ECO stage takes an earlier round's folder as its source (``ECO_SOURCE``), so E20 ran its three steps by hand
at commit 1f4a88e on E19's result, with sign-off's extraction of E19 (``ECO_SPEF_SLOW``, ``ECO_SPEF_FAST``) and 4
threads. Its reading before the edits equals E19's own extraction and sign-off's slack check::

    [INFO FLW-0950] ECO before, fast: setup WNS 115.8 ps, TNS 0.0 ps, hold WNS -15.9 ps, TNS -23.7 ps.
    [INFO FLW-0954] ECO: 41 endpoints under their hold target, 0 more on PHY port or clock nets left alone.
    [INFO FLW-0955] ECO: 40 cells so far, 38 endpoints covered, 3 short of the target.
    [INFO FLW-0970] ECO: 2 nets over 288.0 ps of slew, 2 buffers.
    [INFO FLW-0958] ECO: wires of 82 nets removed for routing.
    [INFO FLW-0961] ECO: 82 nets routed again; of the 56209 others, 3 changed shape, 0 of them among the 3554 clock nets.
    [INFO FLW-0950] ECO after, slow: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 19.6 ps, TNS 0.0 ps.
    [INFO FLW-0950] ECO after, fast: setup WNS 115.8 ps, TNS 0.0 ps, hold WNS 7.0 ps, TNS 0.0 ps.

The router ended at 0 violations in 2,532 s at 4 threads beside E19's sign-off and the CI run. The worst hold
path of E19 (``u_bank3.arrival_word[22]`` to ``u_bank3.arrival_word[54]/SI``, a scan hop between two branches
of the gated bank 3 arrival clock) is met. E20 has its GDS steps and sign-off still to run; the second round
is not yet a step of ``make top-eco``.

E19's sign-off (``signoff run signoff/sandpoint.toml -j 12``, started at 07:00 from commit 1f4a88e on S12's
partition sign-off and E19's layout; its checkout was moved to 9dfd71d, which adds pending rows, during the run)
had read by 08:30::

    FAIL  slack        34 of 36 items passed, 246 s
            fail hold/func/FF: -0.015852 ns (at least 0), u_bank3.arrival_word[22]$_DFF_P_/QN to u_bank3.arrival_word[54]$_DFF_P_/SI; 2 of 22186 endpoints miss, by 0.0237 ns in all
            fail hold/shift/FF: -0.015852 ns (at least 0), u_bank3.arrival_word[22]$_DFF_P_/QN to u_bank3.arrival_word[54]$_DFF_P_/SI; 1 of 12681 endpoints miss, by 0.01585 ns in all
    FAIL  clocks       10 of 11 items passed, 4289 s
            fail pending/*: nothing fails under the pending row sandpoint:clocks: remove the row

Port skew and clock-pin slew are met, and the stale row is removed. Every other check read passed (lock, size,
placement, structure, grid, design, crossings, equiv, parasitics, electrical, corners, LVS, DRC, bench, macros,
coverage, power, routing, gatesim, IR, mutants, constrained, exceptions, SDC, RTL, levels, goals); ``faults`` and
``record`` had not ended when this was written, so E19 has no verdict here.

E20's sign-off
--------------

E20's GDS steps ran by hand at 08:03, and its sign-off (``signoff run signoff/sandpoint.toml -j 7``) at
commit 335ac2a, whose configuration names the second round's folder, from 10:24 to 12:53 beside run E21, on
copies of S12's partition folders. Verdict::

    SIGNOFF FAIL sandpoint (not signed off): 28 passed; failed: rtl, slack, record; not applicable: frozen, antenna, rebuilt

Every timing item is met: setup at SS 0.0 ps (the lockup latch ``scan_lockup7`` borrowing, then +27.3 ps), hold
func +19.6 / +13.5 / +7.0 ps at SS / TT / FF and shift +14.6 / +11.7 / +7.0 ps. ``slack`` and ``record``
failed only on their pending rows, under which nothing failed, and the rows are removed (commit 3a7ee12). The
record's figures all lie within its tolerances of runs/signoff.csv (power 114.21 mW against 112.23, wire
773.1 mm against 766.0 mm). Port skew 32.3 ps at SS (bound 47.05), clock-pin slew 41.0 ps at TT, IR drop VDD
1.89% and VSS 1.65%, mutants 28 of 30 and 18 of 20, coverage 99.6% of lines and 98.5% of branches.

``rtl`` failed, which it had not on E19::

    FAIL  rtl          4 of 6 items passed, 5897 s
            fail registers: 1107 of 9696 registers' next states differ from the RTL: u_spray.has_credit, u_bank0.busy_q, ...
            fail macros: 592 of 2366 macro inputs differ from the RTL: u_bank3.u_side.g_narrow.u_macro/addr_in[0], ...
            note: 58 registers of the RTL have no partner: u_spray.credit[3][2], u_spray.credit[3][1], ...
            note: 44 registers of the final netlist have no partner: u_spray.credit[0][0], u_spray.credit[0][1], ...

In ``rtl/points.txt`` one register differs (``u_spray.has_credit``), one is undecided (``u_bank3.entry_valid[0]``)
and the rest are unmatched behind the spray's credit counters. E20's netlist differs from E19's only by the
second round's 40 delay cells, 2 slew buffers and 11 cells swapped to SLVT (one of them the flip-flop
``u_bank0.g_entry[0].word[139]``), none of them in the sprayer, and on the same netlist ``equiv`` (final against
synthesized netlist, register by register) passed 6 of 6 and ``gatesim`` 24 of 24. The proof's input
(``rtl/abc.aig``) is byte for byte the one of E19's sign-off, since buffers and threshold swaps leave the logic
as it was, while its output (``abc.rest.aig``, the points left unproved) has the same size and other contents,
and ``abc.cases`` holds no counterexample in either. So the same problem gave two outcomes; E20's sign-off
ran beside an 8-thread flow run on 15 cores. We have not found more than that; run E21's sign-off runs the
same check on a bit-identical netlist.

Run E21: both rounds from ``make top-eco``
-------------------------------------------

Commit 335ac2a makes the second round a step of ``make top-eco``: the first round edits the routed top in
build/flow/sandpoint_eco, the second edits the first round's result in build/flow/sandpoint_eco2 with its own
extraction, and the second round's result is the top that is signed off and handed off. E21 ran
``make top-eco NUM_CORES=8`` at that commit in S12's checkout and build folder, from T24's routed top (every
stage before it was found up to date; only the GDS merge of the top ran again, 30 s).

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - round 1, extraction and edit
     - 10:33
     - as T24's edit: 2,638 cells to SLVT, 209 hold endpoints, 53 slew buffers, 556 nets
   * - round 1, route step 1
     - 10:50
     - ``FLW-0976`` no access point at ``u_ingress.g_data_entry[1].flit_q[16]$_DFF_P_/SE``, net12684 listed
   * - round 1, route step 2
     - 11:19
     - 0 violations in 1,563 s; hold at FF -15.9 ps on its own extraction
   * - round 1, report and GDS
     - 11:25
     -
   * - round 2, extraction and edit
     - 11:29
     - 41 hold endpoints, 40 delay cells, 2 slew buffers, 11 cells to SLVT, 82 nets
   * - round 2, route step 1
     - 11:55
     - 0 violations in 1,333 s; own extraction: setup met, hold +19.6 ps at SS, +7.0 ps at FF
   * - round 2, report and GDS
     - 12:01
     -

The restart of the route step ran inside make for the first time and did what E19 did by hand. The results
repeat the runs by hand exactly: round 1's ``6_final.def`` is identical to E19's, and round 2's ``6_final.def``
and ``6_final.v`` to E20's (E20 ran at 4 threads, E21 at 8). The ECO stage took 1 h 35 min.

E21's sign-off
--------------

``signoff run signoff/sandpoint.toml -j 14`` at commit 3a7ee12 in S12's checkout, on E21's layout, from 14:19
with nothing else running but the project's checks on E20 at low priority. Every check read by 16:08 passed,
``rtl`` among them::

    PASS  rtl          7 of 7 items passed, 4178 s
            note: not a full proof: 40 of 32113 compare points rest on 20000 random cycles (u_bank0.arrival_word[142], ...)

So the same netlist failed the check once (E20) and passed it once (E21). The run ended at 16:13::

    PASS  faults       1 of 1 items passed, 2633 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS sandpoint: 31 passed; not applicable: frozen, antenna, rebuilt

With L18's ``SIGNOFF PASS sandpoint_link: 28 passed``, both levels of the RTL of commit 22f99ed pass sign-off.
The record compares with the top's rows of runs/signoff.csv, which are still T23's.

Edge drivers for the flat reading (E22, T28)
--------------------------------------------

``make flat-timing`` on T27 (make signoff S15) missed func setup at SS on five chain hand-offs between
partitions and func hold at SS on five PHY data inputs, while T27's sign-off, which times each partition by its
Liberty view, met both. The two readings were compared path by path, flat in ``sta`` over both levels' netlists
and SPEF, and from the view in sign-off's own report.

The worst hand-off is a half-cycle path on core_clk, from ``u_link2/scan_lockup0`` (a negative-level latch,
opened by the falling edge) to the first scan flip-flop of ``u_link3``'s chain, through the top's
``chain_repeater_22``. It is not one of the hand-offs bounded at 850 ps, which cross clocks::

    flat     1225.5  u_link2/scan_lockup0/Q       1271.4  u_link2/scan_out_0__port_buffer/Y
             1325.0  chain_repeater_22/Y (BUFx4, SLVT)      1479.1  .../SI     slack -10.4 ps
    view     1.2634  u_link2/scan_out[0]           1.3146  chain_repeater_22/Y
             1.3241  u_link3/scan_in[0]           library setup time 0.0486   slack +0.0184 ns

The view's setup arc at ``scan_in[0]`` (-48.6 ps) is the partition's own data path less its clock path, without
the 5% derates that flat timing puts on both inside the partition (-28.6 ps there); the clock-to-output arc
leaves out the wire from the port buffer to the pin. Together that is 29 ps.

The worst hold path runs from ``rx_data2[158]`` through the top's input buffer into ``u_link2``'s deskew. Its
clock enters the partition from the rx clock mux, an AO21x1 under the partition's edge, at 108 ps of slew at SS,
and the partition's first clock buffer then takes 45.8 ps. The view times the clock pin with a sharp edge and
without the partition's derates, and read the path some 14 ps better than flat timing.

Neither can be seen by the timer of the top's flow or of its ECO, which read the same views. Both were tried in
the flat timer on T27's extraction, by cell swaps alone (SS, func):

.. list-table::
   :header-rows: 1

   * - cells
     - worst hand-off setup
     - worst hold
   * - T27
     - -10.4 ps (five under 0)
     - -1.2 ps (``rx_data2[158]``)
   * - rx clock muxes AO21x2
     - -10.4 ps
     - +19.5 ps (top-level paths; the PHY inputs +23.2 ps)
   * - and chain repeaters BUFx6f, SLVT
     - +5.4 ps
     - +19.5 ps

At FF and in shift nothing got worse: flat func hold at FF stayed +4.1 ps, on a path inside each partition
(``u_rx_reset.stage1`` to the next scan flip-flop of the rx buffer), and shift hold +13.4 ps at SS.

The ECO's edit step therefore sizes these cells first: the four rx clock muxes to AO21x2 and the 24 chain
repeaters to BUFx6f in SLVT, with their nets routed again like the delay cells'.

E22 ran ``make top-eco NUM_CORES=8`` from T27's routed top (the flow of 278a849 through detailed routing, found
up to date), both rounds, from 02:55 to 04:04. By the ECO's own extraction::

    round 1  [INFO FLW-0966] ECO: setup round 1, 365 endpoints under 25.0 ps, 1330 cells to SLVT.
             [INFO FLW-0994] ECO: 28 rx clock muxes and chain repeaters resized.
             [INFO FLW-0950] ECO after the edge drivers, slow: setup WNS 25.2 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps.
             [INFO FLW-0955] ECO: 272 cells so far, 244 endpoints covered, 0 short of the target, 21 padded on an input before the endpoint.
             [INFO FLW-0955] ECO: 351 cells so far, 20 endpoints covered, 0 short of the target, 3 padded on an input before the endpoint.
             [INFO FLW-0961] ECO: 693 nets routed again; of the 53429 others, 58 changed shape, 1 of them among the 3677 clock nets.
             [INFO FLW-0950] ECO after, fast: setup WNS 182.4 ps, TNS 0.0 ps, hold WNS 4.6 ps, TNS 0.0 ps.
    round 2  [INFO FLW-0994] ECO: 0 rx clock muxes and chain repeaters resized.
             [INFO FLW-0955] ECO: 14 cells so far, 2 endpoints covered, 0 short of the target, 0 padded on an input before the endpoint.
             [INFO FLW-0961] ECO: 26 nets routed again; of the 54110 others, 3 changed shape, 0 of them among the 3677 clock nets.
             [INFO FLW-0950] ECO after, slow: setup WNS 28.4 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps.
             [INFO FLW-0950] ECO after, fast: setup WNS 182.6 ps, TNS 0.0 ps, hold WNS 4.6 ps, TNS 0.0 ps.

Both rounds routed with 0 violations and no DRT-1231 restart (25 and 19 min of detailed routing). The sizing
itself moved the view-based setup from +18.2 to +25.2 ps, since the worst path of the top's own reading was this
same hand-off. The first round padded 244 hold endpoints, as many as T27's. The result is T28.

T28's sign-off passed (make signoff S16, runs/make_signoff.rst), and the project's checks read, on sign-off's
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - T27
     - T28
   * - flat func setup at SS, worst hand-off
     - -10.4 ps, five under 0, -21.4 ps in all
     - +1.1 ps, the next at +15.1 ps
   * - flat func hold at SS
     - -1.2 ps (``rx_data2[158]``), -3.3 ps in all
     - +19.6 ps
   * - flat func hold at FF
     - +4.0 ps
     - +4.1 ps (inside each partition)
   * - sign-off func setup at SS
     - +18.4 ps
     - +28.4 ps
   * - sign-off func hold at FF
     - +3.9 ps
     - +1.9 ps (``u_link3`` to ``scan_out[7]``)
   * - rx clock from its pin to the registers, SS (flat)
     - 243.1 to 329.5 ps
     - 222.1 to 305.2 ps
   * - core_clk flat, SS
     - 471.3 to 699.9 ps, skew 166.5 ps
     - 471.3 to 698.9 ps, skew 165.7 ps

The worst hand-off came out 4.3 ps short of the estimate, after routing and the ECO's other edits. The flat
reading is met now, but the views still hide about 29 ps on each hand-off and some 14 ps on each PHY data input,
which the top's own timer cannot see; only ``make flat-timing`` shows them.
