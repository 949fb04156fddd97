Sandpoint-D2D release 1.0
=========================

Release 1.0 is the hand-off of the top, ``sandpoint``, with its link partition ``sandpoint_link`` beside it,
from one ``make signoff`` of a clean checkout that ends ``SIGNOFF PASS`` at both levels. **It has not been
made.** This page says what it contains, which run stands nearest to it, and what is open.

Contents
--------

- RTL under ``rtl/``, frozen at commit f6140fa, with the top's outline of 400.032 x 200.07 um, and three changes
  since, each from a failing test or a report: the restart answer rule (runs/restart_answer.rst), a read
  address register per reorder bank (runs/top_setup.rst), and commit 22f99ed at both levels (the RESTART flag
  and slot kind from one completion state, the training mark held until the lock drops, the TX side's
  agreeing samples of the link state).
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

Make signoff S12 built both levels from a clean clone of commit 22f99ed (runs/make_signoff.rst). Its checkout
was moved to 9eca749 before the partition's second sign-off; that commit adds bench checks, renews the planted
fault's patch and changes no file that the flow reads. S12 was stopped after the top's ECO, whose routing
ended at 1,701 violations. Run E19 routed the same ECO edits again with the route step of commit 1f4a88e, with
0 violations (runs/top_eco.rst), and the top's sign-off runs on E19. Neither is a clean run of one commit, so
neither can be the release run.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - ``sandpoint_link``
     - L18
     - ``SIGNOFF PASS sandpoint_link: 28 passed``
   * - ``sandpoint``
     - T24 (ECO routed again as E19)
     - no verdict read: by 08:30 ``slack`` failed (hold at FF -15.9 ps, 2 endpoints) and ``clocks`` only on
       its stale pending row, every other check read passed, ``faults`` and ``record`` still running

Open items
----------

Each is a row of signoff/pending or a project check; the README's open items give the figures and causes.

- ``slack``: E19 misses hold at FF by 15.9 ps at sign-off; a second ECO round (E20) meets it on its own
  extraction and is not signed off.
- port skew (sign-off ``clocks``): met on E19, missed on T23 (62.3 ps against 47.05); it depends on the routing
  of the core_clk trunk nets.
- ``record``: the top's rows of runs/signoff.csv are T23's until E19's sign-off is read.
- ``clock-report``: flat core_clk insertion and skew (T23: 475.4 to 738.3 ps, 200.1 ps at SS), missed by three
  attempts at the tree structure.
- ``flat-timing``: one chain hand-off between partitions at -7.1 ps at SS on T23.
- ``handoff``: the top's Liberty views are optimistic at the outputs by more than 10 ps on 1,837 of 12,480
  checks at SS on T23, because a view keeps one clock-to-output delay per arc.

What a release needs
--------------------

One clean-checkout ``make signoff`` at the head whose every miss is cleared or stands with its figure in
signoff/pending and in the README; the README's figures then come from that run, and this page names its
commit.
