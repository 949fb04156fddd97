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

The head's RTL (12cb42b) has been laid out at both levels (runs/make_signoff.rst): partition L21 in make signoff
S13, signed off, and top T26 in S14, which took S13's placed and clock-built top T25 through global routing,
detailed routing and both ECO rounds with the flow of b197bd6. T26's sign-off: SIGNOFF FAIL certain on ``slack`` (hold -0.2 ps at FF, one endpoint); 28 checks passed, and ``faults`` and ``record`` had not reported when these records were written (08:26, 2 h 7 min into the run). S13 with S14 is
not one clean run of one commit, so neither can be the release run; the nearest signed-off top is that of the
previous RTL, below.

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
     - T26 (head's RTL)
     - SIGNOFF FAIL certain on ``slack`` (hold -0.2 ps at FF, one endpoint); 28 checks passed, and ``faults`` and ``record`` had not reported when these records were written (08:26, 2 h 7 min into the run)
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
- ``clock-report``: flat core_clk insertion and skew (T26: 471.1 to 699.7 ps, 166.5 ps at SS; T23: 475.4 to
  738.3 ps, 200.1 ps), missed by three attempts at the tree structure.
- ``flat-timing``: four chain hand-offs between partitions, at most -10.4 ps at SS on T26 (T23: -7.1 ps, E20:
  -33.9 ps), and hold at -1.2 ps (SS, a partition input) and -0.2 ps (FF).
- ``slack``: T26's hold at FF misses by 0.2 ps on one endpoint after both ECO rounds.
- ``handoff``: the top's Liberty views are optimistic at the outputs by more than 10 ps on 1,848 of 12,480
  checks at SS on E20, because a view keeps one clock-to-output delay per arc; not run on T26.
- port skew (sign-off ``clocks``): met on T26 and E20 (32.3 ps against 47.05), missed on T23; it depends on the
  routing of the core_clk trunk nets.

What a release needs
--------------------

One clean-checkout ``make signoff`` at the head whose every miss is cleared or stands with its figure in
signoff/pending and in the README; the README's figures then come from that run, and this page names its
commit.
