Sandpoint-D2D design review
===========================

Before design work the plan was checked against concrete cases: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each
finding below comes with the case that fails. The specification was changed for every finding except where the
fix column gives a reason for none. Testbench runs are named by their ``+test=`` plusargument of the top
testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 34 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With one link down each of the three banks is written in about a third of cycles. When a bank write
       beats the merge's read, the pick waits and the egress slot is lost for good. The merge settles near 0.8
       flit per cycle.
     - serious
     - A bank read always wins. Arrivals wait in a write queue of 3 words and are written when the bank is not
       read. A pick that finds its word in the queue takes it from there.
     - ``+test=workload`` (three links of unequal latency and lane skew, 1,000 flits per 1,000 cycles
       at egress)
   * - 2
     - With link 2 down the 64 buckets remap 22/21/21, and the busiest link runs at 97% of its capacity. Bursts
       fill its TX buffer, the single ingress stalls behind it, and the other links go idle.
     - serious
     - A flit whose hashed link has no credit goes to the usable link with the most credits. Order is restored
       at the receiver, so any link may carry any flit.
     - ``+test=workload`` (link 2 killed, buckets remapped 22/21/21)
   * - 3
     - Control words went out only with data. When die A streams to die B and B sends nothing back, A's windows
       close after 256 flits and every link times out.
     - serious
     - ``ctrl_gen`` sends a control word on every usable link at a fixed spacing, ahead of data.
     - ``+test=oneway``
   * - 4
     - A bit error drops destination 5, sequence 40 on a link that stays up. Its pointer stops at 40, its window
       fills, and the ingress stalls behind the next flit for destination 5. Either nothing resends it, or an
       acknowledgement timeout takes a healthy link down for one bit error.
     - serious
     - When a destination's acknowledged pointer stands still for ``RESEND_TIMEOUT`` with flits in flight, the
       entry at the pointer is sent again on a usable link, and the link stays up.
     - ``+test=crc``, message model, ``+test=far_reset`` (a flit that holds its sequence at the sprayer for
       longer than ``RESEND_TIMEOUT`` with every link masked or down, its entry still holding the flit of the
       same sequence from before a restart)
   * - 5
     - A ready signal from the mesh stop arrives 380 ps into the cycle about 250 um from the pick. It must be
       registered, and by then three flits are past the pick.
     - moderate
     - The egress is valid with credit return. The merge picks only while it holds a credit.
     - ``+test=credits``
   * - 6
     - A resent copy of (d, s) passes the window check while the original waits in another bank. The merge
       delivers the original and clears the slot on the edge at which the copy's notice is registered. The
       notice then marks the slot again, and the stale copy is delivered in place of s+16.
     - serious
     - Notices are checked against the expected sequence as the same edge's pick leaves it, and one that is
       behind is dropped.
     - merge model, ``+test=duplicate``
   * - 7
     - A tx reset flushes the TX buffers in mid-traffic. No credit comes back for the flushed words, so a link
       whose buffer was full keeps no credits, and the flushed flits are lost with no link going down. An rx
       reset loses received words the same way, and ``txc`` takes words while its logic is in reset.
     - serious
     - ``link_up`` is low while either side is in reset and rises only when both are out and the TX buffer is
       empty. The sprayer reloads the link's credits when ``link_up`` rises, and the in-flight store resends the
       link's entries.
     - ``+test=reset_alone``, ``+test=reset_sweep`` (each reset alone, then all together)
   * - 8
     - Die X's core reset restarts its sequences at 0 while die Y expects 0x37. Y drops every new flit, X drops
       every flit that Y resends, and only a reset of both dies recovers.
     - serious
     - After a core reset a die sends restart words until the far die acknowledges them, and holds its ingress
       meanwhile. The far die restarts its sequences, drops its in-flight entries and counts them as lost.
     - message model, ``+test=far_reset``, ``+test=restart``
   * - 9
     - ``scan_en`` changes at any phase of the running functional clocks. The clock multiplexer can give a runt
       pulse, and registers that see ``scan_en`` at different times shift and capture on one edge.
     - moderate
     - The tester stops the functional clocks low before ``scan_en`` changes, as the test protocol states.
     - scan shift simulation, four-state reset simulation (clock multiplexer outputs)
   * - 10
     - The partition outline (61 x 71 um) was sized from the netlist before scan. The scan swap and the clock
       tree and repair put the placed partition at 70 to 80% utilization against 58%.
     - serious
     - The outline is sized for 58% of the projected placed area (synthesized area +12% for scan, +15% for tree
       and repair), about 75 x 75 um, and the top grows to about 400 x 200 um. ``EB_DEPTH`` is not fixed at 8
       before sizing, because every depth from 6 to 12 serves its function. It is chosen once, from the first
       cell count.
     - floorplan check in CI on the scan-swapped placement, record of the first placement run
   * - 11
     - A top fed at one point per bump, with no M9 mesh, reaches about 3.4% drop under the banks (two SRAMs draw
       about 2 W/mm2). That is over a top share of 2.0%.
     - serious
     - The shares are 0.5% for the partition and 2.5% for the top. The top is fed along its M7 straps under each
       bump pad, bumps at most 50 um apart, with the straps densest over the south band.
     - ``signoff`` IR check at both levels, with the bump feeds as sources
   * - 12
     - The round trip of a flit and its acknowledgement is at least 52 ns, so one destination gets at most
       16 flits per round trip, about 0.3 G flits/s.
     - moderate
     - None to the sizes, which are fixed at 16 slots per destination. A per-bank queue with a shared free list
       would reach only about 0.86 G flits/s for one destination with a link down. The specification derives the
       round trip and the 4 to 7 destinations the full rate needs, and the sustained workload uses all 16.
     - ``+test=oneway`` (prints ``one_dest_per_kcycle``)

Second review
-------------

A second check of the revised plan found six more cases. Their fixes are rules of *Sandpoint-D2D interface*.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 34 25

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - A resend fills a gap and releases a long run of flits held in one bank. With reads always first, that
       bank is read in every cycle while arrivals keep coming, and its write queue of 4 would overflow after about
       8 cycles.
     - serious
     - When the queue holds 2 or more words the write wins, and the merge does not pick from that bank in that
       cycle. The queue then never holds more than 2.
     - merge model, ``+test=credits`` (bank 0 burst)
   * - 14
     - A die ends its restart on the first control word that comes back. A control or data word that the far
       die sent before it saw the restart arrives afterwards and is taken as new, so old sequences are
       delivered or old pointers are acknowledged.
     - serious
     - The far die answers each RESTART with a RESTART_ACK on the same link. The restarting die drops DATA and
       CONTROL on a link until its acknowledgement arrives. ``peer_restart`` stops a stream of RESTART words
       from restarting the far die twice.
     - message model, ``+test=far_reset`` (an unflagged RESTART that reaches a slow link after the hold has
       ended, LOST_FLITS unchanged), ``+test=restart`` (CONTROL words sent before the far die acted that reach a
       slow link after our restart is complete)
   * - 15
     - The far die stops, and with it the forwarded clock. An rx reset has no effect without the clock, and the
       RX buffer's write pointer keeps its old value. When the clock returns, words from before the failure are
       delivered.
     - serious
     - On the way down the core side requests a flush that the far domain acknowledges only after clearing its
       pointers and pipeline. The RX buffer counts as empty meanwhile, and the link stays down until the
       acknowledgement.
     - ``+test=restart`` (stopped forwarded clock, then core reset)
   * - 16
     - A link that works in one direction only is raised when its resets end, times out, and is raised again,
       with a remap and a resend of its flits each time. With no rule for raising it, a repaired link stays
       down for good.
     - moderate
     - Bring-up through DOWN, TRAIN and PROBE. A link carries traffic only after training words lock the
       deskew and PROBE words show that each end hears the other. A PROBE timeout returns it to DOWN, from
       which it retries by itself.
     - ``+test=link_fail``, partition bench ``+test=bringup``
   * - 17
     - With credits alone, a core reset of either side leaves the other holding credits that no longer exist,
       which overflows a buffer, or missing credits that were granted before, which hangs the port.
     - serious
     - ``fin_ready`` and ``fout_ready`` show that each side is out of reset. While ready is 0 the other side
       holds no credits, and when it rises credits are granted afresh.
     - ``+test=restart`` (core reset with the mesh stop running), ``+test=credits`` (mesh stop
       reset alone)
   * - 18
     - Configuration packets wait in the ingress buffer behind data flits, which wait for open windows. With
       every link down, or during a restart, no register can be read or written.
     - moderate
     - Configuration packets have their own two credits and buffer and bypass data flits. Their responses take
       the next egress credit ahead of data.
     - ``+test=link_fail`` (every link down, and during a restart)

Third review
------------

After the first full pass the plan was amended: corrected sizes, the fixed outlines, a PHY port strip under the
north edge, a designed top clock structure, and the east-edge IR. A check of those amendments against the
requirements and the first pass's records found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 34 25

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - The top has no tx_clk registers, so the natural tx trunk reaches the partitions' tx_clk pins at 153 to
       199 ps (SS). With 112 ps inside the partition, the PHY output registers switch about 250 ps before the
       mean scan_clk arrival that the tester's edge is set to, and shift output hold fails. A trunk tap cannot
       add 250 ps without a delay chain.
     - serious
     - The delay goes on the scan_clk input of the tx_clk mux alone (``flow/sandpoint/clock_post.tcl``), so
       that functional tx insertion stays short.
     - shift output hold at SS and FF in sign-off; the tx_clk row of ``make clock-report`` in both modes
   * - 20
     - The partition's core_clk latency is 206.8 ps at SS and 126 ps at FF, while the top's trunk scales less.
       A tap that matches the slow view launches the partition's short core-side outputs about 15 ps early at
       FF, on top of 10 ps of hold uncertainty.
     - moderate
     - The tap matches the slow view, and the partition's core-side outputs carry a hold budget of 50 ps in
       its own constraints (``constraints/sandpoint_link.sdc``), so that the padding lands inside the
       partition.
     - func hold at FF on the boundary paths, in sign-off and in ``make flat-timing``
   * - 21
     - A non-default rule on the trunk stops the repair after the tree (ODB-0445), and the repairs after the
       tree and after global routing would otherwise reach the trunk's nets.
     - moderate
     - The trunk's cells and nets are kept from the repairs, and the trunk takes M5 to M7 at default width
       unless a tree-stage trial shows the repair running with the rule. No rule is applied: the top's clock
       nets that drive buffers take M5 to M7 at default width (``MIN_CLK_ROUTING_LAYER``), and leaves, which
       the router keeps on the signal layers, are split into clusters at the tree stage.
     - tree-stage trial T16 of a scripted trunk, with the repair after it (runs/top_tree.rst); the trunk was
       not kept, because its gated branches came out later than the free registers
   * - 22
     - The top's worst IR drop sits at the in-flight store's 256x32 SRAM, and the two rails differ by where
       their nearest bumps fall. Each of the die's four instances meets the bump grid at another phase, so a
       fix that suits today's bumps may fail on another edge.
     - moderate
     - The grid over the in-flight store is strengthened until both rails hold within 2.5% with the feed points
       as modelled, with the rails swapped, and shifted by half a bump pitch.
     - sign-off's IR check at the three feed placements
   * - 23
     - The corrected sizes did not add up: the top's cells had been counted before the tree, and the totals
       mixed logic and placed cells.
     - moderate
     - The plan and the README quote sign-off's counts of one run, logic and placed, and name the top's repair
       as the excess over the specification's 109,000 placed cells.
     - the README's size rows, from one sign-off run
