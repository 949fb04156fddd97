Top: ECO stage on the routed database
=====================================

Five runs tried an ECO stage on run T11's routed top (``build/flow/sandpoint/results/6_final.odb``), written
to a results folder of its own. None improved the top, so the stage in ``flow/sandpoint/eco.tcl`` is still
the pass-through and ``make signoff`` reads the routed top as before. What the runs found is kept here for
the next attempt. Each began by extracting the routed database and reading the extraction into both
corners, and the figures there equal sign-off's for T11 exactly::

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
