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

Make signoff S15 (runs/make_signoff.rst) built both levels of the head's RTL (12cb42b) from a clean clone of
commit 278a849 with an empty build folder, running the steps of ``make signoff`` one by one in its order over two
sessions, the second on a new clone of the same commit and the same build folder. Both levels pass sign-off:

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - ``sandpoint_link``
     - L22
     - ``SIGNOFF PASS sandpoint_link: 28 passed``
   * - ``sandpoint``
     - T27
     - ``SIGNOFF PASS sandpoint: 30 passed; not applicable: frozen, antenna, rebuilt, record`` (the run that wrote
       the top's rows of runs/signoff.csv with ``--record``)

S15 is not the release run: it was not one ``make signoff`` command, the project's own checks below still fail,
and its records were committed after 278a849.

Open items
----------

Each is a row of signoff/pending or a project check; the README's open items give the figures and causes.

- ``rtl`` gave two outcomes on one netlist: E20's sign-off left the sprayer's credit registers unmatched,
  and E19's, E21's and T27's matched them; no cause in the design has been found.
- ``clock-report``: flat core_clk insertion and skew (T27: 471.3 to 699.9 ps, 166.5 ps at SS; T23: 475.4 to
  738.3 ps, 200.1 ps), missed by three attempts at the tree structure.
- ``flat-timing``: the chain hand-offs between partitions, at most -10.4 ps at SS on T27 (T23: -7.1 ps, E20:
  -33.9 ps), and hold at -1.2 ps at SS on a partition input; hold at FF is met (+4.0 ps).
- ``handoff``: the top's Liberty views are optimistic at the outputs by more than 10 ps on 1,843 of 12,480
  checks at SS on T27, because a view keeps one clock-to-output delay per arc.
- port skew (sign-off ``clocks``): met on T27 (25.8 ps against 47.05) and E20, missed on T23; it depends on the
  routing of the core_clk trunk nets.

What a release needs
--------------------

One clean-checkout ``make signoff`` at the head whose every miss is cleared or stands with its figure in
signoff/pending and in the README; the README's figures then come from that run, and this page names its
commit.
