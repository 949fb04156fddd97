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
