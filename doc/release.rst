Sandpoint-D2D release 1.0
=========================

Release 1.0 is the hand-off of the top, ``sandpoint``, with its link partition ``sandpoint_link`` beside it,
from one ``make signoff`` of a clean checkout that ends ``SIGNOFF PASS`` at both levels. **It has not been
made.** This page says what it contains, which run stands nearest to it, and what is open.

Contents
--------

- RTL under ``rtl/``, frozen at commit f6140fa, with the top's outline of 400.032 x 200.07 um, and four changes
  since, each from a failing test or a report: the restart answer rule (runs/restart_answer.rst), a read
  address register per reorder bank (runs/top_setup.rst), commit 22f99ed at both levels (the RESTART flag
  and slot kind from one completion state, the training mark held until the lock drops, the TX side's
  agreeing samples of the link state), and commit 12cb42b in the partition (a tx or rx reset held in its
  domain until the core's next flush, so that a reset during a stopped ``core_clk`` takes the link down).
- The benches (``tb/``), the protocol models and reference model (``model/``), the planted test fault
  (``tests/faults/``).
- The constraints of both modes, ``func`` and ``shift``, one SDC a level (``constraints/``).
- The flow (``flow/``), the project's own checks (``scripts/``) and the sign-off configuration with the locked
  limits (``signoff/``).
- The documents under ``doc/`` and the run records under ``runs/``.
- The hand-off views, which ``make handoff`` builds from the routed databases and sign-off's extraction into
  build/handoff and which are not committed: for each level GDS, LEF, Liberty at slow, typical and fast (one
  corner a session, without the ports' driving cell), the final netlist, SPEF at SS and FF, and the
  constraints of each mode as plain SDC (doc/integration.rst describes each).

The candidate run
-----------------

The head's RTL (12cb42b) and flow are being built by make signoff S13 (runs/make_signoff.rst). Its partition,
L21, passed sign-off; its top, T25, was stopped in the repair after global routing, with the chain
hand-offs into the partitions 118.9 ps short of setup. Until S13 ends,
the nearest run to a release is that of the previous RTL, below.

Make signoff S12 built both levels from a clean clone of commit 22f99ed (runs/make_signoff.rst) and was
stopped in the top's ECO routing. Run E21 then ran ``make top-eco`` at commit 335ac2a, which restarts the ECO's
route step in a new session and adds a second ECO round, in S12's checkout and build folder, and finished the
top from S12's routed top T24 (runs/top_eco.rst). Its layout is identical to that of run E20, made by hand.
S12 with E21 is not one clean run of one commit, so it cannot be the release run.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - ``sandpoint_link``
     - L18 (L21 on the head's RTL)
     - ``SIGNOFF PASS sandpoint_link: 28 passed`` (both)
   * - ``sandpoint``
     - E21
     - ``SIGNOFF PASS sandpoint: 31 passed`` (at 3a7ee12). E20, the same layout, at 335ac2a: ``SIGNOFF FAIL
       sandpoint (not signed off): 28 passed; failed: rtl, slack, record``, ``slack`` and ``record`` only on two
       stale pending rows, since removed

Open items
----------

Each is a row of signoff/pending or a project check; the README's open items give the figures and causes.

- ``rtl`` gave two outcomes on one netlist: E20's sign-off left the sprayer's credit registers unmatched,
  and E19's and E21's matched them; no cause in the design has been found.
- ``clock-report``: flat core_clk insertion and skew (E20: 492.4 to 828.4 ps, 272.6 ps at SS), missed by
  three attempts at the tree structure. One register alone set the maximum on E20; the head's flow keeps clock
  gate copies off both sides of an SRAM, which removes that case (b21a2e2); S13 stopped before a routed top could measure it.
- ``flat-timing``: two chain hand-offs between partitions at -33.9 and -3.3 ps at SS on E20. The head's flow
  buffers every hand-off between partitions midway (b21a2e2); in S13's top the repair after global routing
  then missed setup on three hand-offs by up to 118.9 ps, not yet explained.
- ``handoff``: the top's Liberty views are optimistic at the outputs by more than 10 ps on 1,848 of 12,480
  checks at SS on E20, because a view keeps one clock-to-output delay per arc.
- port skew (sign-off ``clocks``): met on E20 (32.3 ps against 47.05), missed on T23; it depends on the
  routing of the core_clk trunk nets.

What a release needs
--------------------

One clean-checkout ``make signoff`` at the head whose every miss is cleared or stands with its figure in
signoff/pending and in the README; the README's figures then come from that run, and this page names its
commit.
