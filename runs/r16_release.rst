r16: release run of 1.0
=======================

Release 1.0 is commit e0124e5, tagged ``v1.0``. Its README names the release and gives the
figures of r15, whose RTL, constraints and sign-off configuration it shares. Since r15's commit
(d901292) the flow scripts changed only in comments and unused code. r16 is the release run:
one ``make signoff`` on 8 threads from an empty build folder, in a clean clone of e0124e5 with
the locked limits beside it, so that the lock check had something to compare. It was run
without ``--record``, so the record check compared its figures with ``runs/signoff.csv`` as
committed from r15. The run's own output (``make_signoff.log``) was written into the root of the
clone, which is why the summary reads "e0124e5 with local changes". No tracked file differed.

.. code-block:: text

   nerine_ccs sign-off on build/flow/6_final, commit e0124e5 with local changes, 2026-12-25 02:22 UTC

   part       result      s  note
   signoff    pass     870  SIGNOFF PASS nerine_ccs: 31 passed; not applicable: frozen, levels, faults
   scan       pass      46  tests/scan/run.sh build/flow/6_final.odb build/flow/scan_chains.json
   fourstate  pass       3  tests/fourstate/run.sh
   dfm        FAIL       9  openroad -python -no_init -no_splash flow/dfm_table.py build/flow/6_final.odb ...
   floorplan  pass      25  openroad -python -no_init -no_splash flow/check_floorplan.py ...

   4 of 5 parts passed
   make: *** [Makefile:356: signoff] Error 1

The sign-off command passed all 31 checks that had something to judge, among them lock and
record. The make target exits with an error because the DFM table fails its clock trunk row
(3,048 met1 and met2 segments over 2 um on trunk nets), the one miss of the release, which
stands in ``signoff/pending``.

Equal to r15
------------

The routed database (``4_route.odb``) and the final database (``6_final.odb``) of r16 are byte
for byte those of r15, and the rebuilt LEF and Liberty views equal the committed ones. Of the
92 figures in the sign-off command's report, only the RTL simulation time differs (2.09 s in
r15, 1.92 s in r16). Every figure in the README, the integration notes, the plan and the DFM
table therefore holds for r16 as written from r15.

Run times
---------

A routing trial for the clock trunks ran on the other seven cores from 00:34 on, so the run
shared the machine for most of its length.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis to global route
     - 8
   * - Detailed route with its antenna round
     - 47
   * - ECO (round 1 37, round 2 9, round 3 found nothing to repair)
     - 47.5
   * - Finish and hand-off views
     - 1.5
   * - Sign-off command
     - 14.5
   * - Scan shift simulation, four-state check, DFM table, floorplan check
     - 1.5
   * - Whole run
     - 121

Release bars
------------

``signoff run signoff/nerine_ccs.toml --release`` on r16's build folder, with its own output
folder, gave SIGNOFF PASS with 31 checks passed (frozen, levels and faults not applicable).
No bar was refused.
