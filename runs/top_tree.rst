Top clock tree: first attempts
==============================

Run T5 (snapshot of commit 41860cf)
-----------------------------------

The first top run past placement stopped in the tree stage's repair::

    [INFO RSZ-0046] Found 3374 endpoints with hold violations.
         0 |  ... | -139.056 | -52034.918 | u_bank0.u_data.g_wide.u_macro/wd_in[66]
     final |  ... |  -76.291 |  -6196.271 | u_bank0.u_data.g_wide.u_macro/wd_in[66]
    [INFO RSZ-0032] Inserted 10565 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Setup had been repaired to +46 ps. We rebuilt the tree in a session of our own and read the worst hold path.
The SRAM clock pin sat on a register leaf at 631 ps, while the write-queue register that drives its data sat
below a clock gate at 435 ps. The tree builder takes each clock gate as one sink of the parent tree, so every
gated branch came out 150 to 200 ps ahead of the free registers, which had five delay buffers added to meet the
partitions' internal latency. With 50 ps of SRAM hold time and the gated launch, no data bit could meet hold.

Fixes: ``flow/common/balance_gates.tcl`` adds delay buffers ahead of each clock gate until its registers'
mean arrival meets the median of the free registers under the same root (first pass: 28 of 67 gates, 43
buffers), and the repair may add buffers up to 30% of the instances.

Run T6 (snapshot of commit a0b1b7c)
-----------------------------------

With the balance, the tree stage completed: setup +0.1 ps after repair, 3,280 hold endpoints repaired with
11,245 hold buffers (1.9% of the area), mostly at SRAM data pins and at the fabric input registers. A check of
the tree stage's database then showed that five of the ten SRAM clock pins had been hung on leaves below clock
gates (a bank's write-entry or read gate, the in-flight row gates, a configuration gate)::

    u_bank2.u_data.g_wide.u_macro net clknet_4_10__leaf_u_bank2.g_entry[0].u_entry_gate.gated_clk -> gate
    u_bank3.u_data.g_wide.u_macro net clknet_4_14__leaf_u_bank3.g_entry[0].u_entry_gate.gated_clk -> gate

The rule "nearest leaf that drives registers" did not exclude gated leaves, so those SRAMs would have been
clocked only while an unrelated gate was open. The run was stopped in global routing. The SRAM clock pins now
go only onto free clock nets, and of those within 60 um onto the one whose driver switches closest to 50 ps
before the free registers' median, which also takes about 15,000 ps off the total hold violation before repair
(from -61,364 to -46,925 ps in a trial on T5's tree). A reach of 100 um was tried and was worse (-75,130 ps),
because the longer wire was not in the estimate.

Nothing of T5 or T6 reached routing; their figures are not in the README.

Run T7 (commit 6388933, RTL of f6140fa)
---------------------------------------

The SRAMs now sat on free clock nets, but the two bank 0 SRAMs shared one far leaf, and the hold repair stopped
at -172.9 ps (``RSZ-0064``, 1,796 buffers) with the worst at ``u_bank0.u_data.g_wide.u_macro/wd_in[58]``::

    104.53  647.19 ^ clkbuf_leaf_25_clk_regs/Y (BUFx8_ASAP7_75t_L)
     85.00  732.19 ^ u_bank0.u_data.g_wide.u_macro/clk (fakeram_256x128)

Each SRAM now gets a clock buffer of its own next to its pin. Global routing then overflowed at the north edge::

    violation type: Horizontal congestion
        srcs: net:rx_data1[99] net:rx_data1[97] ... net:net295 net:net340
        comment: capacity:25 usage:26 overflow:1
        bbox = (108.3000, 199.5000) - (108.8700, 200.0700)

The flow's port buffers for the 1,280 PHY ports had been placed in the 12 um channels beside the partitions
(``input295`` at x = 91.4 um for a pin of link 1, which starts at x = 94.3 um), since no row lies between a PHY
pin and its partition's pin 1.5 um below. Each PHY wire thus ran along the north edge to the channel and back.
The top's flow now removes those buffers after global placement; the partition buffers the pins inside.

Run T8 (commit 2f87a19, RTL of f6140fa)
---------------------------------------

With the merge change of commit b582a95 the top placed at +29.9 ps on core_clk (ideal clocks, before repair).
After the tree, setup met at +0.1 ps and hold was repaired in full with 12,679 buffers (+2.2% of the area), but
detailed placement could not legalize them::

    [INFO RSZ-0032] Inserted 12679 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

Most of them stand at the SRAM data pins, in the 10 um channel between a bank's two SRAMs, and at the fabric
input registers. The repair after the tree now may use the kit's hold cells (HB1xp67 to HB4xp67), which the
flow's cell list bars elsewhere, and detailed placement may move cells further (run T9).

Run T9 (commit f8b8c5d, RTL of f6140fa)
---------------------------------------

With the hold cells the repair used 5,375 HB cells in place of 12,679 buffers, and detailed placement legalized
them. The repair stopped short on the bank 0 SRAM data pins (``RSZ-0064``, -62.8 ps left, -2,347 ps in all).
Global routing overflowed again at the north edge, now on 460 hold cells that the repair had put on ``rx_data``
port nets and placed in the channels::

    rx_data0[0] net rx_data0[0] iterms 1 : {hold16021 A}
    port hold buffers: fin_flit 124 rx_data0 140 rx_data1 93 rx_data2 94 rx_data3 133

A report on the repaired tree shows 245 ps of hold slack at ``u_link0/rx_data[0]`` with its 178 ps HB4 cell, so
about 67 ps without it. The PHY port nets are now ``dont_touch`` for the repair (run T10). The run was stopped
in global routing.

Run T10 (commit 4a56c25, RTL of f6140fa)
----------------------------------------

Global routing finished with no overflow (M2 21.3%, M3 23.7%, M6 19.8%, M7 3.1% of the resources; 867,819 um).
Setup after the global-route repair was -60.9 ps on 5 endpoints, all scan inputs timed on core_clk in the
flow's mode (``u_inflight.g_slot[1].word_q[83]$_DFF_P_/SI``), which neither sign-off mode times this way. Hold
then showed 2,344 endpoints, worst at the arrival registers under each partition::

    [INFO RSZ-0046] Found 2344 endpoints with hold violations.
          0 |  ... | -144.151 |  ... | u_bank2.arrival_word[28]$_DFF_P_/D
        790 |  ... | -119.546 | -42417.910 | u_bank2.arrival_word[25]$_DFF_P_/D

On the tree stage's database the partitions' core_clk pins arrive at about 400 ps and the top's registers at
about 670 ps (slow corner, late arrivals), with 216 ps inside the partition, so the partition's core-side
outputs launch about 50 ps before the registers that take them, and the 5% derates on the unshared clock paths
add the rest. The repair went on at about 45 iterations a minute and had not finished when the session ended.
The next fix is to delay the partitions' clock pins on the top's tree to the top's registers, as the gated
branches already are, rather than to pad 2,344 data pins.
