Sandpoint-D2D release 1.0
=========================

Release 1.0 is the hand-off of the top, ``sandpoint``, with its link partition ``sandpoint_link`` beside it,
from one ``make signoff`` of a clean checkout that ends ``SIGNOFF PASS`` at both levels. **It has not been
made.** This page says what it contains, which run stands nearest to it, and what is open.

Contents
--------

- RTL under ``rtl/``, frozen at commit f6140fa, with the top's outline of 400.032 x 200.07 um, and two changes
  since, each from a failing test or a report (runs/restart_answer.rst, runs/top_setup.rst).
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

Make signoff S9 (a clean checkout of commit b2266fb, runs/make_signoff.rst) is the latest whole run with a
verdict at both levels, and ran without interruption. Its figures are those of the README's table. Make
signoff S10 (a clean checkout of commit 8747303, moved to 61e5995 and 3a1230b for its ECO) signed the
partition off again (L16, figures equal to L15's) and routed the top (T22) with 0 violations, but its top's
sign-off was not finished in the session, so S10 has no verdict for the top. Run E18 signed off the ECO of
commit 3c30af3 on T22 from a scratch checkout (runs/top_eco.rst): every setup and shift hold item and every
slew item met, with func hold at FF left at -12.5 ps on three registers of bank 3. Make signoff S11 (a clean
clone of f74cbbb, moved to 3c30af3 during the top's placement and to 39345c3 before its ECO) is the first to
build the top with those changes; it is not a clean run of one commit, so it cannot be the candidate either.
Its partition is signed off (L17), and its top (T23) passed every sign-off check read by the end of the
session but ``clocks``, on port skew (62.3 ps at SS against 47.05), and ``record``, against T19's figures:
``SIGNOFF FAIL sandpoint (not signed off): 29 passed; failed: clocks, record``. runs/signoff.csv now holds
T23's figures.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - ``sandpoint_link``
     - L15
     - ``SIGNOFF PASS sandpoint_link: 28 passed``
   * - ``sandpoint``
     - T21
     - ``SIGNOFF FAIL sandpoint (not signed off): 26 passed; failed: gatesim, record; open: slack, clocks, electrical``

``gatesim`` passed every test on both netlists and failed only on its pending row, now removed; ``record``
failed because runs/signoff.csv held T19's figures.

Open items
----------

Each is a row of signoff/pending or a project check, with its figure from run S9 and its cause.

.. list-table::
   :header-rows: 1

   * - item
     - figure (S9)
     - cause, and what has been done
   * - ``slack``
     - setup -47.4 ps at SS (222 endpoints); hold -14.5 ps at SS (119 PHY inputs of ``u_link0``), -26.1 ps at
       FF (21 endpoints), shift -11.3 ps at FF
     - on E18 only func hold at FF is left, -12.5 ps on three registers of bank 3 whose launching net the ECO
       routed again lighter than its first wire; the ECO's second hold search gives such paths a 30 ps target
       since 39345c3 (edit step only)
   * - ``clocks``, ``clock-report``
     - core_clk 461.6 to 751.3 ps, skew 227.4 (limits 600, 100); clock-pin slew 111.4 ps at TT (60); port
       skew 57.1 ps (47.1)
     - sign-off's clock items are met on T22 after S10's ECO. The flat core_clk insertion and skew are not:
       the tree builder delays every register about 200 ps to meet the partitions on its macro tree, and
       three attempts at another structure (T16, C5 and C6, C7) missed at the tree stage
   * - ``electrical``
     - 25 pins over 320 ps at SS, worst 487.9 ps
     - met on E18; the ECO buffers nets near the limit and sizes each buffer by its load
   * - ``flat-timing``
     - func setup -53.9 ps SS, hold -60.0 ps SS inside ``u_link0``, -26.1 ps FF; shift hold -11.3 ps FF
     - on E18 only the func hold at FF of ``slack`` is left
   * - ``record``
     - seven figures differ from runs/signoff.csv (T19's)
     - the record was not renewed from T21
   * - ``handoff``
     - every view of both levels written (``make handoff`` on S7); the top's Liberty views optimistic at the
       outputs by more than 10 ps on 1,854 of 12,496 checks at SS (407 at TT, 133 at FF)
     - a Liberty view keeps one clock-to-output delay per arc

The PHY strip defect of S6 (``grid``, ``lvs``, ``routing``, ``ir``) is closed: T20 and T21 pass all four. T21's IR
drop is within the top's 2.5% at all three bump phases (VDD / VSS: 1.67 / 1.68% as modelled, 1.64 / 1.69% with
the rails swapped, 1.66 / 1.44% shifted by half a pitch).

What a release needs
--------------------

One clean-checkout ``make signoff`` at the head whose every miss is cleared or stands with its figure in signoff/pending and in the README; the README's figures then come
from that run, and this page names its commit.
