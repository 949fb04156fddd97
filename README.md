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

![Link partition, routed](runs/img/sandpoint_link_final.png)

The link partition as routed (run L6 of runs/runs.rst, commit a0b1b7c): receive registers blue down the west
half, send registers red up the east half, PHY pins on the north edge and core-side pins on the south edge.

![Top, routed](runs/img/sandpoint_final.png)

The top as routed (run T11 of runs/runs.rst, tree and routing from commit 67a4c7c, the GDS merge with the partition layout from the commit after it): the four link
partitions along the north edge, the eight bank SRAMs in pairs below them, the in-flight store's two SRAMs at the
east edge, receive-side logic blue, send-side red, the merge orange (scripts/layout_picture.py).

**It is not signed off.** The partition passes its whole sign-off (`SIGNOFF PASS sandpoint_link`, run L6). The
top now has a GDS and whole sign-off runs (run T11). The second, after the partition's run L7, ends
`SIGNOFF FAIL sandpoint: 22 passed; failed: levels; open: equiv, rtl, ir, slack, clocks, electrical`: levels
failed only because the pending row written for the first run's levels miss then matched nothing, and that row
is removed. Each open miss (timing, clock slew and skew, IR drop, port buffers, the RTL comparison, one
equivalence item that the sign-off tool cannot express) stands in signoff/pending with its figure and in Open
items below.

RTL freeze: the RTL is frozen at commit f6140fa, and with it the top's outline, 400.032 x 200.07 um (doc/spec.rst,
Floorplan). Later RTL changes need a reason from a report, a review or a failing test.

Targets and results
-------------------

| target | specification | measured | source |
|---|---|---|---|
| throughput, one link down | 1,000 flits per 1,000 cycles at ingress and egress | 1,000 and 1,000 | top bench `+test=workload`, signoff bench, commit 5b44600 |
| one-way traffic | full rate, no link down | 1,000 and 1,000 | top bench `+test=oneway` |
| one destination alone | derived, window of 16 | 227 flits per 1,000 cycles | top bench `+test=oneway` |
| in-order latency | at most 7 core edges from the partition's port register | 6 by the pipeline table (doc/spec.rst) | not measured by the committed benches |
| partition cells | about 23,000 placed | 17,648 logic cells, 22,289 placed with taps, fill aside; `EB_DEPTH` 12 | sign-off run L6 |
| top's own cells | about 17,000 | 51,933 placed after routing, 37,327 of them logic (sign-off's counts); 41,161 before the tree (run T8) | sign-off run T11 |
| partition utilization | 58% | 57.4% | sign-off run L6 |
| partition outline | about 75 x 75 um | 81.216 x 81.54 um | doc/constraints.rst |
| top outline | about 400 x 200 um, 2:1 | 400.032 x 200.07 um, fixed at RTL freeze | flow/sandpoint/config.mk |
| channels between partitions | at most 12 um | 11.95 um | `make floorplan-figures` on the placed top |
| partition setup, SS / TT / FF | met | +9.2 / +110.7 / +167.4 ps (func) | sign-off run L6 |
| partition hold, SS / FF | met | func +25.0 / +8.2 ps, shift +16.3 / +3.1 ps | sign-off run L6 |
| top setup at placement | within about 5% (-47 ps) | +29.9 ps (runs T8 to T10, ideal clocks, before repair) | build/flow/sandpoint/reports/3_place_summary.txt |
| top global route | no overflow | 0 overflow, 859 mm of wire, M7 3.3% used | run T11 |
| top routed | DRC and LVS clean | 755 mm of wire, 624,471 vias; DRC 0 (173 of 861 windows drawn), LVS pass | sign-off run T11 |
| top setup, SS / TT / FF | met | -76.2 / +88.4 / +162.5 ps (func; 605 endpoints miss at SS) | sign-off run T11; see Open items |
| top hold, SS / TT / FF | met | -36.3 / -47.3 / -53.6 ps in both modes; shift PHY output hold -8.1 ps FF | sign-off run T11 |
| flat timing, func | as the views' | setup -82.6 ps SS; hold -41.2 ps SS, -57.2 ps FF | `make flat-timing` on run T11 |
| clock insertion, flat, SS | core and tx 600 ps from the top pin, skew 100; rx at most 350, skew 80 | core 438.7 to 811.9 ps (315.7 skew), tx 467.3 to 684.7 (152.0), rx 185 to 235 (17.6) | `make clock-report` on run T11 |
| top clock skew (sign-off's, top registers) | for the record | 230.8 ps; clock-pin slew 476 ps at TT (limit 60) | sign-off run T11 |
| top static IR drop | 2.5% | VDD 2.76%, VSS 3.56% (estimate; second run, partitions at their own runs' power) | sign-off run T11 |
| top power (workload) | for the record | 108.9 mW, of it 87.7 mW in the SRAMs and partitions, each partition at its run's 6.90 mW (estimate) | sign-off run T11, second run |
| placed cells, both levels | about 109,000 | 107,919 (sign-off's all_levels_cells) | sign-off run T11, second run |
| die area | for the record (outline about 400 x 200 um) | 80,034 um2, core 78,743 um2 | sign-off run T11 |
| partition clock insertion at SS | core and tx 250 ps of the 600, rx at most 350 | core 216, tx 122, rx 206 ps | sign-off run L6, clocks |
| partition clock skew | well inside 100 / 80 ps | 123 ps over all domains (sign-off's figure) | sign-off run L6; see Open items |
| Gray buses, routed | 850 ps per bit, 150 ps spread | worst bit 222.7 ps, worst spread 26.2 ps (SS); 115.8 and 8.9 ps (FF) | `make gray-report` on run L6 |
| SLVT share | at most 35% | partition 0.7%, top 3.4%, whole die 1.7% | `make floorplan-figures` on runs L6 and T11 |
| static IR drop | 0.5% partition, 2.5% top | partition 0.107% | sign-off run L6 |
| partition DRC, LVS | no class beyond a stock block's | pass, pass | sign-off run L6 |
| partition power (workload) | for the record | 6.90 mW | sign-off run L6 |
| coverage | 90% lines and branches | partition 99.1% / 97.2%, top 99.6% / 98.4% | signoff coverage, commits 53a2af5 and 5b44600 |
| mutants, partition bench | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off run L6 |
| mutants, top bench | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants, commit 5b44600 |
| scan shift, partition | every chain shifts | 8 chains, 5,506 flops, pass | `make scan-shift-link` on run L6 |
| scan shift, top | every chain shifts | 8 chains through the top and all four partitions, 8,866 shift cycles, pass | `make scan-shift-top` on run T11 |
| four-state reset | no control output unknown | partition RTL and netlist pass, top RTL passes | `make xreset` |

Figures that rest on the SRAMs' typical-only views are estimates: every top timing, power and IR figure here
does (sign-off notes it on each). Run T11's figures are those of its sign-off report (build/signoff/sandpoint,
recorded in runs/signoff.csv) and of the project's scripts run on that report's extraction.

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels, the project's own checks and the hand-off views; a few hours, outside CI |
| `make link-final`, `make top-final` | a level to GDS; `link-place`, `link-cts`, `link-route` stop earlier |
| `make link-abstract` | the partition's LEF and its Liberty views, one corner a session |
| `make scan-shift-link`, `make scan-shift-top`, `make xreset` | scan shift through every chain, the four-state reset simulation |
| `make gray-report`, `make clock-report`, `make flat-timing`, `make floorplan-figures` | the project's own layout reports, from the sign-off runs' folders |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and the constraints of both modes into build/handoff |
| `make model` | the two Murphi protocol models with rumur (outside CI) |
| `make bumps` | the top's supply feed points for sign-off (signoff/sandpoint.power.toml) |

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

- **Top closure.** Run T11 (commit 67a4c7c, runs/top_tree.rst) reached GDS and a whole sign-off run, which
  fails (22 checks pass; equiv, rtl, ir, slack, clocks and electrical are open, see above).
  Every miss is a row of signoff/pending with its figure. What holds closure back most is the top's clock tree:
  flat over both levels core_clk spans 438.7 to 811.9 ps at SS (315.7 ps of skew against 100), one gated
  branch (`u_bank0.arrival_clk`) has 476 ps of clock-pin slew, and the SRAMs, clocked 75 ps ahead of the
  registers for their write hold, cost setup at their data pins. Hold misses (-53.6 ps at FF, 176 endpoints at
  the arrival registers under the partitions) and the slew misses are left for an ECO on the routed database,
  which is not written yet; setup misses 605 endpoints at SS (-76.2 ps, clock-gate enables and SRAM data pins).
  IR drop is 2.76% / 3.56% against 2.5% with the 48 bump feed points. The RTL comparison (`rtl`) leaves 1,201
  registers unproved (1,167 unmatched; 34 differ, in the in-flight store's `link_q` and the spray's credit
  logic), with 968 RTL registers unpartnered, cause not found, while `equiv` from the synthesized
  netlist and `gatesim` pass. The port-buffer check fails on the 1,280 PHY ports, which are buffered inside the
  partitions. `levels` failed in the first run because the partition's GDS had been written again after run L6;
  the partition's run L7 judges that GDS, and the second top run passes that item.
- **Sign-off tool limit (equiv).** `[[inserted]]` accepts only top ports, so the partitions' scan inputs that
  the top's scan stitch rewires are compared as functional macro inputs (8 items). The row in signoff/pending
  starts with 'tool:'; the scan shift simulation of both levels' final netlists stands in.
- **Flat timing script.** It reads only the top's SDC, so the partitions' crossing exceptions are missing and
  its shift-mode hold figures (-255.6 ps at the Gray synchronizers) measure the script, not the layout.
- **Partition skew.** Sign-off's `clock_skew_ns` reads 123 ps over all the partition's registers; the plan wants
  the partition well inside 100 ps so that the top keeps room. The gate balance of the top's tree
  (flow/common/balance_gates.tcl) is not used in the partition's flow yet.
- **Restart timing rule.** The amended restart rules (doc/interface.rst, Restart) need every link's one-way
  latency between 24 and 84 core cycles, because the top cannot see a partition's PROBE state. Several older top
  bench runs use shorter channels (16 to 21 cycles) and still pass; the rule is not checked by an assertion.
- **Bench case 2c** (stale words after a restart) also passes on the RTL from before the restart amendments, so
  it has not been seen to fail on a bad input.
- **Sizes against the plan:** the partition has 17,648 logic cells with `EB_DEPTH` at its largest accepted value
  (plan about 23,000), and the top's own logic 41,161 (plan about 17,000). Nothing was padded or cut.
- **Known weaknesses:** the RX buffer never fills at the specified clock rates, so its full logic and one
  synchronizer bit are untested (surviving mutants there); a resend after a link failure also resends flits sent
  on that link after it came back (bandwidth only); the partition's sent-word count is not restarted at a bring-up
  while the top's received count is; no bench run toggles `scan_clk` functionally (scan shift is checked by
  `make scan-shift-*` on the netlists instead); the four-state check of the RTL missed two removed resets that
  the netlist check catches; the merge is placed between banks 2 and 3, not between 1 and 2 as the plan says.
