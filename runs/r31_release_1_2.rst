r31: release run of 1.2
=======================

Release 1.2 is revision B, an ECO on release 1.1's archived final database. r29 signed it off
first, but on a build folder that was resumed twice while the marker round, the LEF comparison
and the floorplan check's scan trace were mended. r31 is the release run: one ``make signoff``
from a clean clone of main at 84cbf5b in the project's parent folder, on an empty build folder,
from 20:24:40, with release 1.1's rebuild on 8 threads and revision B's ECO from
``release/1.1`` on 7 side by side, as the Makefile runs them. Nothing was pinned beyond what
84cbf5b sets, and revision B's sign-off ran without ``--record``, so its ``record`` check
compared its figures with r29's rows of ``runs/signoff.csv``.

Revision B's steps
------------------

Each step writes ``build/revb/flow/steps/STEP.done`` with its result and the SHA-256 of what it
wrote. The table puts r31's beside r29's.

.. list-table::
   :header-rows: 1

   * - Step
     - r29 (s)
     - r31 (s)
     - Outputs against r29's
   * - unpack, both syntheses, sources
     - 78
     - 89
     - archive and release 1.1's netlist equal to ``SHA256SUMS``
   * - insert
     - 731
     - 809
     - equal (``5_revb_0_repair.odb`` ``5a4ff93c6ec262a1``); fresh global route overflow 0
   * - judge
     - 81
     - 98
     - equal, no failing row
   * - route0
     - 2,334
     - 2,939
     - equal, 0 markers
   * - rcx1, repair1, route1
     - 48, 95, 3,065
     - 49, 102, 2,991
     - equal; 2 markers
   * - rcx2, repair2, route2
     - 40, 84, 2,399
     - 44, 95, 2,383
     - equal; 1 marker
   * - rcx3, repair3, rounds 3 and 4
     - 45, 53
     - 50, 50
     - equal, nothing to repair
   * - marker round (repair5, route5)
     - 1,068 (run at 7120ef9 on r29's build folder)
     - 26, 1,266
     - equal (``5_revb_5.odb`` ``df6071b770b0d94f``), 0 markers
   * - finish and hand-off views
     - about 300
     - 381
     - ``6_final.odb``, DEF, LEF, the three Liberty views and the netlist equal; GDS equal
       but for its 329 date fields

The hand-off views were read back in ``build/revb/handoff/read`` (GDS with its top cell and
die box, LEF 11 items, the three Liberty views, the power netlist, the pin order, and timing on
the netlist with each SDC and SPEF), and ``flow/lef_check.sh`` found the LEF equal to release
1.1's committed abstract after the first line (4,556 lines).

The extractions (``rcxN``) hash differently because each SPEF carries its ``*DATE`` line;
without that line r31's round 0, 1 and 2 SPEF files at ss and ff equal r29's byte for byte.
The GDS was compared record by record: its 1,974 differing bytes all lie in the BGNLIB and
BGNSTR date records. So every step repeated r29 exactly at 7 threads, the marker round
included, and the times differ only with the load beside them (release 1.1's rebuild on 8
threads throughout, and short simulations of the mutant tests below for parts of the first
hour). Revision B's side took 3 h 50 min in all, from 20:24:40 to 00:14:31.

Sign-off
--------

``tests/run_signoff.sh`` as ``make signoff-revb`` runs it, at 84cbf5b with no local change,
in ``build/signoff/revb``:

.. code-block:: text

   signoff    pass  2100 s  SIGNOFF PASS nerine_ccs_revb: 33 passed; not applicable: levels
   scan       pass   154 s  shift simulation through all 8 chains
   fourstate  pass     6 s
   dfm        pass    25 s  10 of 10 rows
   floorplan  pass    70 s

Among the 33 passed are ``lock`` (the clone sits in the project's parent folder), ``rebuilt``
(revision B's LEF and three Liberty views against ``handoff/revb``), ``frozen`` (ports,
pins, pin order, outline, clock tree and placement with 0 changes, and no exception left
unmatched), ``equiv``, ``goals`` (16
items: 2,754 cells added, 2,318 removed, 0 moved, 5,682 nets rerouted, readback latency 8,
lane rate 1,000, capture 250, die size), ``faults`` (the six rounding faults, 204 s)
and ``record`` (18 items), which compared the figures with r29's rows of ``runs/signoff.csv``
and found none moved. r29's run at 7839b06 wrote those rows with ``--record``, which is why
its ``record`` was not applicable and it counted 32 passed. The DFM table equals
``doc/dfm_table_revb.rst`` but for the run named in its header.

.. list-table::
   :header-rows: 1

   * - Figure
     - r31
   * - Setup, ss, ``func``
     - +0.231 ns (``req_data[8]`` to ``req_ready``)
   * - Setup, ss, ``shift``
     - +7.062 ns
   * - Hold, ff, both modes
     - +0.048 ns
   * - Port skew, ss / tt / ff, ``clk_sample``
     - 0.339 / 0.171 / 0.098 ns
   * - Port skew, ss / tt / ff, ``clk_fabric``
     - 0.363 / 0.191 / 0.131 ns
   * - Clock pin slew, tt
     - 127.3 ps
   * - Placed cells, utilization
     - 40,450, 45.74%
   * - Power, IR drop (estimates)
     - 123.7 mW, 0.071%
   * - Router violations, DRC
     - 0, 0

``signoff run signoff/nerine_ccs_revb.toml --release -D layout=build/revb/flow/6_final -j 7
--out build/signoff/revb_release`` on r31's build folder, from 00:17 to 00:52 beside release
1.1's rebuild, gave the same verdict with the release bars (``report.json``: ``release``
true), no bar refused and nothing open::

   SIGNOFF PASS nerine_ccs_revb: 33 passed; not applicable: levels

Release 1.1's side
------------------

Release 1.1's rebuild ran on 8 threads beside revision B from the same start. Its stage
databases up to the main detailed route equal r25's byte for byte (the leading 16 hex digits of
their SHA-256 against those in the r25 record):

.. code-block:: text

   stage             done at    SHA-256 (r31 = r25)
   3_cts.odb         20:38:41   bb6196a76ce90026
   4_1_grt.odb       20:47:06   2fe0de149145e76a
   4_2_trunks.odb    20:51:08   179c9a21dbb0165e
   4_route.odb       23:50:53   faf6dff0a82fdb84   (main route 3 h 0 min)
   5_eco_1_repair    23:53:54   (r25 recorded none)
   5_eco_1_trunks    00:19:08

At 01:22, the last look before landing, it was in ECO round 1's detailed route, started at
00:19, at its 20th optimization iteration with 88 violations. In r25 round 1 took 98 minutes
(its route 76) and round 2 39, so its finish, ``make archive-check`` and sign-off come after
this record.

Mutants of the seed 2 draw
--------------------------

``signoff run CONFIG --only mutants --seed 2`` at 84cbf5b, on release 1.1 and on revision B's
sources (``eco/sources.sh``), caught 28 of 30 drawn over all modules and 20 of 20 in control
logic on both, with the same two survivors:

.. code-block:: text

   survivor 6 (all): rtl/ccs_control.sv:33: '(state == LOAD) && (step == STEP_REQUEST)' inverted
     in '(state == LOAD) && (step == STEP_REQUEST) && grant_sync', in the logic of
     u_active_config.load_now
   survivor 15 (all): rtl/nerine_ccs.sv:243: 'projection_busy | quantizer_busy | store_busy |
     scheduler_busy' stuck at 0, in the logic of u_control.state_next

Mutant 15 ends DRAIN when the lanes alone are idle. The DRAIN row of the specification's state
table leaves DRAIN only when every accepted frame is written and every accepted request has
returned, and a frame is written at edge F+10. The ``enable`` run now drains four times with
frames alone in flight and the lanes idle, and checks that STATUS.STATE goes 11, 10, 00 each
time, and the bench's STATUS check fails a read of STOPPED less than one ``clk_fabric`` cycle
after the last frame's write, as it already did after the last returned sample. On copies of
the RTL with only line 243 changed, ``enable`` failed on both revisions::

   ERROR 73184.400 ns [enable] STATUS.STATE 00 with 0 samples still due and the last frame
   written at edge 5860 (now 5855)

and all twelve runs passed on the real RTL. With the edge count taken out of a copy of the
bench, the time check alone failed on the mutant (``STATUS.STATE 00 at 73196.9 ns, less than a
clk_fabric cycle after the last frame's write at edge 5860 (73243.8 ns)``), and a copy with
capture switched off in the new phase failed on the real RTL (``went 11 00``, ``no frame was in
flight when the drain began``). The simulated time of the bench grew by 4 us, all in
``enable``.

Mutant 6 loads the active copy one cycle after the grant is seen and again in every cycle
until the grant is seen low, and drops the request one cycle late. ``clk_sample`` runs at twice
the rate of ``clk_fabric``, so the late request falls within the same ``clk_fabric`` cycle and
the grant, ``ahb_hreadyout`` and the length of the load do not change. Staging stays still
until a held write completes, one ``clk_fabric`` cycle after the grant falls, and the mutant's
last copy comes 3.15 ns before that. The first load of ``+test=ahb``, with each value just
after the edge given as real / mutated (revision B gives the same):

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Edge
     - Request
     - Grant seen
     - Copy enable
     - Active word 0
     - Grant
     - ``ahb_hreadyout``
   * - 29,418.76
     - ``clk_sample``
     - 1 / 1
     - 1 / 1
     - 1 / 0
     - 00000000 / 00000000
     -
     -
   * - 29,421.91
     - ``clk_fabric``
     -
     -
     -
     -
     - 1
     - 0 (write held)
   * - 29,431.26
     - ``clk_sample``
     - 0 / 1
     - 1 / 1
     - 0 / 1
     - e6a1ccdf / 00000000
     -
     -
   * - 29,443.76
     - ``clk_sample``
     - 0 / 0
     - 1 / 1
     - 0 / 1
     - e6a1ccdf / e6a1ccdf
     -
     -
   * - 29,496.91
     - ``clk_fabric``
     -
     -
     -
     -
     - 0
     - 1
   * - 29,506.26
     - ``clk_sample``
     - 0 / 0
     - 1 / 1
     - 0 / 1
     - e6a1ccdf / e6a1ccdf
     -
     -
   * - 29,518.76
     - ``clk_sample``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - e6a1ccdf / e6a1ccdf
     -
     -
   * - 29,521.91
     - ``clk_fabric``
     -
     -
     -
     -
     - 0
     - 1 (write completes)

Every output port changed at the same times to the same values on the real and the mutated
design in the twelve runs and in ``ahb``, ``enable``, ``freset`` and ``sreset`` with seeds 0 to
11 (all six ``clk_fabric`` phases), on both revisions; the same comparison told mutant 15
apart. A copy can land after the held write only when ``clk_sample`` runs below twice the rate
of ``clk_fabric``, which the specification does not cover: at 14 ns the held write reached the
active copy in 59 of 300 loads of the mutated design and in none of the real one. Mutant 6 has
no test.

The mutant checks were run again at 09c26de, which holds the bench change, from a clean clone
once revision B's side had ended (``signoff run CONFIG --only design,bench,coverage,mutants
--seed 2`` and ``--only mutants`` with the default draw, 2 jobs each, beside release 1.1's
rebuild and the ``--release`` run):

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.1
     - Revision B
   * - seed 2 at 84cbf5b
     - 28 of 30, 20 of 20 (survivors 6 and 15)
     - 28 of 30, 20 of 20 (survivors 6 and 15)
   * - seed 2 at 09c26de
     - 29 of 30, 20 of 20 (survivor 6; 15 caught by ``test=enable``)
     - 29 of 30, 20 of 20 (the same)
   * - default draw at 09c26de
     - 28 of 30, 20 of 20 (the two drawn-set survivors, as before)
     - 28 of 30, 20 of 20 (the same)
   * - coverage at 09c26de
     - 100% lines, 99.1% branches
     - 100% lines, 99.1% branches

The bench, the coverage check and the design check passed on both configurations at 09c26de.

What was not run
----------------

* Release 1.1's side had not ended at the time of writing (above), so ``make archive-check``
  has still not compared a rebuild with the archive, and release 1.1's sign-off in r31 did not
  run. Its run goes on until the machine's time slot ends.
* Mutant 6 of the seed 2 draw has no test (above).
* The marker round has still met only r29's one marker, here repeated exactly; it has not been
  shown on another database.
* The insertion's congestion rounds were not changed, and their in-session overflow (12, 4, 4)
  is still written to the insertion report.
