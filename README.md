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

The top as routed in run T28 (make signoff S16 at commit 3ebffc6, after both ECO rounds;
`scripts/layout_picture.py` on its routed database, as `make pictures` does): the four link partitions under the
PHY port strip on the north edge, the eight bank SRAMs in pairs below them, the in-flight store's two SRAMs at
the east edge, receive-side logic blue, send-side red, the merge orange.

**Both levels pass sign-off on the head's RTL and flow, and flat timing over both levels is met; release 1.0
has not been made, and the project's own checks still fail on the flat clock tree and the hand-off views.**
The partition is run L22 of make signoff S15, built from a clean clone of commit 278a849 with an empty build
folder. The top is run T28 of make signoff S16: T27's routed top from S15 (the flow through detailed routing
is unchanged since), through both ECO rounds of commit 3ebffc6 (runs/make_signoff.rst).

- The partition (run L22): `SIGNOFF PASS sandpoint_link: 28 passed`. Its layout figures equal L21's (S13).
- The top (run T28): `SIGNOFF PASS sandpoint: 30 passed; not applicable: frozen, antenna, rebuilt, record`.
  That run was made with `--record`, which wrote the top's rows of runs/signoff.csv from it, so its `record`
  compared nothing. A later run of `record` with `size`, `routing`, `slack` and `power` (`--only`, same
  build) passed it 7 of 7 against the renewed rows; cell area was not among its items.
- T28 meets hold at FF by +1.9 ps (func, `u_link3` to `scan_out[7]`) and setup at SS by +28.4 ps.
- The project's own checks on T28's folders (at 3ebffc6): `flat-timing` passes (func setup +1.1 ps and hold
  +19.6 ps at SS, hold +4.1 ps at FF); `clock-report` fails on flat core_clk insertion and skew (471.3 to
  698.9 ps, 165.7 ps of skew at SS); `handoff` fails on the top's output views (1,844 of 12,480 checks over
  10 ps at SS); `gray-report`, `ir-phases`, `scan-shift-top`, `scan-shift-link`, `xreset` and
  `floorplan-figures` pass.

doc/release.rst says what a release 1.0 would contain and what stands between it and this run.

RTL freeze: the RTL is frozen at commit f6140fa, and with it the top's outline, 400.032 x 200.07 um (doc/spec.rst,
Floorplan). Later RTL changes need a reason from a report, a review or a failing test. Four have been made:
the restart answer rule of commit c249460, from a failing `gatesim` case (runs/restart_answer.rst); a read
address register per reorder bank, from T19's setup report (runs/top_setup.rst); commit 22f99ed at both
levels, from two bench checks that failed at every bring-up (the kind of a control slot and its RESTART
flag come from one completion state, the training mark holds from the lock until the lock is dropped, and the
TX side takes the core's link state only when two successive samples agree); and commit 12cb42b in the
partition, from a case found by reasoning that the top bench's `+test=clock_stop_reset` now fails on the RTL
before it. There a tx or rx reset stays flagged in its own domain until the core's next flush, so that it takes
the link down even when `core_clk` was stopped through the whole reset. Each change is laid out again from the
RTL in a whole `make signoff`, so no ECO script or patch was written for any of them; `flow/sandpoint/eco.tcl`
is the flow's own ECO stage and runs in every `make signoff`.

Targets and results
-------------------

Run L22 is the partition of make signoff S15, built from a clean clone of commit 278a849, and run T28 the top of
make signoff S16, T27's routed top of S15 through the ECO of commit 3ebffc6; rows marked L22 or T28 come from
their sign-off and the project's checks on their folders (the checks at 3ebffc6). L22's layout figures equal
those of S13's L21, and rows marked L21 were not measured again. Top figures rest on
the SRAMs' typical-only timing views and are estimates (sign-off notes it on each).

| target | specification | measured | source |
|---|---|---|---|
| throughput, one link down | 1,000 flits per 1,000 cycles at ingress and egress, for flits spread evenly over the 16 destinations (each once in every 16 flits). Random destinations run slower, see *Sandpoint-D2D specification*, Round trip and window | 1,000 and 1,000 | top bench `+test=workload`, CI at 9ce4a32 (`signoff run --only bench`) |
| one-way traffic | full rate, no link down | 1,000 and 1,000 | top bench `+test=oneway`, CI at 9ce4a32 (`signoff run --only bench`) |
| one destination alone | derived, window of 16 | 202 flits per 1,000 cycles at ingress, 223 at egress (links of 24 to 84 cycles one way) | top bench `+test=oneway`, CI at 9ce4a32 (`signoff run --only bench`) |
| in-order latency | at most 7 core cycles from the partition's port register | 6 cycles, every link to every destination (64 flits), bound asserted on each | top bench (`FIGURE inorder_latency_cycles`), CI at 9ce4a32 (`signoff run --only bench`) |
| partition cells | about 23,000 placed | 17,705 logic cells, 22,631 placed with taps, fill aside; `EB_DEPTH` 12 | sign-off L21, L22 |
| top's own cells | about 17,000 (the amended plan: about 37,000 logic) | 37,975 logic cells, buffers and ties aside (41,523 from synthesis); 51,849 placed with the 1,280 strip buffers, the clock gate copies, repair and ECO cells | sign-off T28 (`size`), `make floorplan-figures` on T28 |
| cells, both levels | about 109,000 placed | 108,795 logic cells (37,975 and 4 x 17,705); 142,373 placed with taps, repair and the strip buffers, fill aside | T27, T28 and L22, `make floorplan-figures` |
| partition utilization | 58% | 58.0% (sign-off) | L21, L22 |
| outlines (die area) | top 80,030 to 80,040 um2, partition 6,620 to 6,625 um2 | 400.032 x 200.07 um (80,034 um2), 81.216 x 81.54 um (6,622 um2) | sign-off `goals` and `size`, T28 and L22 |
| channels between partitions | at most 12 um | 11.952 um | `make floorplan-figures` on T28 |
| SLVT share | at most 35% | partition 0.6%, top 3.0%, whole die 1.4% | `make floorplan-figures` on T28 and L22 |
| partition setup, SS / TT / FF | met | +12.5 / +112.5 / +168.3 ps (func) | L21, L22 |
| partition hold, SS / TT / FF | met | +19.4 / +11.2 / +4.1 ps in both modes, with the 50 ps hold budget on the core-side outputs | L21, L22 |
| top global route | no overflow | 0 overflow, 778.2 mm; the repair after it ended with setup met and hold at its 10 ps margin on estimates | T27 flow log (S15, 278a849) |
| top routed | DRC and LVS clean | 672.0 mm of wire from detailed routing (T27), 672.2 mm after both ECO rounds; 0 router violations after detailed routing and after each ECO round; DRC, LVS, routing and grid pass | T27 flow logs, E22 logs; sign-off T28 |
| top setup, SS / TT / FF | met | func +28.4 / +132.7 / +182.6 ps; shift met (+1.48 ns at SS) | sign-off T28 |
| top hold, SS / TT / FF | met | func +19.6 / +13.2 / +1.9 ps; shift +13.0 / +13.2 / +8.0 ps | sign-off T28 |
| flat timing, func and shift | as the views' | met: func setup +1.1 ps at SS on the chain hand-off from `u_link2/scan_lockup0` into `u_link3` (T27: -10.4; T23: -7.1), func hold +19.6 ps at SS (T27: -1.2) and +4.1 ps at FF (T23: +6.8, a path inside the partition); shift met | `make flat-timing` on T28's folders |
| clock insertion and skew, flat, SS / FF | core and tx within 600 ps of the top pin, skew 100; rx within 350 of the partition pin, skew 80 | core_clk 471.3 to 698.9 ps, skew 165.7 (FF 275.1 to 436.9, 126.8), missed (E20: 492.4 to 828.4, 272.6; T23: 475.4 to 738.3, 200.1); tx_clk 243.4 to 314.7, skew 34.5 (FF 30.5), met; rx met | `make clock-report` on T28's folders |
| clock-pin slew at TT | 60 ps | top 25.8 ps; partition 44.0 ps | sign-off T28; L22 |
| port skew (fabric port registers) | sign-off's bound, 47.05 ps | 25.6 ps at SS, 28.2 at TT, 29.9 at FF; T23 missed it at 62.3 ps | sign-off T28; S11 |
| Gray buses, routed | 850 ps per bit, 150 ps spread | all 16 pass: worst bit 223.5 ps, spread at most 19.7 ps (SS, flat) | `make gray-report` on T28's folders |
| static IR drop | 0.5% partition, 2.5% top | partition 0.152%; top at three bump phases, worst rail: 1.86% as modelled, 1.65% with the rails swapped, 1.83% with the rows shifted half a pitch | L22, sign-off T28 and `make ir-phases` on T28 |
| power (workload) | for the record | partition 6.94 mW; top 113.4 mW with each partition at its own figure, 6.94 mW (estimate) | L22, sign-off T28 |
| coverage | 90% lines and branches | partition 99.1% / 97.4%, top 99.6% / 98.5% | L22, sign-off T28 |
| mutants | 26 of 30, 14 of 20 at each level | partition 30 of 30, 20 of 20; top 28 of 30, 18 of 20 | L22, sign-off T28 |
| scan shift | every chain shifts | partition 8 chains, 1,628 shift cycles, pass; top 8 chains through the top and all four partitions, 8,880 shift cycles, pass | `make scan-shift-link` and `make scan-shift-top` at 3ebffc6 on L22 and T28 |
| four-state reset | no control output unknown | partition RTL and netlist pass, top RTL passes | `make xreset` at 3ebffc6 |
| partition clock insertion at SS | core and tx 250 ps of the 600, rx at most 350 | core 217, tx 127, rx 203 ps (sign-off mean arrivals) | L21 |
| partition DRC, LVS | no class beyond a stock block's | pass, pass | L21, L22 |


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
| `make top-eco` | the hold ECO on the routed top (`flow/sandpoint/eco.tcl`) in two rounds, in build/flow/sandpoint_eco and build/flow/sandpoint_eco2; the second round's result is the top that is signed off and handed off |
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

- **Sign-off's `rtl` check on the top.** It gave two outcomes on one netlist: FAIL in E20's sign-off (1,107
  registers unmatched behind the sprayer's credit registers) and PASS in E21's (runs/top_eco.rst), T27's and T28's. E20's ran
  at 7 threads beside an 8-thread flow run on 15 cores, E21's, T27's and T28's at 14 threads alone. No cause in the design
  has been found, and no pending row stands for it, since the latest run passes.
- **Top clock tree.** Flat core_clk insertion is over 600 ps and its skew over 100 ps because the tree builder
  delays every top register by about 200 ps to meet the partitions, which sit on its macro tree about 350 ps
  after the clock mux. Three different structures have missed the target at the tree stage: a scripted trunk
  with local trees (T16, runs/top_tree.rst), the partitions on a trunk of their own (C5 and C6,
  runs/partition_clock.rst) and a tree without insertion delay fed by that trunk (C7). On T28 it reads 471.3 to
  698.9 ps with 165.7 ps of skew at SS (126.8 ps at FF; T27 699.9, 166.5 and 127.4), against T23's 475.4 to 738.3 ps and 200.1 ps and E20's
  492.4 to 828.4 ps and 272.6 ps. E20's maximum came from one register on a clock gate copy that spanned an
  SRAM, which the flow no longer makes (b21a2e2). The global route's M6 reserve (b197bd6) had sent the root net
  of T25's tree round an SRAM column; how much of the gain of T26 and T27 over T23 comes from each change has
  not been separated. tx_clk skew depends on the routing (T22 133.7 ps, T23 93.8 ps, E20 91.0 ps, T27 35.0 ps,
  T28 34.5 ps at SS):
  the tree builder hangs `u_link2`'s and `u_link3`'s tx_clk pins on one BUFx12, and a buffer for each
  partition's tx_clk pin is not yet in the flow. The rx clocks meet their targets.
- **Partition views at the top.** A partition's Liberty view takes each clock pin's edge as sharp and carries
  none of the 5% derates inside the partition, so the top's own timing, in the flow, the ECO and sign-off,
  reads paths into and out of a partition better than flat timing over both levels does: by 29 ps on the
  half-cycle chain hand-offs between partitions and about 14 ps on the PHY data inputs (runs/top_eco.rst). On
  T27 flat timing missed both (-10.4 ps setup and -1.2 ps hold at SS). The ECO now sizes the rx clock muxes
  and the hand-off repeaters (3ebffc6), and on T28 flat timing meets them (+1.1 ps and +19.6 ps). Nothing
  but `make flat-timing` judges that margin, and the top's flow cannot see it. Flat func hold at FF is +4.1 ps
  on T28, on a path inside each partition that its own sign-off reads alike, below T23's +6.8 ps.
- **Port skew.** Sign-off bounds the fabric port registers' clock arrivals to 47.05 ps of their mean. The
  clock wires are routed with the signal nets, so the bound is met or missed by the routing of a few trunk nets:
  met on T22, E18, E19, E20 (32.3 ps), T27 (25.8 ps at SS) and T28 (25.6 ps), missed on T23 (62.3 ps, one trunk net routed at 29.2 fF against 14.8 fF). Nothing
  keeps the trunk wires from moving, so a later routing can miss it again.
- **ECO stage.** `flow/sandpoint/eco.tcl` extracts in a session of its own, swaps LVT cells to SLVT on every
  path under 25 ps of setup (same layout, no new wires), sizes the cells at the partitions' edges that the
  views cannot judge (the four rx clock muxes to AO21x2, the 24 chain hand-off repeaters to BUFx6f in SLVT,
  runs/top_eco.rst), inserts delay cells on the hold paths under their target, buffers nets near the slew limit (sized by their load) and long wires on paths still failing, puts a
  buffer beside register clock pins over 52 ps at SS, searches for hold again after these edits, and routes
  only the changed nets with every other net's wires kept. A hold path is padded at its endpoint where the
  endpoint's setup slack allows; otherwise on an input of a cell further back along the worst hold path whose
  setup slack leaves room, and an endpoint that no input can serve is logged as short (FLW-0979). In T28 the
  first round sized 28 cells at the partitions' edges, padded 244 endpoints, 21 of them further back, and 20
  more (3 further back) after its second search; the second round padded 12, none short of the target. `make top-eco` runs two rounds, the second on
  the first round's result and its own extraction, because the routing of the first round's nets moves some
  hold paths again (T28: +4.6 ps at the fast corner after each round by the ECO's own extraction, at an output
  port, which the ECO does not pad). The routing of the changed nets also reshaped 58 untouched nets in T28's
  first round, one of them a clock net (FLW-0961), and 3 in its second, none a clock net. Detailed routing can stop on a pin
  without an access point (DRT-1231: twice on E18, once on T24 and on E21's first round). The route step then
  names the net and ends, and `make top-eco` runs it again in a new session with that net's wires removed, up
  to six times; S15 and S16 needed no restart.
- **Run time.** In S15 the partition took 33 min to its views, and its sign-off 14 min beside the top's flow;
  the top took 2 h 38 min from synthesis to GDS (clock tree 48 min, global route with repair 29 min, detailed
  routing 53 min), both ECO rounds 1 h 10 min, and its sign-off 2 h 3 min at 14 threads (S16: 1 h 9 min and 2 h 9 min). A whole `make
  signoff` is therefore about 6 to 7 h.
- **Hand-off views.** `make handoff` writes every view of both levels (GDS, LEF, Liberty at slow, typical and
  fast, netlist, SPEF at SS and FF, SDC of both modes) and compares each of the top's Liberty views with the
  routed top's port timing. Inputs agree, but at the outputs the views are optimistic by more than the 10 ps
  tolerance on 1,844 of 12,480 checks at SS on T28 (458 at TT, 130 at FF), because a view keeps one
  clock-to-output delay per arc. doc/integration.rst tells integrators to take each corner's largest figures
  off output slack.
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
- **Surviving mutants.** Top bench at 9ce4a32 (CI) and in T28's sign-off, 28 of 30 and 18 of 20, within the bars. `reorder_bank`
  `distance[3]` and the RX buffer's `flush_ack` in `write_hold` are equivalent by reasoning (a comparison that
  reads only bits 7 to 4, and a cycle in which the write input is always 0). The third inverts bit 1 of a
  partition's synchronized RX read pointer (`sync_bit` stage 2, `u_link1`). Its only reader is the RX buffer's
  full flag, and at the top the buffer never holds enough words for it to matter: the core side takes a word
  every second core cycle (531 M words/s) against 400 M written, and stops reading only during a flush, when
  writes are held too. The partition bench's fill run (`test=clock_stop`) fails on the same change made in a
  scratch copy. The fourth holds `flush_pending` in `u_link3.u_monitor` at 0, so that a flush trigger that comes
  during a flush handshake starts no second handshake. After a tx or rx reset the real design runs that second
  handshake and the mutant does not; a loopback simulation of the partition outside the repository showed the
  mutant leaving DOWN about 20 ns earlier after a side reset longer than the DOWN timer, and nothing else that
  the ports show. The interface fixes no bring-up time after a side reset, so no test separates it; this rests
  on reasoning and that probe, not on a bench test. Other partition draws (`--seed 2`, `--seed 3`) leave deskew
  and counter mutants that no specification-based test reaches yet.
- **Bench checks of the restart slots and the training mark.** The top bench fails on two flagged RESTART words
  in a row on a link, but does not check the whole alternation counted from the link's first slot. The mark
  checks of both benches judge no training word within 40 ns (top) or 60 ns (partition) after a reset, a
  `LINK_CTRL` write or a lane skew change, and they do not catch a mark that never turns to locked. The RESTART_ACK sweep in the top's restart run lands each step
  within about 3 cycles of its aim, since the far die sends on its own word clock, so its second half stays at
  the edge that the first half found.
- **Sizes against the plan:** the partition has 17,705 logic cells with `EB_DEPTH` at its largest accepted value,
  and 22,631 placed (L21); the top's own logic is 37,975 cells in T28 (plan about 37,000 after the amendments). Nothing
  was padded or cut.
- **Known weaknesses:** a resend after a link failure also resends flits sent on that link after it came back
  (bandwidth only); the partition's sent-word count is not restarted at a bring-up while the top's received
  count is, which the acknowledge-stall detection tolerates (top bench `+test=link_fail`); no bench run
  toggles `scan_clk` functionally (scan shift is checked by `make scan-shift-*` on the netlists instead); the
  four-state check of the RTL missed two removed resets that the netlist check catches; the merge is placed
  between banks 2 and 3, not between 1 and 2 as the plan says.
- **Core clock stopped through a side reset.** `+test=clock_stop_reset` covers a tx reset, and an rx reset of
  each link, that begins and ends while `core_clk` is stopped low, in full traffic. It reads `link_up` through a
  status read timed by the top's configuration pipeline, checks exact repeats only on the reset rx link, and
  does not cover a reset already under way when the clock stops, a stop during a flush handshake, a clock
  stopped high, tx and rx resets in one stop, or gaps finer than one cycle of the reset's clock. To keep the
  top bench at twelve runs, `+test=reset_sweep` now runs the resets-together sweep after its own.
