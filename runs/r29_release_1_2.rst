r29 and r30: revision B from release 1.1's archive
==================================================

Revision B's ECO used to start from a build of release 1.1, which takes over five hours on this
machine (r25), and ``flow/revb_eco.sh`` removed every round's database when it started, so a
stopped run began again at the insertion. Release 1.1's signed-off final database is now
archived in ``release/1.1``, revision B's ECO starts from it, and each ECO step is a make
target with a content stamp of its own. r29 is one ``make signoff`` from a clean clone of main
at 5ac5e37 on an empty build folder, with release 1.1's rebuild and revision B's ECO side by
side. r30 is a run of revision B's steps in a separate clone and build folder that was stopped
inside a detailed route and started again. r29a and r29b are trials of the insertion on r28's
start, and r29c are global routes of r28's and the trials' databases in sessions of their own.

The archive
-----------

The build cache still held r25's ``6_final.odb`` with the SHA-256 of r25's record
(``6860f289a122f2af...``), so that copy was archived. ``xz -9e`` packs it to 14,290,792 bytes
(``zstd -19 --long=27``: 20,594,012), in 9 minutes on one core, and the same command run twice
gave the same bytes. With ``macros.json``, ``outline.json``, ``scan_chains.json``,
``SHA256SUMS`` and its README the folder holds 14.5 MB. ``flow/release_archive.sh`` writes it
(``make release-archive``).

Two inputs that the ECO reads of release 1.1 are derived instead of archived:

.. list-table::
   :header-rows: 1

   * - Input
     - How it repeats
     - Time
   * - Extraction of the start at ss and ff
     - ``finish_rcx.tcl`` on the unpacked database at 4 threads against r25's at 8: equal byte
       for byte but for the ``*DATE`` line
     - about 1 minute a corner
   * - Release 1.1's synthesized netlist
     - ``make synth`` into a folder of its own: ``4ba679f8...``, equal to r25's
     - 38 s

``make archive-check`` (part of the release side of ``make signoff``) compares the rebuilt final
database and floorplan files with ``SHA256SUMS``. On a copy of the archived database with one
fill cell moved by a site it failed::

   [ERROR FLW-0144] .../changed.odb differs from the archive's 6_final.odb: 033aeb5494e5b10b...
   against 6860f289a122f2af...

and ``tests/cases/archive_bad`` (in ``make test``) sees it fail on a changed file, a name that
``SHA256SUMS`` lacks and a missing file. OpenROAD writes a database it has read back unchanged
with the same bytes (``read_db`` and ``write_db`` of the archived database gave
``6860f289a122f2af...``), so a byte comparison is kept; no rebuild has yet been compared with
the archive (below).

ECO steps and a restart (r30)
-----------------------------

The steps are ``insert`` (insertion, round 0's repair and a global route of its result),
``judge`` (timing at global route), ``route0``, and for each round ``rcxN``, ``repairN`` and
``routeN``, then ``result``. Each writes ``build/revb/flow/steps/STEP.done`` with its status,
result, time and the SHA-256 of what it wrote, and the next step's stamp hashes that file, the
scripts it runs and the settings, so make runs a step again only when what it reads changed. A
round after one with nothing to repair passes its input on.

r30 ran the steps at 49604ef in a clone of its own with ``REVB_THREADS=4`` beside r29. Its
first start stopped in the insertion, which read the SRAM view from release 1.1's build folder
(fixed in 49604ef, before r29). Then:

.. code-block:: text

   15:18:29  make revb-eco        insert (716 s), judge (134 s), route 0 from 15:32:40
   15:36:49  stopped (SIGTERM to the make job) in route 0's detailed route, iteration 0 at 40%
   15:36:55  make revb-eco        release 1.1's netlist checked against the archive (its synthesis
                                  stamp unchanged), then route 0 at once: no insert or
                                  judge step ran
   15:37:23  stopped, to free the cores for r29

So a stop costs the step that it stopped in, here the first four minutes of round 0's route.

Overflow before round 0's route
-------------------------------

r28's insertion reported global route overflow 4 in 4 tiles after its placement blockage
rounds (12 in 11 tiles before them), all at x 1,966 to 1,980 um and y 1,407 to 1,421 um among
lane 2 and 3's ``rec_data`` registers. No new cell was left there. Those tiles carry the new
nets into 13 ``rec_data`` D pins, and the start database has 68 kept signal and clock wires
through the same 14 x 14 um on met1 to met4, which leave 0 to 3 tracks a tile in either
direction. r28's round 0 route then took 91 minutes and left 90 markers after its antenna
round (r26d, whose insertion had no blockage rounds: 74 minutes to 0).

.. list-table::
   :header-rows: 1

   * - Run
     - Change in the insertion
     - Overflow in the insertion's session
     - Overflow in a session of its own
   * - r28
     - none (placement blockages over the overflowing tiles, 3 rounds)
     - 12, 4, 4
     - 0 on the inserted database (2,932 nets, 11 extra iterations), 0 on the repaired database
       (2,964 nets, 11 extra iterations)
   * - r29a
     - each round also takes the wire off every kept signal net that crosses the blocked
       tiles (209, then 319 nets)
     - 12, 1, 8
     - 8 (3,251 nets)
   * - r29b
     - as r29a, only nets of at most 6 pins within 60 um (110 nets)
     - 12, 12
     - 0 (3,042 nets, 7 extra iterations)
   * - r29
     - none; a global route of the repaired database in a session of its own gives round 0's
       guides, and the step stops unless its overflow is 0
     - 12, 4, 4
     - 0 (2,964 nets)

The figures of the insertion's own session are not readings of the layout. In r29b the second
round's congestion report was the first round's, line for line, and the router printed no
congestion warning for that round; a fresh session on r28's inserted database, with the same
layer adjustments and 100 congestion iterations, routed the same nets without overflow. In
r29a, taking the wire off long kept nets made things worse: ``net12087`` (a ``buf_4`` with 26
loads among lane 2's rescale cells) was laid through tiles with no horizontal track left, and the
fresh session read 8. Round 0's detailed route follows the guides that the repair's
incremental global route saved, which prints no congestion figure, so in r28 nothing measured
the guides that the route got. From r29 on the insertion step routes the repaired database
again in a session of its own, its guides replace the repair's, and the step stops on any
overflow (``flow/revb_groute.tcl``, 21 s on r28's repaired database). The wire removal of
r29a and r29b was not kept.

r29: make signoff at 5ac5e37
----------------------------

``REVB_SIGNOFF_ARGS=--record make signoff`` from a clean clone of main at 5ac5e37 on an empty
build folder, from 15:25:38, release 1.1 on 8 threads and revision B on 7. The CI check of
5ac5e37 (``.ci/run`` from a clean clone with an empty HOME, 11 steps passing, 848 s) and r30
ran beside it for its first 15 minutes, and the trials of the marker round below for parts of
its last hour.

Revision B's steps (``build/revb/flow/steps/``):

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - unpack, both syntheses, sources
     - 78
     - archive and release 1.1's netlist equal to ``SHA256SUMS``
   * - insert
     - 731
     - 2,318 cells removed, 2,717 added; the insertion's session read overflow 12, 4, 4 (as in
       r28); the global route in a session of its own 0 (2,964 nets)
   * - judge
     - 81
     - no failing row; func setup at ss +0.370 ns (``clk_sample``), +1.178 ns
       (``clk_fabric``), hold at ff +0.050 and +0.100 ns, shift setup +7.091 ns (path delay
       group), all as in r28
   * - route0
     - 2,334
     - 0 markers after the route and its antenna round (13 nets); r28: 5,447 s, 90 markers
   * - rcx1, repair1, route1
     - 48, 95, 3,065
     - extracted setup +0.376 ns, hold +0.048 ns; 39 pins over the slew limit; 144 nets
       routed again; 2 markers
   * - rcx2, repair2, route2
     - 40, 84, 2,399
     - 17 pins over the slew limit, 1 over a capacitance limit; 26 nets routed again; 1 marker
   * - rcx3, repair3
     - 45, 53
     - nothing to repair (setup +0.376 ns, hold +0.048 ns, no pin over a limit); rounds 3 and
       4 passed the database on
   * - result
     - 0
     - ``5_revb_2``, 1 detailed route marker: ``eco_check.sh`` stopped ``make revb`` at 17:57

The marker was a met1 short between two new nets of the quantizer's cone
(``revb_01182``, ``revb_00920``) at (1,414.69, 1,231.24) um, among abutted ``o21ai_0`` and
``nand2_1`` cells of the cone; r28 had ended round 1 with 2 markers in the same cluster. The
marker round (7120ef9) was written then. On a copy of r28's round 1 database, routing only
the 4 nets at its 2 markers again made 12 markers into 26 in three iterations, so the round
spreads the new cells at the markers first.

r29 at 7120ef9: the marker round
--------------------------------

``REVB_SIGNOFF_ARGS=--record make signoff-revb`` from a clean clone of main at 7120ef9 whose
``build`` links to r29's build folder, from 17:57:41, beside r29's release side, which was
still running. make checked the archive and release 1.1's netlist and ran no step before the
marker round: the stamps of ``insert`` to ``route4`` were unchanged.

.. code-block:: text

   markers (round 5): 1 marker left by 5_revb_2; 8 new cells within 3 um of it, given a site
     of padding on each side, 5 moved (at most 2.7 um); 26 nets routed again
   route: 1,042 s, markers 137, 141, 90, 90, 9, 9, then 0; 0 antenna nets
   result: 5_revb_5, 0 detailed route violations, 0 antenna nets

The finish and the hand-off views followed (every read-back passed), then the sign-off with
``--record``: ``SIGNOFF FAIL nerine_ccs_revb: 30 passed; failed: rebuilt; not applicable:
lock, levels, record``. ``rebuilt`` compared the rebuilt LEF with release 1.1's committed
``handoff/nerine_ccs.lef``, and the two differ only in the first line, which names the source
database (``build/flow/6_final.odb`` against ``build/revb/flow/6_final.odb``). ``lock`` was not
applicable in a clone outside the project's own folder. Of the own checks, the scan shift
simulation, the four-state check and the DFM table (10 of 10) passed, and the floorplan check
failed two scan items: its chain trace stopped at 8 ``clkdlybuf4s50_1`` hold buffers that
round 0's repair had put on lane 3's scan links (``hold15826`` to ``hold15833``), and read
chains 4 and 5 as 221 and 49 flops.

Revision B's sign-off at 7839b06
--------------------------------

5d43f1a commits revision B's LEF and Liberty views in ``handoff/revb`` and names them in
``[[rebuilt]]``; ``make revb`` checks the LEF against release 1.1's without its first line
(``flow/lef_check.sh``, which failed on a copy with changed rectangles). 7839b06 lets the
floorplan check's chain trace pass through ``clkdlybuf4s`` cells; on r29's final database it
then reads 3,098 flops in 8 chains (365 in each of chains 1 to 5, 364 in 6 and 7, 545 in chain
0), on release 1.1's archived database it passes as before, and on a copy with one of those
buffers moved to another link it fails (``chain 4 forks``). A run of ``make revb`` and the
sign-off at 5d43f1a was stopped once the floorplan problem was found.

Revision B's sign-off and own checks ran at 7839b06 from a clean clone in the project's parent
folder (so that ``lock`` compares), on r29's build folder, with ``tests/run_signoff.sh`` as
``make signoff-revb`` runs it but with its output in ``build/signoff/revb_z`` and
``--record``:

.. code-block:: text

   signoff    pass  2111 s  SIGNOFF PASS nerine_ccs_revb: 32 passed; not applicable: levels, record
   scan       pass   159 s  shift simulation through all 8 chains
   fourstate  pass     7 s
   dfm        pass    22 s  10 of 10 rows (doc/dfm_table_revb.rst, written from r29's database)
   floorplan  pass    67 s  58 items, scan chains 3,098 flops in 8

   lock, rebuilt (revision B's LEF and its three Liberty views), frozen (ports, pins, pin
   order, outline, clock tree, placement: 0 changes), equiv, goals (cells added 2,754, removed
   2,318, moved 0, nets rerouted 5,682, readback latency 8, lane rate 1,000, capture 250, die
   size), faults (the six rounding faults, 203 s), slack, clocks, electrical, antenna, drc,
   lvs, routing, ir and power among the 32 passed; record wrote revision B's 16 figures to
   runs/signoff.csv (not compared, as --record does)

The CI check of 7839b06 (``.ci/run`` from a clean clone, empty HOME, 11 steps) passed in 1,029
s beside this run.

Revision B's final timing from the flow's own report on its extraction
(``build/revb/flow/reports/6_final_{func,shift}_timing.rpt``, worst slack in ns; the SRAM paths
rest on its typical-only view and are estimates):

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Setup at ss
     - Hold at ff
     - Release 1.1 (r23 sign-off)
   * - func
     - ``clk_sample``
     - +0.376
     - +0.048
     - setup +0.227 (sign-off, port budget path), hold +0.049
   * - func
     - ``clk_fabric``
     - +1.178
     - +0.100
     - output setup +0.746, hold +0.097
   * - shift
     - ``clk_sample``
     - +20.843
     - +0.048
     - 
   * - shift
     - ``clk_fabric``
     - +26.178
     - +0.100
     - 
   * - shift
     - path delay group
     - +7.075
     - 
     - +7.078

The sign-off command's own figures for revision B: setup +0.231 ns at ss in ``func``
(``req_data[8]`` to ``req_ready``, the same port path as release 1.1's +0.227 ns), output setup
+0.746 ns, shift setup +7.062 ns, hold +0.048 ns at ff in both modes, 40,450 placed cells,
45.74%, power 123.7 mW and IR drop 0.071% (estimates), clock pin slew 127.3 ps.

Release 1.1's side
------------------

Release 1.1's rebuild ran beside revision B on 8 threads: synthesis to the trunk route by
15:47:53 (22 minutes, as in r25), then its main detailed route, which was still running when
this was written. Its ECO rounds, finish, ``make archive-check`` and sign-off had not run, so no
rebuild has been compared with the archive.

What was not run
----------------

* One uninterrupted ``make signoff`` from an empty build folder at one commit that signs off
  revision B. r29's revision B side needed the marker round, the LEF comparison without its
  first line and the floorplan check's trace through delay buffers, each found in r29, and
  was resumed on its own build folder. A fresh run of revision B's side takes about three and
  a half hours here, and release 1.1's over five.
* The comparison of a rebuilt release 1.1 with the archive (above).
* The marker round on any database but r29's: its trial on r28's round 1 database was stopped
  at 88 markers after 11 iterations.
* The insertion's congestion rounds were not changed, and their in-session figures are still
  written to the insertion report.
