First whole make signoff (run S1: partition L8, top T12)
=========================================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` ran on a fresh clone of commit 035c51e, with an empty build
folder, from 02:26 to 06:06 (3 h 40 min). It rebuilt both levels from the RTL to GDS, ran ``signoff`` at
both levels and then the project's own checks.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - outcome
   * - partition, synthesis to GDS
     - 18 min (detailed route 10 min)
     - GDS
   * - partition sign-off (L8)
     - 6 min
     - ``SIGNOFF PASS sandpoint_link: 27 passed``
   * - partition views, top synthesis to placement
     - 9 min
     -
   * - top tree stage
     - 24 min
     - setup 0, hold -40.6 ps (placement estimates), as T11
   * - top global route with repair
     - 83 min
     - 0 overflow, 858,887 um, as T11
   * - top detailed route
     - 23 min
     - 0 violations, 622,057 vias
   * - top sign-off (T12)
     - 42 min
     - ``SIGNOFF FAIL sandpoint: 22 passed; failed: levels, record; open: equiv, rtl, ir, slack, clocks, electrical``
   * - top GDS merge and final report
     - 5 min
     -
   * - scan shift, four-state reset, Gray report, clock report, hand-off
     - 10 min
     - scan shift and reset pass at both levels, Gray report passes, clock report fails

The partition's figures equal run L6's, and the top's tree and global route equal run T11's to the last
figure, so the flow repeats at a fixed thread count. Detailed routing and the repairs after global routing
differ slightly (622,057 vias against 624,471), and the top's sign-off figures moved with them: setup at SS
-56.4 ps (T11 -76.2), hold at FF -61.9 ps (T11 -53.6).

Two faults of the Makefile showed:

- ``levels`` failed with ``no run of its own has judged this GDS``, as in T11's first sign-off. The cause is
  now found: the flow's GDS step hangs on a phony check, so ``link-abstract``, which calls ``link-final``
  again, wrote the partition's GDS anew 14 s after the partition's sign-off had judged it. ``record`` failed
  as a consequence (power 81.3 mW against 108.9 recorded, since the partitions' power is counted only once
  ``levels`` passes) and because setup moved by more than its tolerance.
- The clock report failed, and make stopped the ``layout-checks`` target there, so flat timing and the
  floorplan figures did not run.

Both are fixed in commit f6eb51d: the partition's GDS and views are written again only when their database is
newer, and each layout check is a step of its own. The fix was tried in the same clone (``make
link-abstract`` left the GDS and the views untouched). Then, in that clone at commit 035c51e, the partition's
sign-off and the top's sign-off (with ``--record``) were run again by hand on the same files, and flat timing
and the floorplan figures were run on them. Their results are below; make signoff itself has not been run
again end to end since the fix.

Results after the sign-offs were run again
------------------------------------------

::

    SIGNOFF PASS sandpoint_link: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN sandpoint (not signed off): 23 passed; open: equiv, rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check that fails at the top is on signoff/pending with its figure, hence OPEN. Against T11's second
sign-off:

.. list-table::
   :header-rows: 1

   * - figure (top)
     - T11
     - T12
   * - setup, func SS / TT / FF (ps)
     - -76.2 / +88.4 / +162.5
     - -56.4 / +82.9 / +157.8
   * - setup endpoints missing at SS
     - 605
     - 496
   * - hold, func SS / TT / FF (ps)
     - -36.3 / -47.3 / -53.6
     - -57.1 / -58.8 / -61.9
   * - hold endpoints missing at FF, func
     - 176
     - 252
   * - shift output hold at FF (ps)
     - -8.1
     - -3.1
   * - slew misses at SS
     - 78 pins
     - 132 pins
   * - IR drop VDD / VSS
     - 2.76% / 3.56%
     - 2.76% / 3.56%
   * - power, workload (estimate)
     - 108.9 mW
     - 108.9 mW
   * - wire, vias
     - 755,403 um, 624,471
     - 755,837 um, 622,057
   * - placed cells of the top, logic cells of both levels
     - 51,933, 107,919
     - 51,471, 107,919

The project's checks on these runs (``make gray-report clock-report flat-timing floorplan-figures`` in the
same clone, the first two also in make signoff itself):

- Gray buses: worst bit 222.7 ps, worst spread 26.2 ps at SS; 115.8 and 8.9 ps at FF. PASS.
- Clock report, flat, SS: core_clk 431.5 to 811.1 ps from the top pin (322.7 ps skew), tx_clk 474.4 to
  679.9 ps (139.4), rx clocks 182.5 to 235.1 ps from the partition pin (17.6), SRAM pins 431.5 to 632.5 ps.
  FAIL at both corners.
- Flat timing, func: setup -68.2 ps SS, hold -62.1 ps SS and -65.6 ps FF. Shift: hold -252.4 ps SS at the
  Gray synchronizers' D pins (see signoff/pending). FAIL.
- Floorplan figures: partition 56.9% utilization, channels 11.952 um, SLVT 0.7% partition, 3.4% top, 1.7%
  whole die, layers to M5 and M7. PASS.
- Scan shift: 8 chains at each level (1,626 and 8,866 shift cycles). PASS. Four-state reset: partition RTL
  and netlist, top RTL, no control output unknown. PASS.

The ``equiv`` row's tool limit was tried again with signoff 1.6d: ``[[inserted]] ports`` with
``u_link*/scan_in*`` still stops with ``matches no port of the final netlist``.

Second whole make signoff (run S2: partition L9, top T14)
=========================================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` ran on a fresh clone of commit 8e21474 with an empty build
folder, from 08:04 to 12:19 (4 h 15 min). Commit 44e8843, which changes only the bump feed points that sign-off reads and their
generator, was pulled into the clone before the top's sign-off began, so the run stands for 44e8843. It is
the first end-to-end run with the Makefile fixes of commit f6eb51d, and the first top built with the register
arrays mapped before synthesis (commit 0f7b846) and the long clock leaves split in the tree stage (commit
b084817).

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - outcome
   * - partition, synthesis to GDS
     - 18 min (detailed route 6.5 min)
     - GDS, figures as L8
   * - partition sign-off (L9)
     - 6 min
     - ``SIGNOFF PASS sandpoint_link: 27 passed``
   * - top synthesis to placement
     - 6 min
     -
   * - top tree stage
     - 17 min
     - 15 long leaves split (17 buffers); setup +2.4 ps, hold -9.9 ps with the 10 ps margin
   * - top global route with repair
     - 116 min
     - 0 overflow; setup -18.1 ps, hold -152.4 ps left on global-route estimates
   * - top detailed route, fill, report, GDS
     - 32 min
     - 0 violations, 637,145 vias
   * - top sign-off (T14)
     - 50 min
     - ``SIGNOFF FAIL sandpoint: 23 passed; failed: record; open: equiv, rtl, ir, slack, clocks, electrical``
   * - scan shift, four-state reset, Gray report, clock report, flat timing, floorplan figures, hand-off
     - see below
     - scan shift and reset pass at both levels, Gray report passes, clock report fails

The levels check passed on the first run this time, so the GDS guard of commit f6eb51d holds. ``record``
failed because setup, hold and wire length moved beyond their tolerance from T12's recorded figures; the
record was then renewed from T14 (``signoff run ... --only slack,routing --record``), so runs/signoff.csv
holds T14's figures.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - T12 (S1)
     - T14 (S2)
   * - setup, func SS / TT / FF (ps)
     - -56.4 / +82.9 / +157.8
     - -248.3 / -27.3 / +70.0
   * - setup endpoints missing at SS, total
     - 496, -9.8 ns
     - 1,410, -89.0 ns
   * - hold, func SS / TT / FF (ps)
     - -57.1 / -58.8 / -61.9
     - -117.1 / -77.9 / -60.3
   * - hold endpoints missing at FF, func
     - 252
     - 366
   * - worst hold path
     - ``u_link3/rxc_word[86]`` to ``u_bank3.arrival_word[86]``
     - ``scan_in[4]`` to ``u_bank2.g_entry[1].word[60]/SI``
   * - shift output hold at FF (ps)
     - -3.1
     - -16.7 (480 of 780 PHY outputs)
   * - clock-pin slew at TT (limit 60 ps)
     - 482 ps, 174 pins
     - 184 ps, 132 pins
   * - pulse width at SS
     - -73.7 ps on four clock pins
     - met
   * - port skew, core_clk at SS (limit 47.1 ps)
     - 78.3 ps
     - 47.5 ps
   * - clock skew, sign-off's figure
     - 237.4 ps
     - 366.6 ps
   * - slew misses at SS
     - 132 pins
     - 123 pins
   * - IR drop VDD / VSS
     - 2.76% / 3.56% (one feed point a strap)
     - under 2.5% / 2.83% (five feed points a strap, commit 44e8843)
   * - ``rtl``, registers differing
     - 1,201 of 8,802
     - 803 of 9,786
   * - wire, vias
     - 755,837 um, 622,057
     - 771,541 um, 637,145
   * - placed cells of the top, logic cells of both levels
     - 51,471, 107,919
     - 52,812, 107,732

The leaf split did what it was for: the clock-pin slew fell from 482 to 184 ps, the pulse-width misses are
gone, and port skew is nearly within its limit. Timing got worse, for reasons read from the reports:

- The worst setup path (``u_bank3.read_addr_done[6]`` to ``u_bank3.rd_data[126]``, 1.16 ns of data) runs
  through five hold buffers (``hold17965`` to ``hold21463``, one of them driving 18.7 fF) that the repair after
  global routing put in: on global-route estimates the banks' gated registers were clocked late and hold
  read -214 ps at its start (T12: -125 ps), and the buffers it added cost setup once routed. The clock arrivals
  that the estimates give in the banks' channels are far from the routed ones (runs/top_tree.rst).
- ``rtl`` still fails on the routed top, although it passed on the synthesized one (trial R3): 803 registers
  are unmatched and 41 undecided (``rtl/points.txt``); 6 RTL registers have no partner
  (``u_bank0..3.read_done``, which the synthesized netlist drives from an inverter, and
  ``u_inflight.g_slot[0..1].word_q[140]``), and 6 final-netlist cells have none (the clock gate
  ``clone_1_u_inflight.g_slot[1].u_gate.u_icg``, cloned by the timing repair, and five scan lockup latches).
  Trials R4 to R13 (runs/rtl_check.rst) traced it to the partitions' ``scan_in`` pins, which the top's chains
  rewire: held at 0 in functional mode, as ``scan_en`` is, ``equiv`` and ``rtl`` both pass on T14's files.
- Hold at the scan inputs (``scan_in[4]`` to ``SI`` pins in bank 2): the repair after global routing stopped
  with -152 ps left.

ECO run E8 on T14 (runs/top_eco.rst) did not improve it.

make signoff ended with ``make signoff: failed: signoff-top clock-report flat-timing``; every other step ran
and passed. The project's checks in this run:

- Scan shift: 8 chains, 1,626 shift cycles at the partition and 8,866 through the top and all four
  partitions, PASS. Four-state reset: partition RTL and netlist, top RTL, PASS.
- Gray buses: worst bit 222.7 ps, worst spread 26.2 ps at SS; 115.8 and 8.9 ps at FF, PASS (as S1, the
  partition being the same).
- Clock report, flat, SS: core_clk 408.7 to 802.8 ps from the top pin (337.9 ps skew; 221.7 at FF), tx_clk
  447.7 to 639.2 ps (129.8), rx clocks 182.1 to 235.0 ps from the partition pin (17.6), SRAM pins 408.7 to
  619.5 ps. FAIL.
- Flat timing, func: setup -248.3 ps SS, hold -126.0 ps SS and -64.2 ps FF. Shift: hold -252.0 ps SS and
  -190.1 ps FF at the Gray synchronizers' first stages (signoff/pending, flat-timing). FAIL.
- Floorplan figures: partition 56.9%, channels 11.952 um, SLVT 0.7% / 2.4% / 1.3% (partition, top, whole
  die), layers to M5 and M7, PASS.
- Hand-off views written to build/handoff.

Third and fourth make signoff (runs S3 and S4: partitions L10 and L11, top T15)
===============================================================================

Run S3 (``make signoff NUM_CORES=8``, fresh clone of commit 79697e5, 14:53) built and signed off the partition
(L10, ``SIGNOFF PASS sandpoint_link: 28 passed``, the ``die_area_um2`` goal included) and then stopped in the
top's global placement, where the new PHY strip script called an ITerm method that odb lacks::

    Error: global_place.tcl, 78 Invalid method. Must be one of: ... getSigType ...

Run S4 (fresh clone of commit 2765bf4, which fixed that and the tx scan-leg search, 15:58) ran the
partition's sign-off beside the top's flow for the first time. The top's sign-off then stopped on a full disk
(``errno=28`` in drc, bench, rtl and routing); the disk was cleared, the top's sign-off was stopped and run
again by hand at the same commit on the same files (19:02), followed by the project's checks. These figures
come from that sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - outcome
   * - partition, synthesis to GDS and views
     - about 20 min (detailed route 8.6 min)
     - GDS
   * - partition sign-off (L11)
     - beside the top's flow
     - ``SIGNOFF FAIL sandpoint_link: 26 passed; failed: constrained, record``
   * - top synthesis to placement
     - about 8 min
     - PHY strip: 1,280 buffers in 3 rows, at most 0.111 um off their pins
   * - top tree stage
     - 17 min
     - tx scan leg 10 buffers; setup met (+0.8 ps), hold repaired with 1,083 buffers
   * - top global route with repair
     - 101 min
     - 0 overflow, 868 mm; setup -93.1 ps (329 endpoints) and hold -113.2 ps left on global-route estimates
   * - top detailed route, fill, report, GDS
     - 30 min
     - 0 violations, 761,579 um, 641,069 vias
   * - top sign-off (T15), run again after the full disk
     - about 45 min
     - see below

L11 failed ``constrained``: the new shift-mode exception on scan flip-flops' D pins also cut hold from 350
input ports (``port_hold``). The exception now starts at registers (commit e745387), and
``signoff run ... --only constrained,slack`` on L11's files then passed both. ``record`` failed on the
exception counts that this changed. L10 and L11 are the same layout: setup +12.0 / +112.8 / +169.3 ps,
hold func +26.3 / +14.6 / +7.2 ps, shift +19.7 / +11.2 / +3.3 ps (SS / TT / FF), 22,574 placed cells.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - T14 (S2)
     - T15 (S4)
   * - setup, func SS (ps)
     - -248.3 (1,410 endpoints, -89.0 ns)
     - -197.1 (1,316 endpoints, -66.3 ns)
   * - hold, func SS / TT / FF (ps)
     - -117.1 / -77.9 / -60.3
     - -32.7 / -73.4 / -95.3 (363 endpoints at FF)
   * - worst hold path
     - ``scan_in[4]`` to an SI pin
     - ``u_bank2.g_entry[2].word[94]`` to ``u_bank2.u_data`` ``wd_in[94]``
   * - shift output hold at FF
     - -16.7 ps (480 PHY outputs)
     - met
   * - clock-pin slew at TT (limit 60 ps)
     - 184 ps (132 pins)
     - 437 ps (66 pins, worst ``u_bank0.arrival_word[135]``), and pulse width -20.1 ps on 3 of them
   * - port skew at SS (limit 47.1 ps)
     - 47.5 ps
     - 97.4 ps (17 of 263 fabric port registers)
   * - slew over the limit at SS
     - 123 pins, worst 502 ps
     - 46 pins, worst 563 ps
   * - grid
     - pass
     - fail: the 1,280 strip buffers have no supply connection
   * - IR
     - VDD 2.21%, VSS 2.83%
     - not run: the strip buffers' current cannot be counted
   * - wire, vias
     - 771,541 um, 637,145
     - 761,579 um, 641,069

The strip buffers were made ``dont_touch`` before the flow's ``global_connect``, which passes over such
cells; the strip script now connects them first (commit 96d9a1e, checked on S4's placement). The top's
``constrained`` failed on the same cut of port hold as L11, fixed likewise.

The clock nets that drive buffers alone now route on M5 to M7 (the leaves, which clock registers, stay on
the signal layers: runs/clock_leaves.rst), and the three estimates of the top registers' core_clk arrivals
(SS, scan_en held at 0, read by a probe script on the run's databases) still disagree:

.. list-table::
   :header-rows: 1

   * - parasitics
     - min / median / max (ps)
     - bank 0 data SRAM clock pin
     - partition core_clk pins
   * - tree stage, placement estimate (4_cts)
     - 508.6 / 548.7 / 660.9
     - 491.1
     - 331.1 to 348.4
   * - global-route estimate (5_1_grt)
     - 363.0 / 425.7 / 481.8
     - 320.8
     - 211.2 to 267.2
   * - sign-off's extraction (6_final)
     - 538.2 / 580.5 / 829.1
     - 624.7
     - 342.5 to 406.1

So the routed tree spreads over 291 ps where the tree stage saw 152, with a tail of registers and the
bank 0 SRAM some 120 to 170 ps late, and the global-route stage, which makes the last repair, saw all of it
about 150 ps early. Moving the clock nets off M4 took setup from -248.3 to -197.1 ps and hold at SS from
-117.1 to -32.7 ps, but the tree is still built and repaired on estimates that miss the routed wires; the
next step is to find the late tail's nets in the extraction (the 437 ps clock-pin slew at
``u_bank0.arrival_word[135]`` points to a long leaf) and to fit the estimates to T15's routing.

The project's checks on S4, run by hand after the top's sign-off at the same commit: scan shift passes at
both levels (1,626 and 8,866 shift cycles), the four-state reset passes, the Gray report passes (16 buses,
worst bit 115.3 ps at FF on the TX read pointer), floorplan figures pass (partition 57.2%, channels
11.952 um, SLVT 0.7 / 2.9 / 1.5%), the clock report fails on core_clk (413.1 to 829.1 ps from the top pin at
SS, 359.1 ps of skew; tx_clk 234.4 to 351.1 ps with 79.0 ps of skew and the rx clocks now meet theirs), and
flat timing fails as sign-off does (func setup -197.1 ps SS, hold -32.7 ps SS and -95.3 ps FF; shift hold
-96.0 ps SS at ``scan_in[2]`` to ``u_bank3.side_word[15]/SI``). ``make handoff`` wrote every view of both levels and
failed on the comparison of the top's Liberty views with T15's port timing, as on S2: 1,847 of 12,496 checks
over 10 ps at SS, 403 at TT and 113 at FF, all at the outputs.

Fifth make signoff (run S5: partition L12, top T17), stopped
============================================================

Run S5 (``make signoff NUM_CORES=8 SIGNOFF_CORES=8``, fresh clone of commit 07d95b7) built the partition to
GDS and views and took the top through placement and the tree stage into global routing, where the setup
repair ended at +0.43 ps and the hold repair, from -112.0 ps, had reached -64 ps when the machine was
restarted. Every run was stopped and the build folders were lost with it, so nothing of S5 was signed off.
What it showed at the tree stage and at global route is in runs/clock_leaves.rst, beside trial T18.

Sixth make signoff (run S6: partition L13, top T19)
===================================================

Run S6 (``make signoff NUM_CORES=8 SIGNOFF_CORES=8``, fresh clone of commit 09093ba into an empty build folder,
started 23:31) is the first whole run with the clock-leaf clustering of runs/clock_leaves.rst. The flow's
stages, from their logs:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - outcome
   * - partition, synthesis to GDS and views
     - 25 min (detailed route 12.3 min)
     - GDS and three views, one corner a session
   * - top synthesis to placement
     - 12 min
     - PHY strip: 1,280 buffers in 3 rows, at most 0.111 um off their pins
   * - top tree stage
     - 26 min
     - 30 leaves split into 65 cluster buffers, 31 gate-balance buffers; setup met (+0.062 ps), hold left
       at -1.2 ps after 115 hold buffers
   * - top global route with repair
     - 130 min
     - 0 overflow, 851 mm; setup -3.5 ps (6 endpoints) and hold -40.4 ps (against the 10 ps margin) left on
       global-route estimates, against T15's -93.1 and -113.2 ps
   * - top detailed route, fill, report, GDS
     - 42 min
     - 0 violations

The partition's figures equal L10's and L11's (setup +12.0 / +112.8 / +169.3 ps, hold func +26.3 / +14.6 /
+7.2 ps at SS / TT / FF, 22,574 placed cells). L13 ended ``SIGNOFF FAIL sandpoint_link: 27 passed; failed:
constrained`` only because the pending row ``sandpoint*:constrained`` no longer had anything under it. With the
row narrowed to the top (commit 411bab7) and nothing else changed, ``signoff run signoff/sandpoint_link.toml``
on L13's files ended ``SIGNOFF PASS sandpoint_link: 28 passed``.

The top (T19) was signed off by make signoff at commit 09093ba. Against T15, its layout differs in the tree
stage's clustering of long leaves alone:

.. list-table::
   :header-rows: 1

   * - figure (top)
     - T15 (S4)
     - T19 (S6)
   * - setup, func SS (ps)
     - -197.1 (1,316 endpoints, -66.3 ns)
     - -162.5 (1,117 endpoints, -59.1 ns)
   * - hold, func SS / TT / FF (ps)
     - -32.7 / -73.4 / -95.3
     - +3.2 / -26.0 / -44.4 (443 endpoints at FF, -3.58 ns)
   * - hold, shift SS / TT / FF (ps)
     - -32.7 / -73.4 / -95.3
     - -0.2 / -26.0 / -44.4
   * - core_clk flat at SS, min to max (skew)
     - 413.1 to 829.1 ps (359.1)
     - 419.3 to 767.7 ps (291.0)
   * - core_clk flat at FF (skew)
     - 288.3
     - 202.8
   * - tx_clk flat at SS (skew)
     - 79.0
     - 73.7
   * - clock-pin slew at TT
     - 437 ps on 66 pins
     - 131.7 ps on 34 pins
   * - port skew at SS (bound 47.1)
     - 97.4 ps, 17 registers
     - 109.3 ps, 11 registers
   * - slew over 320 ps at SS
     - 46 pins, worst 563 ps
     - 24 pins, worst 408.8 ps
   * - Gray buses, worst bit / spread at SS
     - not run
     - 221.8 / 25.4 ps (all 16 pass; FF 115.3 / 8.5)

The worst setup path runs from ``u_bank3.read_addr_done[2]`` through a compare and two buffers of 42 and 55
loads into ``u_bank0.rd_data``, 0.93 ns of data path, launched 132 ps after its capture clock. The worst hold
endpoints at FF are bank SRAM data pins (``u_bank2.u_side`` ``wd_in``), as in T15.

Three of T19's failures share one cause, found in the grid check's list: the PHY strip script
(``flow/sandpoint/phy_strip.tcl``) set every strip buffer upright, and one of the three rows it used is flipped, so
the 345 buffers there have their VDD pin on the VSS followpin and their VSS pin on the VDD one. Sign-off reads
681 pins cut off on each rail (``grid``), two VDD-to-VSS shorts and both rails open (``lvs``), one short in
``routing``, and, with neither rail in one piece, no IR figure (``ir``). The flow's own final report had
stopped on the same cells (``PSM-0069`` after 345 ``PSM-0039`` warnings), after the GDS was written, and make
signoff went on. The script now gives each buffer its row's orientation, and the floorplan check compares them
(commit eb254d0): it fails on T19's placement (345 buffers out of place) and passes on that placement with the
strip placed again by the fixed script. No whole run has been made with the fix.

``gatesim`` failed for the first time: ``test=restart`` fails on both netlists from every seed and initial
value, at the same time (16,324.6 ns, the stale-words case's step 4: 17 flits not delivered to the far die
after 2,000 cycles), while the RTL bench passes the same test and seed. The case was rewritten after S4's
commit (745b54f), so this is its first run on netlists. The RTL bench fails the same way once the case's
timing is moved (``+test=restart +stale_hold=15 +stale_slow_in=8``, seed 1: step 3, 17 flits not delivered
after 2,000 cycles), the restart-protocol probe that the README lists: flits go out on a link before its far
end has finished the restart exchange. The netlists' slightly different timing thus exposes a weakness of the
RTL's restart, a reason from a failing test for an RTL change that has not been made yet.

T19 was signed again by hand on the same files at commit 21c9307, whose pending list is T19's, with L13's
``SIGNOFF PASS`` beside it and ``--record``: ``SIGNOFF OPEN sandpoint (not signed off): 22 passed; open:
gatesim, grid, routing, ir, lvs, slack, clocks, electrical``. That run wrote runs/signoff.csv from T19's
figures.

Seventh make signoff (run S7: partition L14, top T20)
=====================================================

Run S7 (``make signoff NUM_CORES=8 SIGNOFF_CORES=8``, fresh clone of commit 2c84d59 into an empty build folder,
started 07:20) is the first whole run with the PHY strip fix of commit eb254d0. Its RTL is that of T19: the
restart fix (c249460), the per-bank read address register (60e0329) and the clock gate copies (77cf640) came
later.

The run did not go through in one piece. At 08:49, 16 minutes into the top's global route, a ``pkill -f``
pattern meant for a trial's tree stage also matched the run's own ORFS make, which stopped; make signoff went
on to its next step, ``signoff-top``, which built the global route again from the tree stage. The killed
route's shell then moved the stage's temporary log on exit, so the second route, complete and written
(``5_1_grt.odb`` at 10:46), failed on the log's ``mv``, and make signoff went on without a routed top. That
make signoff was stopped at 10:51, in ``scan-shift-link``, and ``make signoff`` was started again in the same
checkout: it found everything up to ``5_1_grt.odb`` up to date, signed the partition off again and went on
with the top's detailed route. Every figure below comes from that second invocation, on the databases of the
first. Nothing in the top's layout depends on the restart, since the global route was rebuilt from the tree
stage's database and its figures (setup -3.5 ps, hold -40.4 ps, 850.7 mm before repair) equal T19's.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - outcome
   * - partition, synthesis to GDS and views
     - 25 min
     - L14, the same figures as L13 (setup +12.0 / +112.8 / +169.3 ps, hold func +26.3 / +14.6 / +7.2 ps at
       SS / TT / FF, 22,574 placed cells, IR 0.107%)
   * - top synthesis to placement
     - 13 min
     - PHY strip: 1,280 buffers in 3 rows, at most 0.111 um off their pins; the floorplan check's PHY strip
       row passes (0 buffers out of place)
   * - top tree stage
     - 27 min
     - as T19: setup +0.062 ps, hold -1.2 ps after 115 hold buffers
   * - top global route with repair
     - 117 min (the second build)
     - as T19: 0 overflow, setup -3.5 ps, hold -40.4 ps on estimates
   * - top detailed route, fill, report, GDS
     - 46 min route, 6 min report
     - 748 mm, 634,679 vias, 0 violations; the final report's grid analysis passed (no ``PSM-0069``)

``signoff run`` on the partition ended ``SIGNOFF PASS sandpoint_link: 28 passed`` in both invocations.

The top (T20) ended ``SIGNOFF FAIL sandpoint (not signed off): 23 passed; failed: grid, routing, ir, lvs;
open: gatesim, slack, clocks, electrical``. Each of the four failures is the same line, for example::

    FAIL  grid         7 of 8 items passed, 109 s
            fail pending/*: nothing fails under the pending row sandpoint:grid: remove the row

so the strip fix cleared all four, and the rows are now removed. Sign-off's IR drop with the feed points as
modelled is 1.81% on VDD and 1.65% on VSS (12.7 and 11.5 mV), within the top's 2.5%. The flow's final report
ran its own grid analysis through, without the ``PSM-0069`` of T19.

The final netlists of both levels are byte for byte those of S6 (``cmp`` on sign-off's ``layout/final.v``), and
every timing, clock, slew, size and power figure of T20 equals T19's:

.. list-table::
   :header-rows: 1

   * - figure (top)
     - T19 (S6)
     - T20 (S7)
   * - grid, lvs, routing
     - fail (flipped strip row)
     - pass
   * - IR drop VDD / VSS, feed points as modelled
     - not measurable
     - 1.81 / 1.65%
   * - setup, func SS (ps)
     - -162.5 (1,117 endpoints)
     - -162.5 (1,117 endpoints)
   * - hold, func SS / TT / FF (ps)
     - +3.2 / -26.0 / -44.4
     - +3.2 / -26.0 / -44.4
   * - core_clk flat at SS, min to max (skew)
     - 419.3 to 767.7 ps (291.0)
     - 419.3 to 767.7 ps (291.0)
   * - ``gatesim``
     - ``test=restart`` fails on both netlists
     - the same (RTL of 2c84d59)
   * - ``rtl``, ``equiv``, ``drc``, ``faults``, ``record``
     - pass, but ``record`` failed in S6's own run (figures moved from T15's)
     - pass

The project's layout reports were run from S7's checkout on its sign-off folders while the top's sign-off was
still running (``make clock-report flat-timing gray-report floorplan-figures LAYOUT_REPORTS=...``): clock-report
FAIL (core_clk as above), flat-timing FAIL (func as sign-off; shift hold -44.8 ps SS, -56.6 ps FF at
``scan_in``), gray-report PASS (all 16 buses, worst 221.8 ps and 25.4 ps of spread at SS), floorplan-figures
PASS. Each printed S6's figures to the digit. ``make ir-phases`` then read the IR drop with the rails swapped and with the bump rows shifted by half a pitch:

.. list-table::
   :header-rows: 1

   * - bump phase
     - VDD
     - VSS
   * - feed points as modelled (``signoff-top``)
     - 1.81%
     - 1.65%
   * - rails swapped
     - 1.61%
     - 1.71%
   * - rows shifted by half a pitch
     - 1.82%
     - 1.38%

All are within the top's 2.5% (finding 16 of the second review round). The step itself reported failure,
because S7's checkout still held the ``sandpoint:ir`` pending row and each phase's ``--only ir`` run found
nothing under it. make signoff's own scan shift runs passed (``SCAN SHIFT PASS: sandpoint_link, 8 chains, 1626 shift
cycles`` and ``sandpoint, 8 chains, 8866 shift cycles``), and so did its four-state reset runs on the RTL of
both levels and on the partition's netlist. make signoff was then stopped in its second pass of the layout reports (``gray-report`` had printed the same
figures again), since those had already been read from the same folders, and ``make handoff`` was started by
itself in S7's checkout. It wrote every view of both levels (GDS, LEF, Liberty at slow, typical and fast,
netlist, SPEF at SS and FF, and the SDC of both modes) and failed its comparison of the top's views with the
routed top's port timing as on S4: ``compare_views: FAIL at SS, 1854 port checks differ by more than 10 ps or
exist on one side only`` (TT 407, FF 133), all at the outputs. runs/signoff.csv stays T19's; T20's ``record``
check passed against it (26 of 26 items).

Ninth make signoff (run S9: partition L15, top T21)
===================================================

Run S9 (``make signoff NUM_CORES=8 SIGNOFF_CORES=8``, fresh clone of commit b2266fb into an empty build folder,
started 15:53) is the first whole run of the restart answer rule (commit c249460), the per-bank read address
register (60e0329), and the clock gate copies and SRAM tap buffers of the top's tree (77cf640, 0580a8a). It ran
without interruption. The partition was routed and its views written by 16:20, the top reached its tree at
17:08, global routing and its repair took until 19:08 (the hold repair alone 4,582 s), and detailed routing
ended with 0 violations (775.7 mm, 665,613 vias).

- Partition, L15: ``SIGNOFF PASS sandpoint_link: 28 passed``, every figure equal to L14's (setup +12.0 ps, hold
  +3.3 ps at the worst corner and mode, 22,574 placed cells, 6.92 mW).
- Top, T21: the sign-off items below. ``gatesim`` passed every test on the synthesized and the final netlist,
  the restart case included, and failed only on its pending row, which had nothing left under it and is now
  removed.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - T20 (S7)
     - T21 (S9)
   * - setup func SS
     - -162.5 ps, 1,117 endpoints, -59.1 ns
     - -47.4 ps, 222 endpoints, -2.09 ns
   * - hold func SS / TT / FF
     - +3.2 / -26.0 / -44.4 ps
     - -14.5 (119 PHY inputs of ``u_link0``) / -0.8 / -26.1 ps (21 endpoints)
   * - hold shift SS / TT / FF
     - -0.2 / -26.0 / -44.4 ps
     - met / met / -11.3 ps (54 endpoints)
   * - output hold FF
     - -3.7 ps
     - met
   * - port skew at SS
     - 109.3 ps on 11 of 263
     - 57.1 ps on 78 of 263 (bound 47.1)
   * - clock-pin slew at TT
     - 131.7 ps on 34 pins
     - 111.4 ps on 20 pins (limit 60)
   * - slew at SS
     - 24 pins, worst 408.8 ps
     - 25 pins, worst 487.9 ps
   * - gatesim
     - restart case fails
     - pass

The setup gain is the per-bank read address register: none of the 35 paths in sign-off's setup report at SS
starts at ``read_addr_done`` now, and the worst runs from a bank's arrival register to the merge (``u_bank0.arrival_word[138]`` to
``u_merge.masked[13]``). The hold at SS is new and has one cause. The rx_clk0 mux sat 37 um east of the
partition's rx_clk pin and drove 27 fF of wire, so ``u_link0/rx_clk`` came at 144.9 ps where T20 had 88.3 ps,
and the partition view's 80 ps hold time at its PHY inputs was missed::

     1   14.0617    0.0657    0.0385    0.0385 ^ rx_clk0 (in)
     1   13.3047    0.1719    0.0931    0.1317 ^ _68403_/Y (AO21x1_ASAP7_75t_L)
                    0.1749    0.0133    0.1449 ^ u_link0/rx_clk (sandpoint_link)
                                       -0.0145   slack (VIOLATED)

The other three muxes sat within 2 um of their pins. Commit 51b2310 places each rx mux beside its pin after
global placement; a placement from S9's floorplan put all four there and brought ``u_link0/rx_clk`` from 168.5
to 109.4 ps on placement estimates, level with the others. The tree stage's repair had already seen this pin
(``u_link0/rx_data[59]``, -37.1 ps after 2,846 hold buffers), and the global-route repair stopped at -47.8 ps
there, since the PHY port nets are kept from the repairs.

The project's layout reports were run from the head's checkout (commit 51b2310, with the flat scripts of
runs/flat_reference.rst) on S9's sign-off folders while make signoff went on:

- Clock report, flat, func: ``core_clk`` 461.6 to 751.3 ps from the top pin at SS with 227.4 ps of skew (T20
  419.3 to 767.7, 291.0), 275.3 to 476.0 ps and 165.3 ps at FF; clock-pin slew 111.4 ps at TT. ``tx_clk`` 270.7
  to 397.1 ps, 84.7 ps of skew (met). The rx clocks 179.8 to 253.8 ps from their partition pins, 18.0 ps of skew
  (met); ``u_link0``'s pin at 115.4 to 131.0 ps against about 80 for the others. FAIL on core_clk insertion,
  skew and slew.
- Flat timing: func setup -53.9 ps at SS (a scan chain hand-off from ``u_link1``'s lockup latch into
  ``u_link2``, bounded at 850 ps as a crossing; the next paths read -47.4 ps as sign-off does), func hold -60.0 ps at SS inside ``u_link0`` from ``rx_data0``
  (the same mux) and -26.1 ps at FF as sign-off; shift hold +6.4 ps at SS and -11.3 ps at FF, both equal to
  sign-off. FAIL.
- Gray buses: all 16 pass, worst bit 221.8 ps and spread 25.4 ps at SS (the partition is L14's). PASS.
- Floorplan figures: PASS.

make signoff's own steps after the top's sign-off: ``make ir-phases`` read the top's drop within 2.5% at every
bump phase (VDD / VSS: 1.64 / 1.69% with the rails swapped, 1.66 / 1.44% with the bump rows shifted by half a
pitch, against 1.67 / 1.68% as modelled in T21). Scan shift passed at both levels (``SCAN SHIFT PASS:
sandpoint_link, 8 chains, 1626 shift cycles`` and ``sandpoint, 8 chains, 8872 shift cycles``), and so did the
four-state reset runs on the RTL of both levels and on the partition's netlist. Its own layout reports and
``make handoff`` had not finished when this record was written, so the hand-off views of S9 were not read, and
the figures above are those of the head's scripts.


Tenth make signoff (run S10: partition L16, top T22)
====================================================

Run S10 (``make signoff NUM_CORES=8 SIGNOFF_CORES=12``, fresh clone of commit 8747303 into an empty build
folder, started 00:59) is the first whole run with the rx clock muxes placed beside their partition pins
(51b2310), the ECO in ``make signoff`` (2f5118c), and the checks after the top's flow side by side (8747303).
Before its ECO began, the checkout was moved to commit 61e5995, whose changes to the flow's inputs are in
``flow/sandpoint/eco.tcl`` alone (the SLVT swap, slew, long-wire and clock pin buffers of runs/top_eco.rst, E17),
so every stage before the ECO is the same as a clean run of that commit.

- The partition was routed and its views written by 01:29. L16: ``SIGNOFF PASS sandpoint_link: 28 passed``,
  every figure equal to L15's (setup +12.0 ps, hold +3.3 ps at the worst mode and corner, 22,574 placed
  cells, 6.92 mW, IR 0.107%).
- The top, T22: placement by 01:53 (each rx mux placed under its partition's pin, ``FLW-0988``), the tree by
  02:28 (175 delay buffers; free registers' median 608.7 ps; 2,862 hold buffers in the repair after it),
  global routing and its repair by 04:03 (0 overflow, 885.4 mm; setup left at -141.0 ps on two scan-input
  paths, hold at -19.0 ps on ``u_spray.remap[45][0]/SI``), detailed routing by 05:03 with 0 violations
  (766.9 mm, 658,951 vias), GDS at 05:15.
- The ECO's first call stopped in its edit step::

      [WARNING STA-0101] object 'NULL' not found.
      Error: eco.tcl, 488 invalid command name "NULL"

  on a slew net that a delay cell had emptied before its buffer was placed. Since ``signoff-top`` depends on
  the ECO, make signoff would have gone on to checks without a top to read, so it was stopped at 05:25, the
  stage was mended (commit 3a1230b, which changes only that loop), the checkout moved to it, and ``make
  top-eco`` run again in the same build folder.

The ECO's own extraction of T22 before any edit, which on T20 and T21 equalled sign-off's figures, read::

    [INFO FLW-0950] ECO before, slow: setup WNS -55.6 ps, TNS -1598.1 ps, hold WNS -15.3 ps, TNS -15.3 ps.
    [INFO FLW-0950] ECO before, fast: setup WNS 87.3 ps, TNS 0.0 ps, hold WNS -8.4 ps, TNS -138.8 ps.
    [INFO FLW-0954] ECO: 364 endpoints under 8.0 ps of hold slack, 0 more on PHY port or clock nets left alone.

No hold endpoint lies on a PHY port net any more: the rx_clk0 mux beside its pin removed T21's 119 PHY input
misses at SS.

Run again at 3a1230b, the ECO's edit step swapped 883 cells to SLVT in three rounds (setup at SS -55.6 to
-44.9 ps), placed 364 delay cells (362 endpoints covered), 80 slew and long-wire buffers on 70 nets and 6
clock pin buffers, and routed 707 nets again in 4,224 s, with two restarts on scan enable pins without an
access point; 39 other nets changed shape, one of them a clock leaf. Its extraction after routing read::

    [INFO FLW-0950] ECO after, slow: setup WNS -134.9 ps, TNS -161.0 ps, hold WNS -16.2 ps, TNS -16.2 ps.
    [INFO FLW-0950] ECO after, fast: setup WNS 106.3 ps, TNS 0.0 ps, hold WNS -12.5 ps, TNS -46.2 ps.

Setup TNS fell from -1,598.1 to -161.0 ps and two endpoints are left, but the worst got worse: the path from
``scan_in[6]`` to ``u_inflight.g_slot[1].word_q[95]/SI`` (against the 850 ps bound from the scan inputs) now
runs through a buffer on the port's own wire (60.3 ps) and three repeaters on the wire to the register (42.1,
45.7 and 59.2 ps), the additions of commits 1daa69d and 61e5995, where before it had one input buffer and one
BUFx24. Each repeater costs more than the wire it divides. Commit 12741ca takes both additions out again and
keeps the single buffer halfway, which took T21's like path from -29.4 to -6.4 ps (E17d). The second endpoint
is ``u_bank0.g_entry[1].word[139]/SI`` at -26.1 ps, from the same bound.

The rest of make signoff's recipe after the ECO (the top's sign-off with the layout-only checks beside it,
then the extraction-based checks side by side) was started by hand at 06:59 in the same build folder, with
the commands of the recipe. The top's sign-off items read so far (T22 after the ECO; T21 for comparison):

.. list-table::
   :header-rows: 1

   * - sign-off item
     - T21 (S9, no ECO)
     - T22 after the ECO (S10)
   * - setup func SS
     - -47.4 ps, 222 endpoints, -2.09 ns
     - -148.7 ps, 2 endpoints, -0.19 ns (both scan input paths, ``scan_in[6]`` the worst)
   * - hold func SS / TT / FF
     - -14.5 / -0.8 / -26.1 ps
     - -6.2 (``scan_in[4]`` to ``u_spray.remap[45][0]/SI``) / met / -12.5 ps (3 endpoints)
   * - hold shift SS / TT / FF
     - met / met / -11.3 ps (54)
     - -22.2 (2) / -8.9 (1) / -4.1 ps (1), the same scan input path
   * - slew
     - 25 pins at SS (worst 487.9 ps), 12 at TT and FF
     - 26 pins at SS (worst 351.7 ps), none at TT and FF
   * - clocks (port skew, clock-pin slew at TT)
     - open: 57.1 ps against 47.1; 111.4 ps on 20 pins against 60
     - every item met; the check failed only because its pending row had nothing left under it (removed)

Grid, crossings, equivalence, parasitics, corners, LVS, macros, exceptions, constrained, SDC and bench passed.

By 08:20 the top's sign-off had also passed coverage, power, IR, routing and gatesim (every test on both
netlists), with DRC, mutants and the last items still running, so S10 has no verdict for the top. Beside it,
scan shift passed at both levels (``SCAN SHIFT PASS: sandpoint_link, 8 chains, 1626 shift cycles`` and
``sandpoint, 8 chains, 8872 shift cycles``, the top on the ECO's netlist), the four-state reset runs passed,
and IR with the rails swapped read 1.64% on VDD and 1.78% on VSS (within 2.5%); the shifted phase and the
project's layout reports and hand-off views had not run to their end.

By 08:33 DRC, mutants, RTL, levels and goals had passed as well; the planted fault (``faults``) and
``record`` were still running. Apart from those two, the top's open items are ``slack`` (the two scan input
paths and three FF hold endpoints above), ``electrical`` (26 slew pins at SS), and ``clocks`` failing only on
its emptied pending row.

The top's sign-off of T22 after the ECO had not finished when the session ended: the planted fault, the
record, the rails-shifted IR phase and the project's layout reports and hand-off views gave no result, so S10
has no verdict for the top. T22's database then served run E18 (runs/top_eco.rst).

Eleventh make signoff (run S11: partition L17, top T23)
=======================================================

Run S11 (``make signoff NUM_CORES=8 SIGNOFF_CORES=12``) started at 10:04 from a fresh clone of commit f74cbbb
into an empty build folder. During the top's global placement (10:50) the checkout was moved to commit 3c30af3,
whose flow inputs differ only in the top's constraints and the ECO script, and before the ECO to 39345c3, which
changes the ECO script alone. ``constraints/sandpoint.sdc`` was dated back to its clone time, so that the flow
did not run synthesis again for a file whose change does not reach it: before the tree the new constraints
read the same for placement (both count ``scan_in`` from the ``core_clk`` port), and from the tree on the flow
reads the file itself (``flow/common/post_cts.tcl``). S11 is therefore no clean run of one commit; its stages
after placement are those of 3c30af3, and its ECO that of 39345c3.

- The partition was routed and its views written by 10:40 (L17).
- The top, T23: placement as S10's (the same flow inputs), the tree by 11:56 (2,921 hold buffers in the repair
  after it, S10 2,862), global routing and its repair by 13:45 (0 overflow, 882.0 mm; the repair ended with
  setup met on the estimate, where S10's had left -141.0 ps on the scan input paths, and hold at -3.7 ps
  against its 10 ps margin), detailed routing by 14:45 with 0 violations (768.8 mm, 659,359 vias).
- The ECO (39345c3) ran in 40 minutes, all of it in this session's order (extract 14:49, edit 14:55, route
  done 15:22). Its own lines::

      [INFO FLW-0950] ECO before, slow: setup WNS -45.6 ps, TNS -1805.9 ps, hold WNS 13.1 ps, TNS 0.0 ps.
      [INFO FLW-0950] ECO before, fast: setup WNS 115.4 ps, TNS 0.0 ps, hold WNS -15.3 ps, TNS -575.6 ps.
      [INFO FLW-0966] ECO: setup round 1, 546 endpoints under 25.0 ps, 1944 cells to SLVT.
      [INFO FLW-0954] ECO: 708 endpoints under their hold target, 0 more on PHY port or clock nets left alone.
      [INFO FLW-0970] ECO: 83 nets over 288.0 ps of slew, 83 buffers.
      [INFO FLW-0975] ECO: 796 nets of the design touched, hold target 30.0 ps through them.
      [INFO FLW-0954] ECO: 50 endpoints under their hold target, 0 more on PHY port or clock nets left alone.
      [INFO FLW-0958] ECO: wires of 1662 nets removed for routing.
      [INFO FLW-0960] ECO: detailed routing took 1514 s.
      [INFO FLW-0950] ECO after, slow: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 21.7 ps, TNS 0.0 ps.
      [INFO FLW-0950] ECO after, fast: setup WNS 135.3 ps, TNS 0.0 ps, hold WNS 0.6 ps, TNS 0.0 ps.

  1,997 cells went to SLVT in four rounds, 857 delay, slew and clock pin buffers were placed, and detailed
  routing needed no restart (E18's two pins without an access point belong to T22's layout). 40 untouched
  nets changed shape, one a clock leaf (``clknet_1_0__leaf_u_bank3.arrival_clk_clone1``).
- The top's sign-off started at 15:38 with the checkout at a24821c, whose signoff/pending no longer holds the
  top's slack and electrical rows. Items read when this was written: ``slack`` 36 of 36 and ``electrical`` 13
  of 13 passed, with lock, placement, size, design, structure, grid, crossings, equivalence, parasitics and
  corners.

.. list-table::
   :header-rows: 1

   * - T23 after the ECO (sign-off)
     - SS
     - TT
     - FF
   * - setup func
     - +15.4 ps (a lockup latch borrows to 0.0)
     - +81.7 ps
     - +135.3 ps
   * - hold func
     - +21.7 ps
     - +12.7 ps
     - +3.8 ps
   * - setup shift
     - +1,361.7 ps
     - +1,528.6 ps
     - +1,619.0 ps
   * - hold shift
     - +21.7 ps
     - +12.7 ps
     - +6.9 ps

runs/signoff.csv was renewed from T23 after the ECO while S11's sign-off ran: ``signoff run
signoff/sandpoint.toml -j 4 --only slack,power,routing,placement,size,constrained,exceptions,parasitics,corners
--record`` from a checkout of a24821c whose build folder is S11's, with its own output folder (9 passed). The
top's figures moved from T19's: setup slack -162.5 to 0 ps (the borrowing lockup latch), hold -44.4 to +3.8
ps, 112.2 mW (108.5), 766.0 mm of wire (748.2), 41,690 synthesized cells (40,492), 8,391.6 um2 of cells
(8,015.1), 45,902 timed endpoints (44,910), 10 exceptions (9). S11's own ``record`` check still reads the file
of its checkout, T19's.

By 16:45 the top's sign-off had also passed lock, placement, size, design, structure, grid, crossings,
equivalence, LVS, bench, coverage, power, macros, gatesim, IR, routing, exceptions, constrained, SDC,
mutants, DRC, RTL, levels and goals, and failed ``clocks`` (7 of 10) on port skew alone::

    fail port_skew/func/SS/core_clk: 0.062263 ns (at most 0.04705), u_ingress.port_flit[3]$_DFF_P_/CLK at 0.6698, mean 0.6076; 81 of 263 port registers over

(59.4 ps at TT, 57.9 ps at FF). T22 after S10's ECO and E18 met it with the same tree: on T23 the wire that
``clkbuf_1_1_1_clk_regs`` drives carries 29.2 fF (T22 14.8 fF), so ``clkbuf_2_3_0_clk_regs`` takes 77.0 ps
(41.2 ps) and the branch that holds the port registers arrives 48 ps later. The clock wires are routed with
the rest in the flow's global and detailed routing, so a change of the signal nets around them (here the
repairs' new hold buffers at the ports in shift) can move them. The planted fault and the record were still
running. Steps beside the sign-off: scan shift passed at both levels (``SCAN SHIFT PASS: sandpoint_link, 8
chains, 1626 shift cycles``, ``sandpoint, 8 chains, 8872 shift cycles``), the four-state runs passed (partition
RTL and netlist, top RTL), and IR held within the top's 2.5% at the three bump phases (worst rail 1.67% as
modelled, 1.64% with the rails swapped, 1.60% shifted by half a pitch).

The project's flat timing and clock report were run at 17:00 on S11's sign-off folders from the checkout of
a24821c (``make flat-timing`` and ``make clock-report`` with S11's folders named, beside the sign-off's last
checks). Flat timing failed on one path: func setup at SS -7.1 ps on the chain hand-off from
``u_link1/scan_lockup2`` to ``u_link2/u_tx_buffer.g_entry[8].value[0]/SI`` (bounded at 850 ps; sign-off
times the partitions as views and does not see it), then +0.0 ps at a borrowing lockup latch and +3.6 ps;
func hold +9.0 ps at SS and +6.8 ps at FF, shift met at both corners. The clock report failed on core_clk alone:
475.4 to 738.3 ps from the top pin with 200.1 ps of skew at SS (FF 281.6 to 446.4 ps, 129.1 ps), against
600 and 100 ps; tx_clk read 261.3 to 394.5 ps with 93.8 ps of skew (FF 79.6 ps), within its 100 ps, where
T22 and E18 had read 133.7 ps; the rx clocks, clock-pin slew at TT, shift mode and the partition alone passed.

S11's top sign-off ended at 17:15::

    SIGNOFF FAIL sandpoint (not signed off): 29 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt

The planted fault was caught (``faults`` 1 of 1), and ``record`` failed on 9 of 26 items against the file of
its checkout, T19's figures, which T23's have since replaced.

The steps after the sign-off then ran in S11's own checkout (a24821c). ``gray-report`` passed at SS and FF
(all 16 buses, worst bit 221.8 ps, spread 25.4 ps at SS), ``floorplan-figures`` passed (SLVT 0.7% of the
partition, 4.2% of the top, 2.0% of the die), ``clock-report`` and ``flat-timing`` failed as read above, and
``make handoff`` wrote the views and failed its comparison at the top's outputs as on S7: ``compare_views: FAIL
at SS, 1837 port checks differ by more than 10 ps or exist on one side only`` (TT 520, FF 196; at SS output hold
up to 48.6 ps optimistic, output setup up to 11.5 ps, inputs within 0.05 ps).
