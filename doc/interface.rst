Sandpoint-D2D interface
=======================

This note specifies what is seen at the ports and architectural registers of both levels: the top
(``sandpoint``) and the link partition (``sandpoint_link``, instances ``u_link0`` to ``u_link3``). A testbench
can be written from it alone. Where two requests can meet on one address or resource, the outcome is given, or
the order is stated to be free.

Times are in core clock cycles (941 ps) unless a clock is named. All counters wrap modulo their width unless
they are said to saturate.

Top ports
---------

All wide interfaces are on the north edge, west to east: link 0, link 1, link 2, link 3, then the fabric port.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 
     - core clock, 1.0625 GHz
   * - ``tx_clk``
     - in
     - 
     - transmit clock of all four links, 400 MHz, asynchronous to ``core_clk``
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - 
     - forwarded clock of link N, 400 MHz +/-300 ppm, asynchronous to every other clock
   * - ``scan_clk``
     - in
     - 
     - shift clock, 100 MHz, used only while ``scan_en`` is 1
   * - ``core_rst_n``
     - in
     - core_clk
     - active-low reset of the core domain of the top and of all partitions
   * - ``tx_rst_n``
     - in
     - tx_clk
     - active-low reset of the transmit domain of all partitions
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - rx_clkN
     - active-low reset of the receive domain of partition N
   * - ``rx_data0`` .. ``rx_data3`` [159:0]
     - in
     - rx_clkN
     - link word from the PHY adapter, one per rising edge of rx_clkN, lanes possibly skewed
   * - ``tx_data0`` .. ``tx_data3`` [159:0]
     - out
     - tx_clk
     - link word to the PHY adapter, one per rising edge of tx_clk
   * - ``fin_valid``
     - in
     - core_clk
     - a flit is offered on ``fin_flit``
   * - ``fin_flit`` [127:0]
     - in
     - core_clk
     - ingress flit
   * - ``fin_ready``
     - out
     - core_clk
     - the ingress port is out of reset and accepts flits
   * - ``fin_credit``
     - out
     - core_clk
     - one pulse returns one data credit
   * - ``fin_cfg_credit``
     - out
     - core_clk
     - one pulse returns one configuration credit
   * - ``fout_valid``
     - out
     - core_clk
     - a flit is delivered on ``fout_flit``
   * - ``fout_flit`` [127:0]
     - out
     - core_clk
     - egress flit or configuration response
   * - ``fout_ready``
     - in
     - core_clk
     - the mesh stop's egress receiver is out of reset
   * - ``fout_credit``
     - in
     - core_clk
     - one pulse grants one egress credit
   * - ``scan_en``
     - in
     - 
     - 1 selects ``scan_clk`` on every clock and shifts every chain
   * - ``scan_in`` [7:0], ``scan_out`` [7:0]
     - in, out
     - scan_clk
     - eight scan chains

Every output is driven by a register, except ``scan_out`` (the last flip-flop of a chain).

Partition ports
---------------

PHY pins are on the partition's north edge and core-side pins on its south edge. Every core-side output is
registered.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``, ``tx_clk``, ``rx_clk``
     - in
     - 
     - clocks, already muxed with ``scan_clk`` at the top
   * - ``core_rst_n``, ``tx_rst_n``, ``rx_rst_n``
     - in
     - own clock
     - raw active-low resets, synchronized inside the partition
   * - ``rx_data`` [159:0]
     - in
     - rx_clk
     - link word from the PHY
   * - ``tx_data`` [159:0]
     - out
     - tx_clk
     - link word to the PHY
   * - ``rxc_valid``, ``rxc_word`` [143:0]
     - out
     - core_clk
     - a received word with good CRC (header and payload), at most one every second cycle
   * - ``txc_valid``, ``txc_word`` [143:0]
     - in
     - core_clk
     - a word to send; accepted only while ``link_up`` is 1 and a credit is held
   * - ``txc_credit``
     - out
     - core_clk
     - one pulse for each word that the TX buffer has drained
   * - ``link_up``
     - out
     - core_clk
     - the link carries traffic
   * - ``link_cause`` [1:0]
     - out
     - core_clk
     - why the link last went down
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr`` [7:0], ``cfg_wdata`` [31:0]
     - in
     - core_clk
     - register access
   * - ``cfg_rvalid``, ``cfg_rdata`` [31:0]
     - out
     - core_clk
     - response to the access
   * - ``scan_en``, ``scan_in`` [7:0], ``scan_out`` [7:0]
     - in, in, out
     - 
     - scan; in the RTL ``scan_out`` is tied to 0 and the chains are stitched after synthesis

Flits
-----

A flit is 128 bits. Bit 127 tells a data flit (0) from a configuration packet (1).

.. list-table::
   :header-rows: 1

   * - bits
     - data flit
     - configuration packet or response
   * - 127
     - 0
     - 1
   * - 126
     - carried unchanged
     - 1 write, 0 read
   * - 125:124
     - carried unchanged
     - 0
   * - 123:120
     - destination, 0 to 15
     - target in 122:120: 0 to 3 partition N, 4 the top, others answered with data 0; bit 123 ignored and
       copied into the response
   * - 119:112
     - carried unchanged
     - register index
   * - 111:104
     - carried unchanged
     - tag, returned in the response
   * - 103:32
     - carried unchanged
     - 0
   * - 31:0
     - carried unchanged
     - write data, ignored in a read; read data in the response
   * - 47:6
     - address bits that the sprayer hashes
     - 

A data flit's destination is ``flit[123:120]``. A configuration packet's target is ``flit[122:120]`` with
``flit[123]`` ignored. The hash bucket is the XOR of the seven 6-bit fields of ``flit[47:6]``
(``flit[11:6] ^ flit[17:12] ^ ... ^ flit[47:42]``).

Fabric ports
------------

Ingress
~~~~~~~

A flit is transferred on every rising edge of ``core_clk`` at which ``fin_valid`` and ``fin_ready`` are both 1.
The mesh stop may raise ``fin_valid`` only while it holds a credit of the flit's kind: a data credit for a data
flit, a configuration credit for a configuration packet. A flit offered while ``fin_ready`` is 0 is not
transferred, and the mesh stop keeps it.

- While ``fin_ready`` is 0 the mesh stop holds no credits of either kind: it sets both counts to 0.
- ``fin_ready`` is 0 during core reset, from the third rising edge of ``core_clk`` after ``core_rst_n``
  falls (the reset synchronizer's two stages), and rises at the fourth rising edge of ``core_clk`` at which
  ``core_rst_n`` is high. Before that third edge of a power-on reset its value is undefined, and the mesh stop
  must not act on it.
- After ``fin_ready`` rises, the top returns 8 data credits and 2 configuration credits, one pulse of each kind
  per cycle, then one pulse for each entry freed.
- Data flits and configuration packets wait in separate buffers (8 and 2 entries). A configuration packet never
  waits behind data flits, so the registers stay reachable whatever the state of the links, during a restart
  and after every link has failed.

Egress
~~~~~~

A flit is transferred on every rising edge at which ``fout_valid`` is 1. The top raises ``fout_valid`` only while
it holds an egress credit, and every flit uses one.

- The mesh stop grants one credit per ``fout_credit`` pulse, one for each free entry of its receive buffer.
- While ``fout_ready`` is 0 the top's egress credit count is 0 and pulses are ignored. The mesh stop must not
  grant credits while it is in reset, and after its reset it grants its whole free buffer again.
- After the top's own core reset its credit count is 0. The mesh stop sees ``fin_ready`` at 0 and, when
  ``fin_ready`` rises, grants every free entry of its receive buffer again, then one per entry freed. Both
  directions thus resynchronize after a reset of either side.
- For the full rate the mesh stop must grant at least 12 credits (the credit round trip is under 12 cycles).
- The top's egress credit count has 8 bits. A 256th credit held at once wraps it to 0 and stops the egress.
  The mesh stop must therefore hold out at most 255 credits, which limits its receive buffer to 255 entries.
- Up to 5 flits that the top picked before it saw ``fout_ready`` at 0 still come out, in the 5 core cycles after
  ``fout_ready`` falls. The mesh stop must lower ``fout_ready`` at least 5 cycles before its receiver stops
  taking flits.

Configuration responses share the egress with data flits. Every configuration packet is answered by exactly one
response with bit 127 set and the packet's write bit, bits 123:120 (bit 123 copied as received), register index
and tag. A read returns the register's value in bits 31:0, a write returns 0 there. Packets to one target are
answered in order. A response takes the next egress credit ahead of data.

Link word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 159:144
     - CRC-16 over bits 143:0
   * - 143:141
     - kind
   * - 140
     - flag
   * - 139:136
     - destination
   * - 135:128
     - sequence
   * - 127:0
     - payload

The CRC uses the polynomial 0x1021, starts from 0xFFFF, takes bit 143 first and bit 0 last, and has no
reflection and no final XOR.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - flag
     - destination, sequence
     - payload
   * - 0
     - IDLE
     - 0
     - 0
     - 0
   * - 1
     - DATA
     - 1 for a resent copy
     - flit's destination and sequence
     - the flit
   * - 2
     - CONTROL
     - 1, not used by the receiver
     - 0; count of words received on this link
     - expected sequence of destination d in bits 8d+7:8d
   * - 3
     - RESTART
     - 1 once the sender's restart is complete
     - 0
     - 0
   * - 4
     - RESTART_ACK
     - 0
     - 0
     - 0
   * - 5
     - PROBE
     - the sender has received a good PROBE word since it last went down
     - 0
     - 0

Kinds 6 and 7 are not sent. A received word of kind 6 or 7 with a good CRC is dropped and counted as a CRC
error.

A training word is not a link word. Each of its eight 20-bit lanes (lane i is bits 20i+19:20i) holds
``{mark[11:0], lane[3:0], index[3:0]}``, where ``index`` counts 0 to 15 over a run of training words. The mark is
12'hB4D while the sender's own deskew is searching and 12'hB4E once it has locked. A word in which every lane
has one of these forms is a training word, and a locked training word when every lane has 12'hB4E.

Link bring-up and monitor
-------------------------

Each partition runs one link state machine in its core domain. ``link_up`` is 1 only in UP.

.. list-table::
   :header-rows: 1

   * - state
     - TX sends
     - leaves when
   * - DOWN
     - training words
     - 64 cycles have passed, both buffers are flushed and every side is out of reset; goes to TRAIN
   * - TRAIN
     - training words
     - the RX deskew has locked and a locked training word or a good PROBE word has been received since
       TRAIN began; goes to PROBE
   * - PROBE
     - PROBE words, flag set once a good PROBE word has been received in PROBE
     - a good PROBE word with its flag set has been received, a PROBE word with our own flag set has been
       sent and the TX buffer is empty: goes to UP. No good PROBE or CONTROL word within ``CTRL_TIMEOUT``:
       goes to DOWN
   * - UP
     - words from the TX buffer, IDLE when it is empty
     - see below: goes to DOWN

Each end leaves TRAIN only once the far end has locked too, so neither stops sending training words while the
other still needs them. Only PROBE words take part in the handshake. A CONTROL word from a far end that is still up from an earlier
session therefore never brings the link up: that far end receives no CONTROL words from us, goes down on its
control timeout, and both ends then train afresh. In UP a PROBE word with its flag set is ignored, because the far end keeps sending them
until it has seen ours.

In UP the link goes down, with ``link_cause`` set, when:

.. list-table::
   :header-rows: 1

   * - link_cause
     - condition
   * - 0
     - a reset of any side, ``LINK_CTRL.enable`` cleared or ``LINK_CTRL.retrain`` written
   * - 1
     - no good CONTROL word for ``CTRL_TIMEOUT`` cycles, or a good PROBE word with its flag clear received (the
       far end retrains and no longer hears us)
   * - 2
     - ``CRC_LIMIT.count`` CRC errors within one window of ``CRC_LIMIT.window`` cycles (windows run back to
       back from the entry to UP)
   * - 3
     - words outstanding and the acknowledged count unchanged for ``ACK_TIMEOUT`` cycles

The timeouts expire between T and T+3 cycles after the last event that restarts them, T being the register's
value. Words sent are counted at ``txc`` (every accepted word). The acknowledged count is the sequence field of the
last good CONTROL word received. Words are outstanding from the time a word is sent until a CONTROL word reports a count equal to the words
sent, and the stall timer starts again whenever the acknowledged count changes. A lost word leaves them
apart for good, but the acknowledged count keeps moving as long as the far end hears the link, so only a link
that the far end no longer hears is taken down.

The deskew drops its lock on entry to DOWN and on an rx reset, and ignores every word sampled while the rx
side is in reset. It searches while the state is DOWN or TRAIN: it locks once each lane holds a training word of
index 0
within its last four words, and takes the position of that word as the lane's offset (0 to 3), counted from
the newest word (0). After lock it
passes words with those offsets and drops training words. The RX side also drops IDLE words. Only DATA,
CONTROL, RESTART and RESTART_ACK words with a good CRC appear on ``rxc``, and only in UP. While searching, an aligned training word whose lanes show different indices drops the
lock and the search starts again, so a lock taken on words from before a change of lane skew does not stand.
While ``LINK_CTRL.enable`` is 0 the link stays in DOWN and the deskew does not search.

``txc_valid`` is ignored while ``link_up`` is 0: no word is written and no credit is returned. A reset of the
tx or rx side takes effect at the core side when ``link_up`` falls, up to 3 core cycles after the synchronized
reset. Words accepted before that are flushed without a credit and sent again from the in-flight store. If
``core_clk`` is stopped through the whole of the reset, ``link_up`` falls at the third rising edge of
``core_clk`` once it runs again. Until the flush that follows the reset, the TX side sends training words and
reads nothing from its buffer, and the RX side writes nothing into it. On the way down
both buffers are flushed by a request from the core side that the far domain acknowledges after it has cleared
its pointers and pipeline. The core side treats the RX buffer as empty from the request until the
acknowledgement, so no word written before ``link_up`` fell is delivered after it. If the far clock is stopped, the
flush does not complete and the link stays down. No ``txc_credit`` pulse occurs for a word written before
``link_up`` fell once ``link_up`` has risen again: the sprayer reloads ``EB_DEPTH`` credits at the rise.

The RX buffer does not fill at the specified clock rates, because its read side runs faster than the link. If
the core clock stops while words keep arriving, the buffer takes ``EB_DEPTH`` words, and a word that arrives
while it is full is dropped. The link stays up, nothing already in the buffer is lost or repeated, and the
dropped word is recovered like any lost word, by the resend of its destination's pointer.

After a core reset alone, the 64 cycles of DOWN count from the first core cycle after the synchronized reset
ends.

Partition registers
-------------------

Registers are 32 bits, indexed by ``cfg_addr``. Every ``cfg_valid`` pulse is answered by one ``cfg_rvalid``
pulse exactly 2 cycles later, with the register's value for a read and 0 for a write. Unlisted indices read 0
and ignore writes. Bits outside the listed fields read 0 and ignore writes. Accesses are ignored during core
reset.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x00
     - LINK_CTRL
     - RW
     - 0x1
     - [0] enable; [1] retrain, write 1 to take the link down once (reads 0)
   * - 0x01
     - CTRL_TIMEOUT
     - RW
     - 256
     - [15:0] cycles, at least 220. The first CONTROL word can arrive up to two one-way latencies and one
       CONTROL interval after the entry to UP, about 215 cycles at the 84-cycle latency limit (longer on the
       first link of a restart, see Restart). Smaller values are not supported, and 0 or 1 keeps the link down.
   * - 0x02
     - CRC_LIMIT
     - RW
     - 0x0400_0004
     - [7:0] count, [31:16] window in cycles. A count of 0 acts as 1, and a window of 0 as 65,536 cycles.
   * - 0x03
     - ACK_TIMEOUT
     - RW
     - 1024
     - [15:0] cycles, at least 220. The first acknowledgement of a word can arrive up to two one-way latencies
       and one CONTROL interval after it is sent (longer on the first link of a restart). Smaller values are not
       supported. With 0 or 1 the link goes down (cause 3) a few cycles after a word becomes outstanding, which
       at the top is a few cycles after each entry to UP.
   * - 0x04
     - LINK_STATUS
     - RO
     - 
     - [1:0] state (0 DOWN, 1 TRAIN, 2 PROBE, 3 UP), [3:2] link_cause, [4] deskew locked, [5] tx side in
       reset or not yet flushed since, [6] the same for the rx side, [23:8] lane offsets counted from the
       newest word (0), lane i in bits 2i+9:2i+8
   * - 0x05
     - CRC_ERRORS
     - RO
     - 0
     - [31:0] CRC errors seen in UP, saturating
   * - 0x06
     - WORDS_RECEIVED
     - RO
     - 0
     - [31:0] words delivered on rxc
   * - 0x07
     - DOWN_COUNT
     - RO
     - 0
     - [15:0] times the link left UP, saturating

Top registers
-------------

Target 4. Same rules as the partition's.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x5D2D_0001
     - 
   * - 0x01
     - LINK_MASK
     - RW
     - 0xF
     - [3:0] links the sprayer may use; a masked link is treated as down by the sender
   * - 0x02
     - RESEND_TIMEOUT
     - RW
     - 128
     - [15:0] cycles a destination's acknowledged pointer may stand still with flits in flight
   * - 0x03
     - STATUS
     - RO
     - 
     - [3:0] link_up, [4] restart in progress, [11:8] links synchronized (``synced``)
   * - 0x04
     - LOST_FLITS
     - RO
     - 0
     - [31:0] in-flight flits dropped on a restart from the far die
   * - 0x05
     - RESENDS
     - RO
     - 0
     - [31:0] flits sent again
   * - 0x06
     - FLITS_IN
     - RO
     - 0
     - [31:0] data flits accepted at ingress
   * - 0x07
     - FLITS_OUT
     - RO
     - 0
     - [31:0] data flits delivered at egress
   * - 0x08
     - WORDS_DROPPED
     - RO
     - 0
     - [31:0] received data words dropped by the window check, or refused by a full write queue (which the
       write priority rules out)
   * - 0x09
     - STORE_ERRORS
     - RO
     - 0
     - [31:0] words read from a bank or the in-flight store whose byte parity or header did not match

Sender
------

- The ingress decodes each flit. A data flit waits in the data buffer until the restart exchange is complete
  and its destination's window is open, then goes to the sprayer in order (head of line).
- The tagger holds, for each destination d, ``next[d]`` and ``acked[d]`` (8 bits, reset 0). A flit is sent only
  while ``next[d] - acked[d] < 16``. It takes sequence ``next[d]``, and ``next[d]`` advances.
- The sprayer picks the link of the flit's bucket from the remap table. A link with a RESTART_ACK, RESTART or
  CONTROL word waiting takes no data flit in that cycle. If that link is unusable, has no credit or has such a
  word waiting, the flit goes to the usable link with the most credits, the lower number on a tie. When no
  usable link has a credit and no such word waiting, the flit waits. A link is usable when ``link_up`` is 1,
  its ``LINK_MASK`` bit is set and it is ready for data, which is synchronized with the far end's RESTART
  answered (see Restart).
- The remap table maps bucket b to the (b mod n)-th usable link in ascending order, n being the number of usable
  links. It is rebuilt, one entry per cycle, whenever the set of usable links changes.
- Each link has a credit count, loaded with ``EB_DEPTH`` when ``link_up`` rises, decremented per word sent and
  incremented per ``txc_credit``. On one link a RESTART_ACK goes first, then a RESTART or CONTROL word, then a
  resent flit, then a new flit.
- The copy of every data word sent is written to the in-flight store at ``dest*16 + seq[3:0]`` with its link
  number. An entry is live while its sequence lies in ``[acked[d], next[d])``.
- ``ctrl_gen`` sends a CONTROL word on every link that is up and synchronized, masked or not, at least once
  every 40 cycles, carrying the merge's expected sequences and the count of words received on that link.
  ``LINK_MASK`` restricts only data flits and resends, so a masked link stays up.
- A received CONTROL pointer p for destination d is taken when ``0 < p - acked[d] <= next[d] - acked[d]``;
  otherwise it is stale and ignored. When two links bring pointers for one destination in one cycle the more
  advanced is taken.
- Resend on a stall: when ``acked[d] != next[d]`` and ``acked[d]`` has not moved for ``RESEND_TIMEOUT`` cycles,
  the entry at ``acked[d]`` is sent again on a usable link, with the flag set, and the timer starts again.
- Resend on a failure: when a link goes down, every live entry recorded on it is sent again on the usable
  links. The store is scanned one entry per cycle. An entry acknowledged before its turn is skipped.
- A resend takes the in-flight store's port and the sprayer ahead of a new flit.
- Each bank and the in-flight store keep the payload in their 256x128 SRAM and, in the 256x32 SRAM, the
  header (bits 143:128 of the word) in bits 15:0 and the even parity of each payload byte in bits 31:16 (byte
  i in bit 16+i). A word read back is checked: a parity error, or a header whose destination and sequence are
  not the ones read for, is counted in ``STORE_ERRORS``. A word taken from a write queue is not checked. The word is still delivered or sent: the count
  only tells software that a store has failed. In the in-flight store the link number is kept in flip-flops.

Receiver
--------

Latency of an in-order flit, counted in core clock edges after the partition's ``rxc`` port register: edge 1
arrival register, edge 2 bank write and arrival notice at the merge, edge 3 pick and bank read, edge 4 read data
register in the bank, edge 5 egress staging, edge 6 ``fout`` port register. The bound is 7.

- A DATA word is checked against ``expected[d]`` at the arrival register: it is dropped (and counted in
  ``WORDS_DROPPED``) unless ``seq - expected[d] < 16``. Otherwise it is written to its link's bank at
  ``dest*16 + seq[3:0]`` and a notice goes to the merge.
- The merge holds ``expected[d]`` (reset 0) and a head table per bank (16 x 16 bits). At each edge it checks
  the notices against ``expected`` as updated by the same edge's pick: a notice whose sequence is now behind is
  dropped, and the others set their slot.
- While it holds an egress credit and no configuration response is waiting, the merge picks one destination
  whose next expected sequence is marked in some bank, round robin over destinations. The lowest-numbered bank
  that holds it is read. The slot is cleared in every bank and ``expected[d]`` advances.
- A bank read always wins over a write. Arrivals wait in the bank's write queue (3 words) and are written in
  the next cycle that the bank is not read. A pick that finds its word in the queue takes it from there. When
  the queue holds 2 or more words the write wins instead, and the merge does not pick from that bank in that
  cycle. Arrivals come at most every second cycle, so the queue never overflows.

Restart
-------

Each time a link comes up, each end synchronizes it with a RESTART and RESTART_ACK exchange of its own. After
its core reset a die also uses this exchange to restart the far die's sequence state.

- ``synced[L]`` is 0 after core reset and while L is down. A RESTART_ACK received on L sets it. While L is up
  and not synchronized, the die drops every DATA and CONTROL word that arrives on L, and sends RESTART on L in
  the slots of its CONTROL words. Once the die's own restart is complete, those slots alternate between RESTART
  and CONTROL, counted from the link's first slot, which is a RESTART. Until the restart is complete, every slot
  is a RESTART.
- A link carries data flits and resends only once it is synchronized and the die has sent a RESTART_ACK on it
  since it came up. The far end drops DATA until that RESTART_ACK reaches it, and the RESTART_ACK goes out
  ahead of any data word on the link.
- Every RESTART, flagged or not, is answered with one RESTART_ACK on the same link.
- The die's restart is complete at the first RESTART_ACK that it receives after its core reset, on any link. The
  RESTART word's flag is 0 until then and 1 after it. New data flits wait until the restart is complete.
- A die that receives a RESTART with its flag clear on L while ``peer_restart[L]`` is 0 restarts its state:
  ``next``, ``acked`` and ``expected`` go to 0, the head tables and write queues are cleared, the in-flight
  entries are dropped and counted in ``LOST_FLITS``. It then sets ``peer_restart`` on every link that is up, and
  holds new data flits at its ingress until a DATA or CONTROL word arrives from the far die on any link.
- A link whose ``link_up`` rises while new data is held, or within 64 cycles after the cycle in which the word
  that ends the hold arrives, also gets ``peer_restart`` set.
- ``peer_restart[L]`` clears when a DATA or CONTROL word arrives on L, or when L goes down. While it is set a
  RESTART on L is answered and changes nothing else.
- A flagged RESTART only asks for the RESTART_ACK that synchronizes its link, and changes nothing else.

In normal operation, then, a link that comes up carries a flagged RESTART and its RESTART_ACK in each direction
before any data flit, and the restart of a die acts exactly once at the far die. The CONTROL words sent while a
link waits for its RESTART_ACK keep the far end's control timeout from expiring on a slow link. The far end
takes their pointers only once its own end of the link is synchronized, and a die whose restart is complete
sends no pointer that the far die has not yet restarted with.

The RESTART_ACK travels in order on its link, behind every word that the far die sent there before it acted on
our restart. A link therefore never takes a DATA or CONTROL word from before the far die's restart, even when its
far end was already up on a slow link before the far die acted and our end comes up long after the restart is
complete. The far die answers our flagged RESTART on that link only after it has acted, since our restart is
complete only once the far die has answered an unflagged RESTART.

Unflagged RESTART words are sent only until the first RESTART_ACK, and so before the restarting die sends any
DATA or CONTROL word. One still in flight on a link that was up, or came up, during the hold finds
``peer_restart`` set. A link whose far end was already up when the hold ended (our end still in PROBE) can carry
one too. It was sent before the word that ended the hold, so it arrives at most the difference between two link
latencies after the hold ends, and our end comes up before it arrives. The 64 cycles cover this as long as the
links meet the limits below. A later core reset of the far die cannot bring a link up within those 64 cycles,
because each of its links first passes 16 cycles of reset, 64 cycles in DOWN and three crossings of the link.
Should the far die reset again while the hold lasts, its new RESTART words may find ``peer_restart`` set and
change nothing. This is harmless, because no DATA or CONTROL word of the far die has arrived since the first
action, so neither die has moved on from the restarted state.

The rules above require every link's one-way latency, from the ``txc`` port register of one die to the ``rxc``
port register of the other, to lie between 24 and 84 cycles. This includes the words queued in the TX buffer
and the PHY adapters and channel. The first link of a restart carries no CONTROL word until the restart is
complete, so on that link the far end waits up to four link latencies and one CONTROL interval for one. If that
exceeds ``CTRL_TIMEOUT`` the link goes down and comes up again after the restart, which only delays it.

Resets
------

Each domain has its own reset, synchronized by two flip-flops in that domain and then used synchronously. The
clock of a domain must run during its reset. A buffer between two domains is flushed when either side is reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect alone
   * - ``core_rst_n``
     - 16 core cycles
     - Resets the top and the core side of every partition. Every link goes down and retrains, the fabric
       ports resynchronize (``fin_ready`` 0, egress credits 0), and the restart exchange runs. Flits in the
       in-flight store and the banks are lost; the far die counts its unacknowledged flits in ``LOST_FLITS``.
   * - ``tx_rst_n``
     - 8 tx_clk cycles
     - Resets the TX side of every partition. Every link goes down while it lasts (cause 0), the TX buffers are
       flushed, and every link retrains after it ends. Unacknowledged flits are sent again once a link is up.
       No flit is lost or repeated at egress.
   * - ``rx_rst_nN``
     - 8 rx_clkN cycles
     - Resets the RX side of partition N. Link N goes down (cause 0), its RX buffer is flushed, and it
       retrains. Flits of link N that were not delivered are sent again by the far die. No flit is lost or
       repeated at egress.

While the logic behind a port is in reset the port accepts nothing: ``fin_ready`` is 0, ``txc`` is ignored,
``cfg_valid`` is ignored, and the RX side discards ``rx_data``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - bank SRAM
     - pick read and queued write in one cycle
     - read wins unless the queue holds 2 or more words
   * - bank slot
     - pick of (d, s) and a queued write of (d, s)
     - the pick takes the queued word; the queued write is dropped
   * - head table slot
     - notice of (d, s) on the edge where the pick takes (d, s)
     - the notice is dropped
   * - head table slot
     - (d, s) marked in two banks
     - the lower bank is read, both are cleared, one flit is delivered
   * - egress slot
     - configuration response and data flit
     - the response goes first
   * - in-flight store port
     - resend read and new flit write
     - the resend goes first
   * - link credit
     - RESTART_ACK, RESTART or CONTROL, resend, new flit
     - in that order. A link with a RESTART_ACK, RESTART or CONTROL word waiting takes no data flit in that
       cycle, and the flit goes to the usable link with the most credits.
   * - acknowledged pointer
     - CONTROL pointers for one destination from two links
     - the more advanced one is taken
   * - in-flight entry
     - acknowledgement and a resend already read
     - the copy goes out; the receiver drops it as behind or resolves it at the merge
   * - configuration
     - two packets to one target
     - answered in arrival order, one at a time
   * - ingress buffers
     - configuration packet behind data flits
     - the packet bypasses them

Test mode
---------

In test the tester owns every clock pin. It stops the functional clocks low before ``scan_en`` changes and starts
them again after, so that the clock muxes never switch between running clocks. While ``scan_en`` is 1 every
register is clocked by ``scan_clk`` and every chain shifts. Chains run from ``scan_in[k]`` through the top's own
segment and then through ``u_link0`` to ``u_link3`` to ``scan_out[k]``. The scan flip-flop of ASAP7 has only an
inverted output, so a chain may invert; the scan shift test counts the inversions.
