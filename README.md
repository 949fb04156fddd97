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

The top as routed (run T12 of runs/runs.rst, make signoff of commit 035c51e): the four link
partitions along the north edge, the eight bank SRAMs in pairs below them, the in-flight store's two SRAMs at the
east edge, receive-side logic blue, send-side red, the merge orange (scripts/layout_picture.py).

**It is not signed off.** `make signoff` has rebuilt both levels from a clean checkout of commit 035c51e to
GDS and run the whole sign-off and the project's checks (run S1, 3 h 40 min on 8 threads, runs/make_signoff.rst).
The partition passes (`SIGNOFF PASS sandpoint_link`, run L8, as L6). The top's first sign-off failed `levels`
because the Makefile let the flow write the partition's GDS again after the partition's sign-off; with that
fixed (commit f6eb51d) and both sign-offs run again on the same files, the top (run T12) ends
`SIGNOFF OPEN sandpoint: 23 passed; open: equiv, rtl, ir, slack, clocks, electrical`. Each open miss (timing,
clock slew and skew, IR drop, port buffers, the RTL comparison, one equivalence item that the sign-off tool
cannot express) stands in signoff/pending with its figure and in Open items below.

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
| partition cells | about 23,000 placed | 17,648 logic cells, 22,289 placed with taps, fill aside; `EB_DEPTH` 12 | sign-off runs L6 and L8 |
| top's own cells | about 17,000 | 51,471 placed after routing, 37,327 of them logic (sign-off's counts); 41,161 before the tree (run T8) | sign-off run T12 |
| partition utilization | 58% | 57.4% | sign-off runs L6 and L8 |
| partition outline | about 75 x 75 um | 81.216 x 81.54 um | doc/constraints.rst |
| top outline | about 400 x 200 um, 2:1 | 400.032 x 200.07 um, fixed at RTL freeze | flow/sandpoint/config.mk |
| channels between partitions | at most 12 um | 11.95 um | `make floorplan-figures` on run S1 |
| partition setup, SS / TT / FF | met | +9.2 / +110.7 / +167.4 ps (func) | sign-off runs L6 and L8 |
| partition hold, SS / FF | met | func +25.0 / +8.2 ps, shift +16.3 / +3.1 ps | sign-off runs L6 and L8 |
| top setup at placement | within about 5% (-47 ps) | +29.9 ps (runs T8 to T10, ideal clocks, before repair) | build/flow/sandpoint/reports/3_place_summary.txt |
| top global route | no overflow | 0 overflow, 859 mm of wire, M7 3.3% used | runs T11 and T12 |
| top routed | DRC and LVS clean | 756 mm of wire, 622,057 vias; DRC 0 (173 of 861 windows drawn), LVS pass | sign-off run T12 |
| top setup, SS / TT / FF | met | -56.4 / +82.9 / +157.8 ps (func; 496 endpoints miss at SS) | sign-off run T12; see Open items |
| top hold, SS / TT / FF | met | -57.1 / -58.8 / -61.9 ps in both modes; shift PHY output hold -3.1 ps FF | sign-off run T12 |
| flat timing, func | as the views' | setup -68.2 ps SS; hold -62.1 ps SS, -65.6 ps FF | `make flat-timing` on run S1 |
| clock insertion, flat, SS | core and tx 600 ps from the top pin, skew 100; rx at most 350, skew 80 | core 431.5 to 811.1 ps (322.7 skew), tx 474.4 to 679.9 (139.4), rx 182.5 to 235.1 (17.6) | `make clock-report` on run S1 |
| top clock skew (sign-off's, top registers) | for the record | 237.4 ps; clock-pin slew 482 ps at TT (limit 60) | sign-off run T12 |
| top static IR drop | 2.5% | VDD 2.76%, VSS 3.56% (estimate, partitions at their own runs' power) | sign-off run T12 |
| top power (workload) | for the record | 108.9 mW, of it 87.7 mW in the SRAMs and partitions, each partition at its run's 6.90 mW (estimate) | sign-off run T12 |
| cells, both levels | about 109,000 placed | 107,919 logic cells (sign-off's all_levels_cells); 140,627 placed with taps and repair, fill aside (`make floorplan-figures`) | sign-off run T12, run S1 |
| die area | for the record (outline about 400 x 200 um) | 80,034 um2, core 78,743 um2 | sign-off run T12 |
| partition clock insertion at SS | core and tx 250 ps of the 600, rx at most 350 | core 216, tx 122, rx 206 ps | sign-off runs L6 and L8, clocks |
| partition clock skew | well inside 100 / 80 ps | 123 ps over all domains (sign-off's figure) | sign-off runs L6 and L8; see Open items |
| Gray buses, routed | 850 ps per bit, 150 ps spread | worst bit 222.7 ps, worst spread 26.2 ps (SS); 115.8 and 8.9 ps (FF) | `make gray-report` on runs L6 and S1 |
| SLVT share | at most 35% | partition 0.7%, top 3.4%, whole die 1.7% | `make floorplan-figures` on run S1 |
| static IR drop | 0.5% partition, 2.5% top | partition 0.107% | sign-off runs L6 and L8 |
| partition DRC, LVS | no class beyond a stock block's | pass, pass | sign-off runs L6 and L8 |
| partition power (workload) | for the record | 6.90 mW | sign-off runs L6 and L8 |
| coverage | 90% lines and branches | partition 99.1% / 97.2%, top 99.6% / 98.4% | sign-off runs L8 and T12 |
| mutants, partition bench | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off runs L6 and L8 |
| mutants, top bench | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off run T12 |
| scan shift, partition | every chain shifts | 8 chains, 5,506 flops, 1,626 shift cycles, pass | `make scan-shift-link` in run S1 |
| scan shift, top | every chain shifts | 8 chains through the top and all four partitions, 8,866 shift cycles, pass | `make scan-shift-top` in run S1 |
| four-state reset | no control output unknown | partition RTL and netlist pass, top RTL passes | `make xreset` in run S1 |

Figures that rest on the SRAMs' typical-only views are estimates: every top timing, power and IR figure here
does (sign-off notes it on each). Runs L8 and T12 are the two levels of run S1, the make signoff of commit
035c51e (runs/make_signoff.rst); their figures are those of the sign-off reports (recorded in runs/signoff.csv)
and of the project's scripts run on those reports' extraction. RTL, scripts and limits were the same as in
runs L6 and T11.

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

- **Top closure.** Run T12 (the top of make signoff S1, runs/make_signoff.rst) ends with 23 checks passed and
  equiv, rtl, ir, slack, clocks and electrical open. Every miss is a row of signoff/pending with its figure.
  What holds closure back most is the top's clock tree: flat over both levels core_clk spans 431.5 to 811.1 ps
  at SS (322.7 ps of skew against 100), one leaf of the gated arrival branch (`u_bank0.arrival_clk`) runs
  191 um and gives 482 ps of clock-pin slew and late launches into the merge (setup -56.4 ps at SS, 496
  endpoints), and the SRAMs, clocked 75 ps ahead of the registers for their write hold, cost setup at their
  data pins. Hold misses by -61.9 ps at FF (252 endpoints, the arrival registers under the partitions). IR drop
  is 2.76% / 3.56% against 2.5% with the 48 bump feed points. The port-buffer check fails on the 1,280 PHY
  ports, which are buffered inside the partitions.
- **Not yet in a routed top.** Two fixes made after run S1 have not been through a full top run: register
  arrays mapped to flip-flops before synthesis (commit 0f7b846), which makes `rtl` pass on the synthesized top
  (runs/rtl_check.rst; the routed top still fails it with 1,201 registers, since it was synthesized before),
  and the split of long clock leaves in the tree stage (commit b084817), which removed every clock pin from the
  slew misses in ECO run E3 and cut the tree stage's hold to -22.8 ps from -40.6 in a trial
  (runs/top_eco.rst).
- **ECO stage.** Five ECO runs on T11's routed database (runs/top_eco.rst) did not improve it: the repair could
  not see the changed nets' wires (a full reroute followed, and no estimate tried matched the extraction), and
  an incremental route in the same session crashed. `flow/sandpoint/eco.tcl` is still the pass-through.
- **make signoff after the fix.** Run S1 found two Makefile faults (the partition's GDS written again after its
  sign-off, and the layout checks stopping at the first failure), fixed in commit f6eb51d. The two sign-offs and
  the skipped checks were then run again by hand on S1's files; `make signoff` has not been run end to end
  since.
- **Sign-off tool limit (equiv).** `[[inserted]]` accepts only top ports (tried again with signoff 1.6d), so
  the partitions' scan inputs that the top's scan stitch rewires are compared as functional macro inputs (8
  items). The row in signoff/pending starts with 'tool:'; the scan shift simulation of both levels' final
  netlists stands in.
- **Flat timing in shift mode.** In shift every partition clock pin carries scan_clk, and the rx_clk pins are
  reached about 250 ps before the core_clk pins, so the script finds -252.4 ps of hold at the D pins of the
  Gray synchronizers' first stages, which a scan flip-flop does not sample while scan_en is 1. The script has no
  exception for them, and whether that skew needs a fix for a capture cycle is not settled.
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
