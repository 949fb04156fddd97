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

The partition is run L22 of make signoff S15, which built both levels of the head's RTL (12cb42b) from a clean
clone of commit 278a849 with an empty build folder, running the steps of ``make signoff`` one by one. The top is
run T28 of make signoff S16: T27's routed top from S15 (the flow through detailed routing is unchanged since)
through both ECO rounds of commit 3ebffc6, then the top's sign-off and the project's checks
(runs/make_signoff.rst). Both levels pass sign-off:

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - ``sandpoint_link``
     - L22
     - ``SIGNOFF PASS sandpoint_link: 28 passed``
   * - ``sandpoint``
     - T28
     - ``SIGNOFF PASS sandpoint: 30 passed; not applicable: frozen, antenna, rebuilt, record`` (the run that wrote
       the top's rows of runs/signoff.csv with ``--record``)

Neither is the release run: neither was one ``make signoff`` command, two of the project's own checks below
still fail, and the records were committed after the commits that were run.

Open items
----------

Each is a row of signoff/pending or a project check; the README's open items give the figures and causes.

- ``rtl`` gave two outcomes on one netlist: E20's sign-off left the sprayer's credit registers unmatched,
  and E19's, E21's, T27's and T28's matched them; no cause in the design has been found.
- ``clock-report``: flat core_clk insertion and skew (T28: 471.3 to 698.9 ps, 165.7 ps at SS; T23: 475.4 to
  738.3 ps, 200.1 ps), missed by three attempts at the tree structure.
- ``handoff``: the top's Liberty views are optimistic at the outputs by more than 10 ps on 1,844 of 12,480
  checks at SS on T28, because a view keeps one clock-to-output delay per arc.
- ``flat-timing`` passes on T28, but the partitions' views hide about 29 ps on each chain hand-off and about
  14 ps on each PHY data input from the top's own timing, so only that check judges them.
- port skew (sign-off ``clocks``): met on T28 (25.6 ps against 47.05), T27 and E20, missed on T23; it depends on
  the routing of the core_clk trunk nets.

What a release needs
--------------------

One clean-checkout ``make signoff`` at the head whose every miss is cleared or stands with its figure in
signoff/pending and in the README; the README's figures then come from that run, and this page names its
commit.
