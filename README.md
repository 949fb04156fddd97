Sandpoint-D2D
=============

Sandpoint-D2D is the die-to-die link striper and reorder unit of a multi-die server processor. It takes fabric
flits at one flit per core cycle (1.0625 GHz), tags each with a per-destination sequence number, stripes them
over four 400 MHz die-to-die links by an address hash, and keeps a copy until the far die acknowledges it. On
the receiving side it puts the flits of each destination back in order from four reorder banks and hands them to
the fabric. A lost word is sent again without taking its link down, and a failed link's flits are sent again on
the others, so the full rate holds with any one link down. It is built in ASAP7 as a top (`sandpoint`) with four
copies of a hardened link partition (`sandpoint_link`) and 10 SRAMs, and is signed off at SS 0.63 V 100 C, with
hold at FF.

![Top, routed](runs/img/sandpoint_final.png)

The top as routed in run T21 (make signoff S9, commit b2266fb; `scripts/layout_picture.py` on its routed
database, as `make pictures` does): the four link partitions under the PHY port strip on the north edge, the
eight bank SRAMs in pairs below them, the in-flight store's two SRAMs at the east edge, receive-side logic blue,
send-side red, the merge orange.

**It is not signed off, and release 1.0 has not been made.** The last whole `make signoff` with a verdict at
both levels is S9 (a clean checkout of commit b2266fb, runs/make_signoff.rst):

- The partition (run L15) is signed off: `SIGNOFF PASS sandpoint_link: 28 passed`.
- The top (run T21) ends `SIGNOFF FAIL sandpoint (not signed off): 26 passed; failed: gatesim, record; open:
  slack, clocks, electrical`. `gatesim` failed only on a pending row with nothing left under it (since
  removed); `record` failed because runs/signoff.csv still held T19's figures.

Make signoff S10 (commit 8747303, moved to 61e5995 and 3a1230b for its ECO) signed off its partition again
(L16, figures equal to L15's) and routed its top (T22) with 0 violations, but was not finished in one session,
so it gave no verdict for the top. Sign-off of T22 after its ECO read setup at SS -148.7 ps on two scan input
paths alone, hold -6.2 ps at SS and -12.5 ps at FF (3 endpoints), shift hold -22.2 ps at `scan_in[4]`, and 26
pins over the slew limit, with every clocks item met (port skew and clock-pin slew closed).

Each of those misses has its cause mended in commits 3c30af3 and 39345c3 (runs/top_eco.rst, E18): the scan
inputs' bound in func is counted from `core_clk`'s port, the flow's mode holds the ports to the tester's edge
in shift, and the ECO swaps paths under 25 ps to SLVT, sizes its slew buffers by their load and searches for
hold again after its edits. Run E18, 3c30af3's ECO on T22, was signed off from a scratch checkout on S10's
folders: every setup and shift item met at SS, TT and FF, no slew pin, flat setup and shift met, and one miss
left, func hold at FF -12.5 ps on three registers of bank 3, which 39345c3 aims at and which S11's top,
built with it, meets. Make signoff S11 (a clean clone of f74cbbb, moved to 3c30af3 during the top's placement, to 39345c3
before its ECO and to a24821c before the top's sign-off, runs/make_signoff.rst) is the first to build the top
with all of them. Its partition, L17, is signed off (`SIGNOFF PASS sandpoint_link: 28 passed`). Its top, T23,
routed with 0 violations, and on the ECO's result sign-off's `slack` (36 of 36: setup +15.4 / +81.7 / +135.3
ps and hold +21.7 / +12.7 / +3.8 ps at SS / TT / FF in func, shift met) and `electrical` (13 of 13) pass,
with every other check read by 16:45 (DRC, LVS, IR, mutants, gatesim among them), except `clocks`: port skew at
the fabric port registers is 62.3 ps at SS against 47.05, because one branch of the core_clk register tree
was routed at twice T22's capacitance. Its verdict: `SIGNOFF FAIL sandpoint (not signed off): 29 passed;
failed: clocks, record; not applicable: frozen, antenna, rebuilt`. `record` compared with T19's figures, which
runs/signoff.csv has since been renewed from T23's.

The figures in the table below are still S9's, with E18's and S11's beside them where they changed them.

doc/release.rst says what a release 1.0 would contain and what stands between it and this run.

RTL freeze: the RTL is frozen at commit f6140fa, and with it the top's outline, 400.032 x 200.07 um (doc/spec.rst,
Floorplan). Later RTL changes need a reason from a report, a review or a failing test. Two have been made, both
at the top: the restart answer rule of commit c249460, from the failing `gatesim` case (runs/restart_answer.rst),
and a read address register per reorder bank, from T19's setup report (runs/top_setup.rst).

Targets and results
-------------------

Runs L15 and T21 are the two levels of make signoff S9 (clean checkout of commit b2266fb); their figures are
sign-off's. The project's layout reports on S9 (`make floorplan-figures`, `gray-report`, `clock-report`,
`flat-timing`) were run from the head's checkout (commit 51b2310) on S9's sign-off folders while S9 went on;
the scan shift, four-state and IR-phase rows are S9's own steps. Top figures rest on
the SRAMs' typical-only timing views and are estimates (sign-off notes it on each).

| target | specification | measured | source |
|---|---|---|---|
| throughput, one link down | 1,000 flits per 1,000 cycles at ingress and egress, for flits spread evenly over the 16 destinations (each once in every 16 flits). Random destinations run slower, see *Sandpoint-D2D specification*, Round trip and window | 1,000 and 1,000 | top bench `+test=workload`, sign-off bench in T21 |
| one-way traffic | full rate, no link down | 1,000 and 1,000 | top bench `+test=oneway`, T21 |
| one destination alone | derived, window of 16 | 204 flits per 1,000 cycles at ingress, 223 at egress (links of 24 to 84 cycles one way) | top bench `+test=oneway`, T21 |
| in-order latency | at most 7 core cycles from the partition's port register | 6 cycles, every link to every destination (64 flits), bound asserted on each | top bench (`FIGURE inorder_latency_cycles`), sign-off `goals` in T21 |
| partition cells | about 23,000 placed | 17,648 logic cells, 22,574 placed with taps, fill aside; `EB_DEPTH` 12 | sign-off L15 |
| top's own cells | about 17,000 (the amended plan: about 37,000 logic) | 38,166 logic cells (41,690 from synthesis), 54,695 placed after routing with the 1,280 strip buffers and the clock gate copies (sign-off's counts) | sign-off T21 |
| cells, both levels | about 109,000 placed | 108,758 logic cells (sign-off's all_levels_cells); 144,991 placed with taps, repair and the strip buffers, fill aside | sign-off T21 and L15 |
| partition utilization | 58% | 57.7% (sign-off), 57.2% logic cells alone | L15, `make floorplan-figures` at 51b2310 on S9's folders |
| outlines (die area) | top 80,030 to 80,040 um2, partition 6,620 to 6,625 um2 | 400.032 x 200.07 um (80,034 um2), 81.216 x 81.54 um (6,622 um2) | sign-off `goals`, T21 and L15 |
| channels between partitions | at most 12 um | 11.952 um | `make floorplan-figures` at 51b2310 on S9's folders |
| SLVT share | at most 35% | partition 0.7%, top 0.6%, whole die 0.7% | `make floorplan-figures` at 51b2310 on S9's folders |
| partition setup, SS / TT / FF | met | +12.0 / +112.8 / +169.3 ps (func) | L15 (equal to L14) |
| partition hold, SS / TT / FF | met | func +26.3 / +14.6 / +7.2 ps, shift +19.7 / +11.2 / +3.3 ps, with the 50 ps hold budget on the core-side outputs | L15 (equal to L14) |
| top global route | no overflow | 0 overflow, 891 mm; setup -31.4 ps and hold -47.8 ps (against a 10 ps margin, at `u_link0/rx_data[59]`) left on estimates | T21 flow log |
| top routed | DRC and LVS clean | 775.7 mm of wire, 665,613 vias, 0 router violations; DRC, LVS, routing and grid pass | T21 |
| top setup, SS / TT / FF | met | -47.4 / +99.9 / +161.9 ps (func; 222 endpoints miss at SS, -2.09 ns); E18: met at every corner in func and shift; S11 (T23 after the ECO): func +15.4 / +81.7 / +135.3 ps, shift met | T21; E18 (ECO of 3c30af3 on S10's T22, scratch sign-off); S11 |
| top hold, SS / TT / FF | met | func -14.5 / -0.8 / -26.1 ps (119 PHY inputs of `u_link0` at SS; 21 endpoints at FF, -0.13 ns), shift +6.4 / +2.3 / -11.3, output hold met; E18: func met / met / -12.5 ps (3 endpoints of bank 3), shift met at every corner; S11 (T23 after the ECO): func +21.7 / +12.7 / +3.8 ps, shift +21.7 / +12.7 / +6.9 ps | T21; E18; S11 |
| flat timing, func and shift | as the views' | func setup -53.9 ps SS (a chain hand-off between partitions, then -47.4 as sign-off), hold -60.0 ps SS inside `u_link0` (the rx_clk0 mux) and -26.1 ps FF; shift hold +6.4 ps SS and -11.3 ps FF, equal to sign-off. E18: func setup met at SS (a lockup latch borrows to 0.0 ps, then +23.3), hold +5.7 ps SS and -12.5 ps FF (bank 3, as sign-off); shift hold +22.2 / +7.2 ps. T23 (S11): func setup -7.1 ps SS on one chain hand-off bounded at 850 ps, hold +9.0 / +6.8 ps; shift met | `scripts/flat_timing.tcl` at 51b2310 on S9's folders; at 3c30af3 on E18's; at a24821c on S11's |
| clock insertion and skew, flat, SS / FF | core and tx within 600 ps of the top pin, skew 100; rx within 350 of the partition pin, skew 80 | core_clk 461.6 to 751.3 ps, skew 227.4 (FF 275.3 to 476.0, 165.3); tx_clk 270.7 to 397.1, skew 84.7 (FF 72.2), met; rx_clk 179.8 to 253.8 from the partition pin, skew 18.0 (FF 21.3), met; E18: core_clk 472.1 to 757.1 ps, skew 223.6 (FF 162.2); tx_clk 239.0 to 409.9, skew 133.7 (FF 113.5), missed; rx met. T23 (S11): core_clk 475.4 to 738.3 ps, skew 200.1 (FF 129.1), missed; tx_clk 261.3 to 394.5, skew 93.8 (FF 79.6), met; rx met | `scripts/clock_report.tcl` at 51b2310 on S9's folders; at 3c30af3 on E18's folders; at a24821c on S11's |
| clock-pin slew at TT | 60 ps | 111.4 ps on 20 of 9,668 top clock pins (T20: 131.7 ps on 34); partition 23.6 ps; met on T22 after S10's ECO | T21, L15; S10 |
| port skew (fabric port registers) | sign-off's bound, 47.1 ps | 57.1 ps at SS on 78 of 263 (T20: 109.3 on 11); met on T22 after S10's ECO | T21; S10 |
| Gray buses, routed | 850 ps per bit, 150 ps spread | all 16 pass: worst bit 221.8 ps, spread 25.4 ps (SS); 115.3 and 8.5 ps (FF) | `scripts/gray_report.tcl` at 51b2310 on S9's folders, runs/gray_buses.rst |
| static IR drop | 0.5% partition, 2.5% top | partition 0.107%; top at three bump phases, VDD / VSS: feed points as modelled 1.67 / 1.68%, rails swapped 1.64 / 1.69%, rows shifted half a pitch 1.66 / 1.44% | L15, T21 and `make ir-phases` in S9 |
| power (workload) | for the record | partition 6.92 mW; top 112.8 mW with each partition at its run's 6.92 mW (estimate) | L15, T21 |
| coverage | 90% lines and branches | partition 99.1% / 97.2%, top 99.6% / 98.4% | L15, T21 |
| mutants | 26 of 30, 14 of 20 at each level | partition 30 of 30, 20 of 20; top 28 of 30, 19 of 20 | L15, T21 |
| scan shift | every chain shifts | partition 8 chains, 1,626 shift cycles, pass; top 8 chains through the top and all four partitions, 8,872 shift cycles, pass | `make scan-shift-link`, `make scan-shift-top` in S9 |
| four-state reset | no control output unknown | partition RTL and netlist pass, top RTL passes | `make xreset` in S9 |
| partition clock insertion at SS | core and tx 250 ps of the 600, rx at most 350 | core 216, tx 124, rx 204 ps (sign-off mean arrivals) | L15 (equal to L14) |
| partition DRC, LVS | no class beyond a stock block's | pass, pass | L15 |


Sign-off
--------

The project is signed off by the machine's `signoff` command, configured in `signoff/` for each level
(`signoff/sandpoint_link.toml`, `signoff/sandpoint.toml`) with the locked limits beside them. Only SIGNOFF PASS
at both levels counts. Items that are not met stand in `signoff/pending` with their figures; the project's own
checks are listed there under keys without a colon.

Tools this project needs: `signoff`, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7
platform, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and rumur for
`make model`.

Commands
--------

| command | what it does |
|---|---|
| `make test` | the CI test: benches, mutants and coverage at both levels, the reference model's self-test, the partition through placement with the flow's and the floorplan checks, and the early sign-off of both levels |
| `make signoff` | every level from a clean checkout to GDS, the ECO on the routed top, `signoff run` at both levels (the top on the ECO's result), the project's own checks and the hand-off views; the checks that read only the layout run beside the top's sign-off and the others side by side after it, each with its log in build/logs; about six hours on 8 to 12 cores, outside CI |
| `make link-final`, `make top-final` | a level to GDS; `link-place`, `link-cts`, `link-route` stop earlier |
| `make link-abstract` | the partition's LEF and its Liberty views, one corner a session |
| `make scan-shift-link`, `make scan-shift-top`, `make xreset` | scan shift through every chain, the four-state reset simulation |
| `make gray-report`, `make clock-report`, `make flat-timing`, `make floorplan-figures` | the project's own layout reports, from the sign-off runs' folders |
| `make handoff` | both levels' GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF at SS and FF and the constraints of both modes into build/handoff, and each of the top's Liberty views compared with the routed top's port timing |
| `make top-eco` | the hold ECO on the routed top (`flow/sandpoint/eco.tcl`), in build/flow/sandpoint_eco, whose result is the top that is signed off and handed off |
| `make pictures` | the layout pictures in runs/img from the routed databases (`PICTURE_STAGE=3_place` for placement) |
| `make model` | the two Murphi protocol models with rumur (outside CI) |
| `make bumps` | the top's supply feed points for sign-off at three bump phases (signoff/sandpoint.power.toml, `power_swapped`, `power_shifted`) |
| `make ir-phases` | sign-off's IR check of the top with the rails swapped and with the bump rows shifted half a pitch |

CI (`.ci/run`) installs what it uses and runs `make test`.

Repository
----------

| folder | contents |
|---|---|
| rtl/ | RTL: `common/` wrappers and package, `link/` the partition, `top/` the top |
| tb/ | top testbench (far die, mesh stop), `link/` the partition's bench, `models/` SRAM models |
| model/ | Murphi protocol models and the Python reference model |
| constraints/ | one SDC per level, serving the `func` and `shift` modes and the flow |
| flow/ | the flow: `flow.mk`, `common/`, and each level's setup, floorplan, power grid, clock and ECO scripts |
| scripts/ | the project's own checks, the layout picture and the bump feed points |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, constraints and integration notes |
| runs/ | run records, their table, runs/signoff.csv and layout pictures |

Open items
----------

Each of these is open. None has been hidden by a waiver.

- **Top setup and hold.** Met in both modes at SS, TT and FF on S11's top after its ECO (sign-off `slack`, 36
  of 36). Before: T21 setup -47.4 ps on 222 endpoints; T22 after S10's ECO -148.7 ps on two scan input paths,
  against a bound counted from the mean register arrival, which commit 3c30af3 counts from `core_clk`'s port
  instead (doc/constraints.rst); E18 func hold -12.5 ps at FF on three registers of bank 3, whose launching
  net the ECO had routed again lighter than its first wire, which 39345c3's second hold search covers. S11
  is not a clean run of one commit, so a clean `make signoff` still has to show it.
- **Top clock tree.** T21 (clock gate copies and SRAM taps): flat core_clk 461.6 to 751.3 ps at SS with 227.4
  ps of skew (T20 419.3 to 767.7, 291.0). Insertion is over 600 ps because the tree builder delays every top
  register by about 200 ps to meet the partitions, which sit on its macro tree about 350 ps after the clock
  mux (187 delay buffers). Three different attempts have missed the target, each at the tree stage: a
  scripted trunk with local trees (T16, runs/top_tree.rst: gated registers came later than the free ones,
  and setup fell to -197 ps before repair), the partitions taken off the macro tree onto a trunk of their own
  (C5 and C6, runs/partition_clock.rst: every register 125 ps earlier, but the trunk detoured under the
  partitions and global routing ended congested), and a tree without insertion delay fed by that trunk (C7:
  the estimator stops on `EST-0104`). The target therefore stays open (E18: 472.1 to 757.1 ps, 223.6 ps of
  skew at SS). tx_clk, which met its skew in S9 (84.7 ps), misses it on T22 and E18 (133.7 ps at SS, 113.5 at
  FF): the tree builder hangs `u_link2`'s and `u_link3`'s tx_clk pins on one BUFx12, and `u_link3`'s pin sees
  271 ps of slew after 88 ps of wire, which makes that partition's own tree 80 to 95 ps slower. The fix, a
  buffer for each partition's tx_clk pin placed beside it by the clock script, is not yet in the flow. The
  rx clocks meet their targets. On T23 tx_clk meets its skew again (93.8 ps at SS, 79.6 at FF) and core_clk
  reads 475.4 to 738.3 ps with 200.1 ps of skew. Sign-off's clock-pin slew is met on T22, E18 and T23. Its port skew is met on
  T22 after S10's ECO and on E18 but not on T23 (62.3 ps at SS against 47.05 on 81 of 263 fabric port
  registers): with the same tree, T23's routing gave the trunk net from `clkbuf_1_1_1_clk_regs` 29.2 fF
  against 14.8 fF and that branch arrives 48 ps later. The clock wires are routed with the signal nets, so
  they move when the nets around them change.
- **Slew.** Closed on E18 (no pin over the limit at any corner). S10's 26 pins at SS all hung on one ECO
  buffer, a BUFx4 that had taken 70 loads; the ECO now sizes its buffers by the load they take.
- **Sign-off record.** runs/signoff.csv now holds the top's figures of S11's T23 after its ECO, written by
  `signoff run signoff/sandpoint.toml --only slack,power,routing,placement,size,constrained,exceptions,parasitics,corners --record`
  on S11's folders from a checkout of a24821c (its own output folder); the bench figures and the partition's
  rows are unchanged. S11's own sign-off compares with the file as it was (T19's figures), so its `record`
  check is expected to fail; a clean run of the same flow inputs should repeat T23's figures.
- **ECO stage.** `flow/sandpoint/eco.tcl` extracts in a session of its own, swaps LVT cells to SLVT on every
  path under 25 ps of setup (same layout, no new wires), inserts delay cells at the hold endpoints that have
  setup room, buffers nets near the slew limit (sized by their load) and long wires on paths still failing,
  puts a buffer beside register clock pins over 52 ps at SS, searches for hold again after these edits, and
  routes only the changed nets with every clock wire kept. On E18 it routed 1,185 nets in 8,121 s at 4
  threads; detailed routing stopped twice on the same two scan enable pins without an access point as in S10
  (about 40 minutes lost each time), which the stage mends by routing those nets again. The stage runs one
  round; a second round after its own extraction is not scripted.
- **Run time.** A whole `make signoff` takes about 7.5 hours (S9), close to what a session holds: the top's
  global route with its repair (1 h 35 min, most of it the hold repair) and the ECO's detailed routing are the
  longest steps.
- **Hand-off views.** `make handoff` on S7 wrote every view of both levels (GDS, LEF, Liberty at slow, typical
  and fast, netlist, SPEF at SS and FF, SDC of both modes) and compared each of the top's Liberty views with the
  routed top's port timing: inputs agree, but at the outputs the views are optimistic by more than the 10 ps
  tolerance on 1,854 of 12,496 checks at SS (407 at TT, 133 at FF; S4: 1,847 / 403 / 113), because a view
  keeps one clock-to-output delay per arc. Integrators are told in doc/integration.rst to take each corner's
  largest figures off output slack.
- **Flat shift hold at `scan_in`.** Settled (runs/flat_reference.rst). The flat script averaged the
  partitions' registers into the port budgets' reference and took the D-pin hold check off port paths too;
  it now takes sign-off's reference pin from the top's applied constraints and its D-pin rule from the top's
  constraints. On S7's folders it then reads shift hold -0.2 ps at SS and -44.4 ps at FF, as sign-off does.
- **Fitted parasitics.** Per-layer R and C fitted to T14's extraction (runs/rc_fit.rst) are in
  `flow/common/layer_rc.tcl` but not read by the flow: the fit predates the move of the upper clock nets to
  M5 to M7, and its layer values make the global-route estimate more optimistic than the extraction.
- **Scan enable proofs.** The hold check from registers to scan flip-flops' D pins is dropped in shift at both
  levels, where a netlist check in `make flat-timing` proves every SE held at 1 (commit a88efc3 for the flat
  script, dd30695 for the SDCs). The top's func constraints drop the hold check from `scan_in` to the
  functional clocks, and the same check proves every SE held at 0 in func (3c30af3; seen to fail on S10's
  netlists with `scan_en` cased to 1 in a scratch copy of the constraints).
- **Far die model.** The bench's far die still sends data on a link once it is synchronized, without waiting
  for its answer to our RESTART, so our side's drop of DATA on a link that is not yet synchronized stays
  exercised; it differs from the interface there alone.
- **Surviving mutants.** Top bench in T19, T20 and T21, 28 of 30 and 19 of 20: `reorder_bank` `distance[3]` and
  the RX buffer's `flush_ack` in `write_hold` are equivalent by reasoning (a comparison that reads only bits 7
  to 4, and a cycle in which the write input is always 0). The third inverts bit 1 of a partition's
  synchronized RX read pointer (`sync_bit` stage 2, `u_link1`). Its only reader is the RX buffer's full flag,
  which with the bit inverted rises at 9 or 11 words for half the read positions and never for the other half.
  At the top the buffer never holds that many words: the core side takes a word every second core cycle
  (531 M words/s) against 400 M written, and it stops reading only during a flush, when writes are held too.
  No stimulus at the top's ports under the specification's clocks tells this mutant apart, which is reasoning
  and not a test. The partition bench's fill run (`test=clock_stop`), which stops the core clock until the
  buffer fills, fails on the same change made in a scratch copy (`BENCH FAIL DATA ... was not delivered on
  rxc`). Other partition draws (`--seed 2`, `--seed 3`) leave deskew and counter mutants
  that no specification-based test reaches yet.
- **Sizes against the plan:** the partition has 17,648 logic cells with `EB_DEPTH` at its largest accepted value,
  and 22,574 placed; the top's own logic is 38,166 cells in T21 (plan about 37,000 after the amendments; T20
  37,140; the 442 clock gate copies are part of the difference). Nothing was padded or cut.
- **Known weaknesses:** a resend after a link failure also resends flits sent on that link after it came back
  (bandwidth only); the partition's sent-word count is not restarted at a bring-up while the top's received
  count is, which the acknowledge-stall detection tolerates (top bench `+test=link_fail`); no bench run
  toggles `scan_clk` functionally (scan shift is checked by `make scan-shift-*` on the netlists instead); the
  four-state check of the RTL missed two removed resets that the netlist check catches; the merge is placed
  between banks 2 and 3, not between 1 and 2 as the plan says.
