Sandpoint-D2D specification
===========================

Sandpoint-D2D carries fabric flits from one compute die to its neighbour over four die-to-die links and hands
them to the neighbour's fabric in order. Each compute die has four instances, one per die-to-die edge.

A flit that enters the block takes the next sequence number of its destination (one of 16) and is sent on the
link that the hash of its address selects. The receiving die writes it into the reorder bank of the link it came
on, and the merge delivers it when it is the next expected sequence of its destination. The sender keeps a copy
in its in-flight store until a control word from the receiver reports it delivered. A flit on a link that fails,
or one lost to a CRC error, is therefore sent again on another link.

The block moves one flit per core cycle (1.0625 GHz) in each direction and keeps that rate with any one link
down, for flits spread evenly over the destinations (see Round trip and window). It is built in ASAP7 and
signed off at SS 0.63 V 100 C for setup and at FF for hold. What is seen at the ports and registers is specified
in *Sandpoint-D2D interface*.

Levels and names
----------------

The link partition is hardened once and placed four times along the north edge. The top contains the fabric
ports, the sender, the four reorder banks with the merge, and configuration.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - sign-off configuration
     - limits (locked)
   * - top
     - ``sandpoint``
     - one
     - about 37,000 logic cells of its own, 10 SRAMs
     - ``signoff/sandpoint.toml``, ``design.json``
     - ``signoff/sandpoint.limits.toml``
   * - link partition
     - ``sandpoint_link``
     - ``u_link0`` to ``u_link3``
     - 23,000 placed each
     - ``signoff/sandpoint_link.toml``, ``designs/sandpoint_link.json``
     - ``signoff/sandpoint_link.limits.toml``

The partition is instantiated without parameter overrides. Its elastic buffer depth ``EB_DEPTH`` is a constant of
``sandpoint_pkg`` (even, 6 to 12). It is the partition's only sizing parameter, and we set it once from the cell
count of the first synthesis (see Elastic buffers).

The planned cell counts are those of the full RTL at ``EB_DEPTH`` 12, with nothing padded or cut, as sign-off
counts them in run S2 (the partition L9, the top T14). The partition has 17,648 logic cells and 22,289 placed
with taps and repair. The top's own logic is 37,140 cells, about 8,800 of them registers, and 52,812 placed
with the tree, the taps and the repairs' buffers and hold cells. Both levels together hold 107,732 logic cells,
near the specification's 109,000, and 141,968 placed cells, 30% over it. The excess is mostly the top's repair,
which the top's clock structure (Clock trees) is meant to shrink.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - clock
     - function
   * - partition
     - ``link_deskew``
     - rx
     - 8 lanes of 20 bits, a 4-word history per lane, lane offset 0 to 3 found from training words
   * - partition
     - ``link_crc_check``
     - rx
     - CRC-16 check over 144 bits, error flag written with the word
   * - partition
     - ``link_rx_buffer``
     - rx to core
     - elastic buffer of ``EB_DEPTH`` words with Gray pointers, read at most every second core cycle
   * - partition
     - ``link_tx_buffer``
     - core to tx
     - elastic buffer of ``EB_DEPTH`` words with Gray pointers, one credit returned per word drained
   * - partition
     - ``link_crc_gen``
     - tx
     - CRC-16 generate, idle and training insertion, PHY output register
   * - partition
     - ``link_monitor``
     - core
     - link state machine, timeouts, CRC error window, flush handshake, counters
   * - partition
     - ``link_regs``
     - core
     - partition registers
   * - top
     - ``fabric_ingress``
     - core
     - ingress port, data and configuration buffers, flit decode
   * - top
     - ``spray``
     - core
     - address hash to 64 buckets, remap table, TX credits per link, overflow to the link with most credits
   * - top
     - ``seq_tagger``
     - core
     - next and acknowledged sequence and window per destination
   * - top
     - ``inflight_store``
     - core
     - 256 x 160 bits in two SRAMs, entry state, resend on a stall or a link failure
   * - top
     - ``ctrl_gen``
     - core
     - control and restart words for each link, pointer merge from the four links
   * - top
     - ``reorder_bank`` (x4)
     - core
     - arrival register, window check, write queue, 256 x 160 bits in two SRAMs
   * - top
     - ``merge``
     - core
     - head tables (4 x 16 x 16 bits), expected sequences, pick, bank read, read data multiplexer, egress
       credit count
   * - top
     - ``fabric_egress``
     - core
     - egress staging and port registers, configuration responses ahead of data
   * - top
     - ``config_unit``
     - core
     - configuration decode, top registers, fan-out to the partitions

An in-order flit reaches the fabric within 7 core clock edges of the partition's ``rxc`` port register, without
contention. The pipeline uses 6 of them.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - 1
     - arrival register and window check
     - logic channel of the bank, under the partition
   * - 2
     - bank write, arrival notice registered at the merge
     - bank under the partition, merge between bank 1 and bank 2
   * - 3
     - pick from the head tables and the notices, bank read launched
     - merge to the bank
   * - 4
     - read data registered in the bank (SRAM word, or the queued word a pick hit)
     - bank under the partition
   * - 5
     - egress staging register
     - east end of the south band
   * - 6
     - ``fout`` port register
     - under the fabric pins

Edges 3 and 4 carry the critical wire. The pick must reach the farthest bank (bank 0, about 150 um west of the
merge) with the SRAM's 50 ps address setup. The read data register sits in each bank, because the select
between the SRAM word and a queued word, taken from the bank's own compare, cannot also cross to the die centre
in the same cycle (runs/placement.rst). Between edges 4 and 5 the merge's bank select crosses to the egress
staging register at the east end. Edge 7 is held in reserve to split the pick from the read launch if that
path misses timing.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - contents
   * - ``u_inflight/u_data``, ``u_bank0/u_data`` to ``u_bank3/u_data``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - payload
   * - ``u_inflight/u_side``, ``u_bank0/u_side`` to ``u_bank3/u_side``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - header, and in the in-flight store the link number

Each SRAM is 256 words, addressed by ``dest*16 + seq[3:0]``, and sits behind one ``sram_sp`` wrapper. The kit
ships only a typical Liberty view for these macros. Their timing therefore carries a 10% derate, and every
figure that rests on it (the paths into and out of the SRAMs, and the power of 3 mW per macro) is an estimate.
The kit's behavioural models OR each write into the old word, so the testbench uses the project's own models,
in which a write replaces the word.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - period in the SDC
     - uncertainty (hold, setup)
     - reaches
   * - ``core_clk``
     - top pin
     - 1.0625 GHz
     - 941 ps
     - 10, 30 ps
     - top logic, 10 SRAMs, core side of each partition
   * - ``rx_clk0`` to ``rx_clk3``
     - forwarded by the PHY, one per link
     - 400 MHz +/-300 ppm
     - 2499 ps
     - 10, 75 ps
     - deskew, CRC check and RX buffer write side of one partition
   * - ``tx_clk``
     - local PHY PLL
     - 400 MHz
     - 2500 ps
     - 10, 75 ps
     - TX buffer read side, CRC generate and PHY output registers of the four partitions
   * - ``scan_clk``
     - tester
     - 100 MHz
     - 10 ns
     - 10, 75 ps
     - every register, in shift mode only

The functional clocks are asynchronous to each other. The rx period is set 300 ppm short to cover the far die's
clock. Signals cross between them as Gray pointers (see Gray buses) or as single bits into two-flip-flop
synchronizers, each bounded at 850 ps from launch to the first stage. The TX side of a partition reads four bits of
the core's link state (UP, PROBE, the PROBE flag and the training mark), which one core edge can change together
and which may then be captured a tx cycle apart. It takes them only when two successive samples agree, so that no
word is built from a mix of two core states. Each clock passes one ``clock_mux`` at the top before it reaches a
register, which selects ``scan_clk`` while ``scan_en`` is 1. The partition therefore has three clock ports
(``core_clk``, ``tx_clk``, ``rx_clk``) and no ``scan_clk``. Clock gates are ``ICGx*`` cells behind the
``clock_gate`` wrapper, with ``scan_en`` on the test enable.

Two modes are signed off:

- ``func`` holds ``scan_en`` at 0 and times the six functional clocks.
- ``shift`` holds ``scan_en`` at 1 and has the single clock ``scan_clk``, which at the partition level is created
  on all three clock ports. Ports have 3 ns budgets in this mode.

Capture uses the functional clocks, so capture timing is that of ``func``. Scan is full scan with synchronous
resets, because ASAP7 has no scan flip-flop with an asynchronous reset. Each level has eight chains
(``scan_in[7:0]``, ``scan_out[7:0]``), and the top threads chain k through its own segment and then through
``u_link0`` to ``u_link3``. Chains are cut by clock domain, with a ``DLLx1`` lockup latch where a chain must pass
from one tree to another, and no chain ends on the first stage of a synchronizer. The ASAP7 scan flip-flop has
only an inverted output, so a chain may invert.

The tester owns every clock pin and follows this protocol:

#. Stop every functional clock low.
#. Raise ``scan_en`` and let it settle.
#. Shift with ``scan_clk``.
#. Stop ``scan_clk`` low and lower ``scan_en``.
#. Pulse the functional clocks for capture, stop them low, and return to step 2.

The plain clock multiplexer then never switches between running clocks, and ``scan_en`` never changes while a
register is being clocked.

Resets
------

Each domain has its own active-low reset pin: ``core_rst_n``, ``tx_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3``
(``rx_rst_n`` at the partition). Each is sampled by a two-flip-flop ``reset_sync`` in its own domain and then
used synchronously, so a domain's clock must run during its reset. A buffer between two domains is flushed when
either side is in reset, through a reset synchronizer into the other side. Each tx and rx domain also keeps a
flag from its reset until the next flush acknowledgement, which reaches the core through a synchronizer of its
own, so that the core sees a reset even when its own clock was stopped through all of it. The effect of each reset alone, and
what each port does meanwhile, is given in *Sandpoint-D2D interface*, Resets. The minimum lengths given there
suffice for these reasons.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - what the length must cover
   * - ``core_rst_n``
     - 16 core cycles (15.1 ns)
     - The pin is seen low on at least 15 core edges and 5 link-clock edges. In the core domain the first edge
       of the synchronized reset clears the state (valid bits, pointers, head tables, credit counts, link and
       restart state) and drops ``fin_ready``. The tx and rx halves of each buffer take the core
       reset through their own two-flip-flop synchronizers, and 5 edges there clear the buffer pointer and pass
       the 3-stage TX output pipeline (read register, CRC generate, PHY output register).
   * - ``tx_rst_n``
     - 8 tx_clk cycles (20 ns)
     - The pin is seen low on at least 7 tx edges. Three of them clear the read pointer and pass the TX output
       pipeline. The core side learns of the reset through a two-flip-flop synchronizer and drops ``link_up``
       at most 2 tx and 3 core edges (10.3 ns) after the pin falls. It sees the reset for about 18 core
       cycles.
   * - ``rx_rst_nN``
     - 8 rx_clkN cycles (20 ns)
     - The pin is seen low on at least 7 rx edges. The first clears the lock, the valid bits and the write
       pointer. Six of them pass the input register (1), the deskew history (4) and the CRC stage (1), so that
       no word captured before the reset is left in the RX pipeline when it ends, even in registers without a
       reset of their own. The core side sees the reset as it sees the tx reset.

The two synchronizer stages delay a reset in its domain but do not shorten it.

A reset is released in each domain at a different edge. No reset length orders those releases. The flush
handshake does it instead: the link state machine leaves DOWN only after both buffers are flushed and every side
is out of reset. The handshake takes a request register, a synchronizer and a clear in the link domain (up to 4 link
cycles), and an acknowledgement synchronized back (up to 3 core cycles), about 15 core cycles in all.
DOWN lasts at least 64 core cycles (60 ns, 24 link words), which also covers one run of 16 training words.

Link word and protocol
----------------------

A link word is 160 bits: a 128-bit payload, a 16-bit header (kind, flag, destination, sequence) and a CRC-16 over
the other 144 bits. One word is sent on each edge of the link clock. The fields, kinds, CRC and training word are
defined in *Sandpoint-D2D interface*, Link word. The protocol runs as follows, with the rules in the sections
Sender, Receiver, Restart and Link bring-up and monitor of that document.

- The sender keeps, for each destination, the next sequence and a window of 16 flits in flight. Each flit sent
  is copied into the in-flight store with its link number.
- The receiver writes a DATA word into the bank of its link, and the merge delivers, for each destination, only
  the next expected sequence, from whichever bank holds it.
- ``ctrl_gen`` sends a CONTROL word on every usable link at a fixed spacing, whether data flows or not. It
  carries the receiver's expected sequence for every destination and the count of words received on that link.
  Pointers are cumulative, so a lost or repeated control word does no harm.
- A word lost on a link that stays up is recovered by the resend on a stall. A link that fails is taken down by
  its monitor, and its unacknowledged flits are sent again on the others.
- A duplicate is dropped at the arrival register or at the merge, or resolved at the merge when two banks hold
  the same flit.

The interface adds five rules to this outline. Each closes a case in which the simple form loses, repeats or
corrupts flits, or hangs.

- **Fabric ready and configuration credits.** ``fin_ready`` and ``fout_ready`` tell each side that the other is
  out of reset. While ready is 0 the other side holds no credits, and when it rises credits are granted afresh.
  With credits alone, a reset of one side leaves the other holding credits that no longer exist (an overflow)
  or missing credits that were granted before (a hang). Configuration packets have their own two credits and
  buffer and bypass data flits, so the registers stay reachable while data waits for a window, during a
  restart, and with every link down.
- **Bring-up states.** A link passes DOWN, TRAIN and PROBE before it carries traffic. Training words lock the
  deskew, and PROBE words with their flag prove that each end hears the other. A link broken in either direction
  never reaches UP, and keeps retrying by itself. It therefore neither flaps traffic on and off nor stays down
  after it has been repaired.
- **Flush handshake.** On the way down the core side asks the far domain to flush and waits for its
  acknowledgement, treating the RX buffer as empty meanwhile. A synchronous reset has no effect on a domain whose
  clock is stopped, such as a forwarded clock from a die that is off. Without the handshake, the stale write
  pointer would deliver words from before the failure when that clock returns. With it, the link stays down
  until the far domain has run and cleared.
- **Restart acknowledgement.** Each time a link comes up, each end sends RESTART on it and drops DATA and
  CONTROL from it until a RESTART_ACK comes back on that link. An end sends data on the link only once it has
  also answered the far end's RESTART, so that its first data word arrives behind that answer and is not
  dropped. Without that wait, the testbench's stale-word case with the slow link's timing moved saw a whole
  window of flits dropped at the far end and sent again one stall resend at a time. After a core reset the first acknowledgement completes the die's restart. The acknowledgement travels
  in order on the same link, so it separates the far die's words sent before its restart from those sent after,
  on a link raised late as on the others.
  ``peer_restart`` keeps a stream of RESTART words from restarting the far die more than once. It is set on
  every link that is up or comes up during the far die's hold, and on one that comes up within 64 cycles after
  the hold, which bounds the spread of link latencies. While a link waits for its acknowledgement, a die whose
  restart is complete alternates RESTART with CONTROL on it. With RESTART alone, the far end of a link with
  a one-way latency above about 50 cycles saw no CONTROL word within ``CTRL_TIMEOUT`` and took the link down
  again after every bring-up, which the testbench's far-die reset with a slow link showed.
- **Write priority at a queue mark.** A bank read wins over a queued write unless the queue holds 2 or more
  words. With reads always first, a long run of picks from one bank (a resend that fills a gap can release up to
  255 waiting flits) would starve its writes and overflow the queue.

Protocol models
~~~~~~~~~~~~~~~

The ordering and replay rules are model-checked with Murphi (``make model``, rumur, outside CI). The message model
has two destinations, a window of two, three links, any of which may lose a word and stay up or fail, and the
restart exchange. The merge model follows the merge pipeline cycle by cycle, with its head tables, write queues,
pick, clear and bypasses. Both check data, order and deadlock. Each counterexample becomes a testbench case.
What each model leaves out and what it found are recorded with its run, see runs/.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

The block must move 1.0625 G flits/s, one per core cycle. A link moves 400 M words/s, 0.376 per core cycle.

- A control word every 40 core cycles (37.6 ns, 15.06 link words) leaves at least 14.06 of 15.06 words for data,
  93.4%. At one control word per 16 link words the share would be 15/16.
- Three links carry 3 x 400 M x 0.934 = 1.120 G flits/s (1.125 G at 15/16) against 1.0625 G, a margin of 5.4%.
  Four links carry 1.494 G.
- With one link down, 64 buckets remap 22/21/21. The busiest link then takes 22/64 = 0.344 flit per cycle
  against 0.351 of data capacity, 97.8%. Bursts above that overflow to the link with the most credits.
- The RX buffer's read side issues at most 531 M words/s (every second cycle) against at most 400.12 M arriving.
- A bank is written at most 0.376 times per cycle and read as often, so its single-port SRAM is busy at most 75%
  of cycles.

Round trip and window
~~~~~~~~~~~~~~~~~~~~~

A destination's window of 16 reopens only when a control word brings back the acknowledgement, so one destination
moves at most 16 flits per round trip. We count the round trip from the edge at which die A's acknowledged
pointer advances to the edge at which it advances again for a flit sent in the slot just opened. A value passed
through a synchronizer is used 2 to 3 cycles of the receiving clock after it is registered, and a link cycle is
2.5 ns.

.. list-table::
   :header-rows: 1

   * - step
     - stages
     - ns
   * - A: tagger, sprayer, partition ``txc`` register
     - 3 core
     - 2.8
   * - A: TX buffer write, pointer synchronizer and read, CRC generate and PHY output register
     - 1 core + 3 to 4 tx
     - 8.4 to 10.9
   * - B: input register, deskew, CRC check, RX buffer write
     - 4 rx
     - 10.0
   * - B: pointer synchronizer, read, ``rxc`` register, one cycle of read spacing
     - 3 to 5 core
     - 2.8 to 4.7
   * - B: arrival, notice, pick (edges 1 to 3)
     - 3 core
     - 2.8
   * - B: wait for the next control word on the link
     - 0 to 40 core
     - 0 to 37.6
   * - B: ``ctrl_gen`` register, partition ``txc`` register
     - 2 core
     - 1.9
   * - B: TX buffer to PHY output register
     - 1 core + 3 to 4 tx
     - 8.4 to 10.9
   * - A: input register to RX buffer write
     - 4 rx
     - 10.0
   * - A: RX buffer to ``rxc`` register
     - 3 to 5 core
     - 2.8 to 4.7
   * - A: pointer merge, acknowledged pointer register
     - 2 core
     - 1.9

Without the control wait the block's own stages take 51.9 to 60.7 ns. With it the round trip lies between 51.9
and 98.4 ns, plus twice the latency of the PHY adapters and the channel (lane skew included), which are outside
the block.

The full rate needs N evenly loaded destinations with 16 x N / RT >= 1.0625 flits/ns:

.. list-table::
   :header-rows: 1

   * - round trip
     - one destination
     - N = 1.0625 x RT / 16
     - destinations needed
   * - 51.9 ns (no control wait)
     - 0.31 G flits/s
     - 3.45
     - 4
   * - 75.1 ns (mean wait of 20 cycles)
     - 0.21 G flits/s
     - 4.99
     - 5
   * - 98.4 ns (longest wait)
     - 0.16 G flits/s
     - 6.53
     - 7

With all 16 destinations evenly loaded, 256 flits may be in flight, which covers a round trip of up to 241 ns.
That leaves 143 ns (about 71 ns each way) for the PHY adapters, the channel and words queued in the TX buffers,
at most (``EB_DEPTH`` - 1) x 2.5 ns each way (27.5 ns at depth 12). The restart rules set a tighter limit:
each link's one-way latency must lie between 24 and 84 cycles (22.6 to 79.1 ns), which leaves about 55 ns each
way for the PHY adapters, the channel and the TX queue. The rate of one destination alone is measured in the
runs, see runs/.

One flit per cycle with one link down is required for flits spread evenly over the 16 destinations, each once
in every 16 flits, as the sustained workload sends them. With destinations drawn at random, a full window stops
the ingress (head of line), and the rate is lower. In simulation with one link masked we measured 0.969 to
0.998 flits per cycle at ingress for random destinations, against 1.000 for even interleaving.

Write queue
~~~~~~~~~~~

Arrivals come from one partition's ``rxc`` port, at most one every second cycle. A write is forced when the queue
holds 2 or more words, and the merge then does not pick from that bank. With q the queue count at an edge and a
the arrivals in the following cycle (at most 1, never in two cycles running):

- if q <= 1, the next count is at most q + 1 = 2.
- if q = 2, one word is written, and the next count is at most 2 - 1 + 1 = 2.

The queue therefore never holds more than 2 words. If the merge sees the count one cycle late (a register on the
wire from the bank) the bound is still 2, and with two cycles of lag it is 3. The queue has 3 entries, one spare. Should an
arrival ever find no free entry, it is refused at the arrival register, counted in ``WORDS_DROPPED``, and sent
again by the far die when its pointer stalls. A word can wait in the queue for many cycles at a count of 1, but a pick that needs it takes it from
the queue, so the wait never delays delivery.

Fabric credit loops
~~~~~~~~~~~~~~~~~~~

The ingress loop starts when the mesh stop launches a flit on a credit (edge V). Our port register takes it at
V+1, the data buffer at V+2, and at V+3 the buffer issues it, frees the entry and registers the ``fin_credit``
pulse. The mesh stop needs at least 2 edges (its input register and its next launch), so the loop is at least 5
cycles. Eight data credits, one per buffer entry, sustain one flit per cycle while the mesh stop takes no more
than 5 edges from the credit at its input to the next flit at its output.

The egress loop starts at the pick that spends a credit (edge P).

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - P
     - pick spends the credit
   * - P+1, P+2, P+3
     - read data, staging, ``fout`` port register
   * - P+4, P+5
     - the mesh stop registers the flit, frees an entry and registers ``fout_credit`` (its quickest)
   * - P+6
     - our ``fout_credit`` input register
   * - P+7
     - the credit count
   * - P+8
     - the pick can spend the credit again

The loop is 8 cycles with the quickest mesh stop, 6 of them ours. A grant of at least 12 credits sustains the full
rate while the mesh stop takes up to 6 edges, which allows it a register on each side and a few cycles of
draining.

Elastic buffers
~~~~~~~~~~~~~~~

The TX buffer limits a link's rate through its credit loop. A credit spent by the sprayer at edge S comes back as
follows: partition ``txc`` register (S+1), buffer write (S+2), 2 to 3 tx cycles to the read that frees the entry,
then up to 5 core edges (synchronizer, ``txc_credit`` register, credit count, next decision). The longest loop
is 7 core + 3 tx cycles = 14.1 ns, or 5.6 link words. A depth of 6 therefore keeps a link streaming, and each
entry beyond the loop is time during which the link keeps sending while the core side is late (a resend, a
control word or a remap takes the sprayer):

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - 6
     - 8
     - 10
     - 12
   * - TX credit loop covered
     - 15 ns
     - 20 ns
     - 25 ns
     - 30 ns
   * - delay absorbed beyond 14.1 ns
     - 0.9 ns
     - 5.9 ns
     - 10.9 ns
     - 15.9 ns

The RX buffer has no back-pressure toward the link, so it must never fill. Its read side reads a word at most 4
core cycles (3.8 ns) after the write, so it holds at most 2 words. The write side sees the read pointer 2 to 3 rx
cycles late and so counts at most 5 words in use. Any depth from 6 up therefore never looks full, and the extra
entries absorb variation in the forwarded clock and in the synchronizers.

Throughput holds at every depth from 6 to 12, and the depth sets how much delay is absorbed. Each step of two
entries adds about 1,200 cells to the partition (two buffers, two words of 145 bits, and their multiplexers).
After the first synthesis we set ``EB_DEPTH`` to the even value that brings the partition nearest 23,000 placed
cells. That value is 12, the top of the range: the partition then places at about 18,900 cells, below the plan
(runs/eb_depth.rst).

Floorplan
---------

Partition
~~~~~~~~~

The outline is sized for 58% utilization of the final placed area, projected from the synthesized area with
about 12% added by the scan swap and 15% by the clock tree and repair:

  outline = synthesized area x 1.12 x 1.15 / 0.58 = 2.22 x synthesized area

At 23,000 cells and about 0.11 um2 per cell, the synthesized area is about 2,530 um2, which gives 5,620 um2, a
square of about 75 x 75 um (snapped to the M5 track and row grid). The first scan-swapped placement called for
more, and the outline fixed at RTL freeze is 81.216 x 81.54 um (6,622 um2, 57.4% utilization, see runs/).

- RX runs down the west half: PHY input registers and deskew under the ``rx_data`` pins, then the CRC check, the
  RX buffer, and the ``rxc`` port registers on the south edge.
- TX runs up the east half: ``txc`` port registers on the south edge, the TX buffer, CRC generate, and the PHY
  output registers under the ``tx_data`` pins.
- The monitor and the registers sit between the two halves.
- Each buffer lies across its two domains with its pointer synchronizers next to the pointer registers, so that
  the four Gray buses stay short.
- Every clock, reset and test pin is on the south edge, between the RX and TX groups.
- The partition routes on M1 to M5, with its pins on M5 and M3 in reserve.

Top
~~~

The RTL is frozen at the RTL of commit f6140fa, and with it the top's outline: a die of 400.032 x 200.07 um
(core 1.08 to 398.952 by 1.08 to 198.99 um), 2:1 with the long side north. A later RTL change needs a reason from
a report, a review or a failing test.

The top is about 400 x 200 um, 2:1 with the long side north. Its width comes from the north edge and its height
from a partition above an 84 um SRAM.

- Along the north edge, about 4 um below it, the four partitions sit west to east with 12 um channels between
  them: 4 x 81.2 + 3 x 12 = 361 um.
- The fabric port's 263 pins follow east of link 3. At every fourth M5 track (192 nm) they take 50.5 um.
- 336 + 50.5 = 386.5 um, which leaves 13.5 um of the 400 for the two ends (about 6 um west of link 0).
- Vertically: the PHY port strip of about 4 um above the partitions, 81.5 um of partition, a band of 10 um for
  the partitions' core-side pins, 84 um of SRAM, and about 20 um at the south edge for the clock, reset and
  scan pins and the top's logic rows. The total is 200 um.

The PHY port strip holds one buffer of the top's own for each of the 1,280 PHY ports, placed by script straight
under its pin in pin order (``flow/sandpoint/phy_strip.tcl``). The partitions' pins stand about 0.25 um apart and
a buffer is 0.27 um wide, so consecutive buffers take the strip's three rows in turn. Each PHY wire then runs
straight down from its pin, through its buffer, into the partition pin below, and never along the edge. The
buffer's delay, up to 30 ps at SS, is taken from the partition's PHY budgets (``constraints/sandpoint_link.sdc``:
1,030 ps of input delay and 1,480 ps of output budget at the partition's pins). The buffers and the PHY nets are
kept from the timing repairs.

In the south band, each reorder bank lies under the RX half of its partition: the 256x128 macro mirrored so that
its pins face east, a logic channel of about 10 um with the arrival register and write queue, then the 256x32
with its pins facing west. The arrival register thus sits under the ``rxc`` pins. The merge and its head tables
sit between bank 1 and bank 2. The in-flight store, ingress, sprayer, tagger, ``ctrl_gen``, egress and
configuration sit at the east end, under link 3's TX half and the fabric pins. Macros are placed by script on
the routing grid, with halos and soft blockages at the mouths of the channels.

The egress bus (merge to staging to port register) and the TX fan-out from the sprayer to each partition's
``txc`` pins run on M6 and M7 over the south band and the partitions. The band directly under the partitions is
left to their core-side pins. The SRAMs block M1 to M4 only, so M5 to M7 route over them. The 12 um channels
carry no wide bus. They hold the ``tx_clk`` entry between link 1 and link 2 and its clock multiplexer.

Pins per edge
~~~~~~~~~~~~~

All wide interfaces share the north edge, in the order of the adapter row and mesh stop placed before us: link
0 to 3 west to east, then the fabric port. The top's PHY pins sit directly above the partition's on the same M5
tracks and reach them through the strip's buffers, about 4 um down. ``rx_clkN`` enters above the centre of its partition, between its RX
and TX pin rows, and runs south over it on M7 to its clock multiplexer at the partition's south edge. ``tx_clk``
enters in the channel between link 1 and link 2. ``core_clk``, ``scan_clk``, the resets and the scan pins are at
the centre of the south edge.

The M5 pitch is 48 nm, so a 75 um edge has about 1,560 M5 tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - length
     - pitch that fills the edge
     - pitch used
     - length used
     - layer
   * - partition north
     - 320 (``rx_data``, ``tx_data``)
     - 75 um
     - 234 nm
     - 225 nm (4.7 tracks)
     - 72 um, RX west and TX east of a 2 um centre gap
     - M5
   * - partition south
     - 392 (``rxc`` 145, ``txc`` 146, status 3, configuration 75, clocks, resets and test 23)
     - 75 um
     - 191 nm
     - 134 to 204 nm (2.8 to 4.3 tracks)
     - 71 um
     - M5, M3 in reserve
   * - top north, above each partition
     - 321 (PHY and ``rx_clkN``)
     - 75 um
     - 234 nm
     - as the partition
     - 72 um
     - M5
   * - top north, fabric port
     - 263
     - 64 um
     - 243 nm
     - 192 nm (4 tracks)
     - 50.5 um
     - M5
   * - top north, whole edge
     - 1,548 (4 x 321, 263, ``tx_clk``)
     - 400 um
     - 258 nm
     -
     -
     - M5
   * - top south
     - 25
     - centre
     -
     - 192 nm
     - 5 um
     - M5

Every edge therefore fits on M5 alone, with at least 2.8 tracks per pin, and M3 stays free as a reserve at the
partition. M7 at the top is left to the supply straps and the vertical legs of the egress bus and TX fan-out.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - clock
     - insertion
     - split
     - skew
   * - ``core_clk``
     - 600 ps from the top pin
     - top 350 ps to the partition pins, partition 250 ps
     - 100 ps over both levels
   * - ``tx_clk``
     - 600 ps from the top pin
     - top 350 ps, partition 250 ps
     - 100 ps over both levels
   * - ``rx_clkN``
     - 350 ps from the partition pin
     - all in the partition, aimed at 200 ps
     - 80 ps

- The RX capture registers see data 0.2 ns after the clock pin at the earliest. With an rx tree of about 200 ps
  the capture clock arrives about when the earliest data does, and the 160 RX bits of each partition need little
  hold padding. At the 350 ps limit each bit would need about 150 ps of delay cells.
- The PHY output register launches at most 600 ps after the ``tx_clk`` pin, and its data reaches the pin about
  0.7 ns after the clock edge. With the 1.1 ns output budget and 75 ps of uncertainty, about 0.6 ns of the
  2.5 ns cycle is left.
- The fabric port budgets count from the mean clock arrival at the port registers, so the 600 ps core insertion
  does not eat into them.
- The top balances its own registers and SRAM clock pins against the partitions' internal latency. Flat timing
  over both levels shows the result.
- ``tx_clk`` enters near the middle of the four partitions, which keeps the top's tx tree short and even.

The top's tree was first balanced on placement estimates and missed by up to 169 ps once routed (run T14,
runs/top_tree.rst). The clock structure therefore follows the measured causes:

- The SRAMs block M1 to M4 over their whole outline and have their pins on M4, and clock wires on M4 in the
  banks' channels detoured and carried two to four times the estimated capacitance. The top's clock nets that
  drive buffers route on M5 to M7 (``MIN_CLK_ROUTING_LAYER``), and the tree's wire estimate uses M5 for them.
  The router routes a leaf, a net that clocks registers or clock gates, within the signal layers, so the tree
  stage keeps leaves short: the loads of any clock net that reaches beyond 40 um go onto buffers at the
  centres of clusters of 20 um radius (runs/clock_leaves.rst).
- A clock gate of the RTL serves up to 146 registers spread over up to 330 um, and the tree builder put four or
  five levels of buffers below it. Before the tree, each gate is copied so that every copy serves at most 24
  registers within 24 by 24 um, placed at their centre, and gated registers sit about as deep as free ones.
- Each SRAM's clock buffer is fed by a tap buffer of its own beside the register tree net that it is timed
  from, so that the wire to the SRAM does not load that net (runs/clock_gates.rst).
- Each partition's ``core_clk`` pin is delayed on the top's tree until the pin's arrival plus the slow view's
  internal latency meets the top's registers' median. The partition's latency shrinks from 207 ps at SS to
  126 ps at FF while the top's wires scale less, so one tap cannot match both views. The rest is a hold budget of
  50 ps on the partition's core-side outputs in its own constraints, so that any padding lands inside the
  partition.
- The top has no ``tx_clk`` registers, so functional tx insertion stays short. In shift the PHY outputs are held
  to the tester's edge at the mean ``scan_clk`` arrival, about 250 ps after the natural tx trunk. That delay goes
  on the ``scan_clk`` input of the ``tx_clk`` mux alone, sized so that the partitions' tx registers switch 20 ps
  after the top's registers' median in shift.

Gray buses
~~~~~~~~~~

Each partition has four Gray pointer buses: the write and read pointers of the RX buffer and of the TX buffer,
each crossing to the other side. The four partitions thus have 16. Each bit must reach its first synchronizer
stage within 850 ps of launch, and the bits of one bus must arrive within 150 ps of each other, on routed
parasitics.

- 850 ps is less than the shortest period of the two domains (941 ps) minus setup, so a pointer is complete at
  the synchronizer within one cycle of either clock. The synchronizer latencies used above rely on it.
- A pointer changes at most once per cycle of its source clock (941 ps or 2.5 ns) and by one bit. A spread under
  150 ps keeps two successive changes far apart at the synchronizer, so it never sees two bits in flight.
- The pointers count modulo twice the depth, with a Gray code for that even modulus: 4 bits at depth 6 or 8, and
  5 bits at 10 or 12.

Power
-----

The static IR-drop limit of 3% per rail (18.9 mV at 0.63 V) is shared between the levels, since their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - fed at
   * - partition
     - 0.5% (3.2 mV)
     - its M5 straps, which are its supply pins
   * - top
     - 2.5% (15.8 mV)
     - its M7 straps, under each bump pad, with bumps at most 50 um apart

The die carries four instances, one on each edge, and each meets the bump grid at another phase. The top's
grid must therefore hold both rails within its share with the feed points as modelled, with the rails swapped,
and shifted by half a bump pitch.

Each SRAM counts 3 mW for IR analysis, 30 mW for the ten. A bank's two SRAMs and their logic channel draw about
2 W/mm2 (6 mW over 35 x 84 um), so the top's straps are densest over the south band. The top lands its M6
straps on the partitions' M5 straps.

- SLVT cells are at most 35% of the cells at each level. LVT is the main flavour.
- Routing layers: M1 to M5 in the partition, M1 to M7 at the top.
- The logic power of the sustained workload is measured in the runs, see runs/.

Sign-off plan
-------------

Sign-off is the installed ``signoff`` command at both levels, the partition first:

.. code-block:: sh

   signoff run signoff/sandpoint_link.toml
   signoff run signoff/sandpoint.toml

The top's run needs the partition's run to have passed on the same GDS and RTL. The locked limits hold the
clocks, the port budgets, the Gray bus delay bound, the IR shares, the cell ceilings and the throughput goals
(1,000 flits per 1,000 cycles at ingress and at egress). Items that ``signoff`` does not measure are covered by
the project's own scripts, which ``make signoff`` runs after the command:

.. list-table::
   :header-rows: 1

   * - check
     - what passes
   * - scan shift simulation
     - a pattern shifted through each of the eight chains at each level comes out intact, inversions counted,
       following the test protocol above
   * - four-state reset simulation (Icarus)
     - no control output and no clock multiplexer output is unknown after each reset
   * - flat timing
     - setup and hold across both levels in each mode and corner, from each level's final netlist and SPEF
   * - Gray buses
     - each of the 16 buses within 850 ps per bit and 150 ps spread
   * - clock trees
     - insertion and skew per domain within the table above
   * - floorplan
     - partition utilization, channel widths, pin sides, macro orientation, chains, routing layers
   * - cell flavours
     - SLVT share at most 35% at each level

A check that cannot run fails. Until sign-off passes, each miss stands in ``signoff/pending`` with its figure.
CI runs ``signoff run --only lock,design,bench``, the flow of the partition through global placement, ``signoff
run --early`` on each level, and the floorplan check.
