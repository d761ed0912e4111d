r25 to r28: release 1.1 rebuilt on a new machine, and revision B's ECO stage
============================================================================

The build folder of r23 and r24 was lost with the machine that held it, so release 1.1's final
database, which revision B starts from, had to be built again. r25 is one ``make signoff`` on 8
threads from an empty build folder at b2fb135 (the untracked first versions of
``flow/netlist.py`` and ``flow/revb_insert.py`` beside it, which the release flow does not
read). r26a to r26e are trials of revision B's ECO stage on copies of r25's databases. r27 and
r28 are ``make signoff`` runs on r25's build folder, which sign off release 1.1 again and run
revision B's ECO on its final database; r27 was stopped in revision B's repair rounds, and r28
ended with the machine's time slot in round 2.

r25: release 1.1 again
----------------------

The stages up to the trunk route took 22 minutes (r23: 8.5), and the main detailed route with
its antenna round took 192 minutes (r23: 55.7). The trials below used 4 to 6 threads beside it
for most of that time, and one CI run 8 threads for 16 minutes, so these times are not the
machine's alone. Detailed routing ended at 156 markers after its 30 iterations, and again after
the antenna round (14 antenna nets), which the ECO rounds route out.

Byte identity with r23 cannot be shown here, because r23's databases are gone. The committed
LEF and Liberty views, the routed picture and ``runs/signoff.csv`` are what r25 is compared
with once it ends (``rebuilt`` and ``record`` in its sign-off). The leading 16 hex digits of
the SHA-256 of r25's stage databases, for later runs to compare:

.. code-block:: text

   3_cts.odb       bb6196a76ce90026
   4_1_grt.odb     2fe0de149145e76a   (global route overflow 0)
   4_2_trunks.odb  179c9a21dbb0165e
   4_route.odb     faf6dff0a82fdb84

How r25 ended
~~~~~~~~~~~~~

r25's processes were ended with the machine's time slot in ECO round 2's detailed route, with
round 2's extraction, repair and trunk route written (``5_eco_2_trunks.odb``, 09:01). On the
same build folder the round was then continued from that database by a copy of
``flow/eco.sh`` that starts at round 2's route
and is otherwise unchanged (same scripts, 8 threads; the copy is not in the repository, since
it only resumes a killed run). make then took ``5_eco.odb`` as up to date and ran the finish
and the hand-off views (``make finish handoff``, the commands of ``make signoff``).

.. code-block:: text

   round 1: 4_route repaired and routed into 5_eco_1, 5857 s (route session 4553 s)
   round 2: 5_eco_1 repaired and routed into 5_eco_2, 2337 s (route session 1728 s; the
            first 600 s, 08:51 to 09:01, are the part before the stop, taken as 600 s)
   round 3: 5_eco_2 has nothing to repair and no trunk on met1 or met2, 77 s
     before repair, extracted 5_eco_2: setup 0.370 ns, hold 0.050 ns
   ECO result: 5_eco_2, 0 detailed route violations, 0 antenna nets

The committed LEF abstract and the three Liberty views (``handoff/``, written from r23's final
database and its extraction) equal r25's byte for byte, and so does the routed picture
(``runs/nerine_ccs_routed.png`` against ``build/flow/reports/6_final.png``). r23's databases
are gone, so this, and the sign-off's ``record`` check below, is what shows that r25 rebuilt
release 1.1. The leading 16 hex digits of the SHA-256 of the rest of r25's stage files:

.. code-block:: text

   5_eco.odb, 6_final.odb   6860f289a122f2af   (the finish writes the ECO's database again)
   6_final.gds              d3536e8e3b4d6312
   6_final_ss.spef          73fe2f1fa8b2c837
   6_final_ff.spef          ca1ff3a6ce058408

Release 1.1's sign-off on r25's final database, at a4def1e from a clean clone of main beside
this build folder (``tests/run_signoff.sh``, 10:08 to 10:30), gave
``SIGNOFF PASS nerine_ccs: 30 passed; not applicable: lock, frozen, levels, faults`` with the
``record`` check passing 18 of 18 figures against r23's ``runs/signoff.csv``, and the scan,
four-state, DFM and floorplan checks passing. The lock check found no locked limits to compare
from that clone's folder; in r27 and r28 below it compares them and passes.

Netlist difference
------------------

``flow/revb_insert.py`` finds each cone from the D pins of its endpoint registers (28
mantissa bits of ``u_quantizer.word`` and the 14 ``rec_data`` bits of each lane) back to
register outputs, in release 1.1's netlist, in revision B's (the patched RTL synthesized by
release 1.1's script) and in the database. From ``build/revb/flow/reports/revb_diff.rpt`` of
r26b (r26a on ``4_2_trunks.odb`` gave the same cell counts and 70 diodes):

.. code-block:: text

                                                quantizer  lane0  lane1  lane2  lane3  shared  total
   release 1.1, synthesized                           734    406    394    393    393       0   2320
   revision B, synthesized                            779    486    495    470    487       0   2717
   release 1.1 database, in the cone                  722    409    397    411    398       0   2337
     removed                                          707    408    396    410    397       0   2318
     kept (also loaded outside the cones)              15      1      1      1      1       0     19

   antenna diodes removed with their nets: 71
   cells added (revision B's cones): 2717
   revision B cone cells that also feed logic outside the cones, built again: 6
   nets routed again: 2932 (196 of them register or port nets at the cones' inputs)

No term is shared between lanes in either netlist. The 19 kept cells are inverters and
placement buffers on register outputs that also drive logic outside the cones.

Goals
-----

Set in ``signoff/nerine_ccs_revb.toml`` from this difference, before any ECO route:

* cells removed: exactly 2,318. r26a's sign-off run with ``--only frozen,goals`` on its
  inserted database measured 2,318: the 71 diodes go too, but the frozen comparison leaves
  physical cells out, and it failed on diode names in ``frozen.except`` ("70 frozen.except
  names that match no change"), so the exceptions list only the 2,318 logic cells.
* cells added: 2,717 to 3,000, the new cones plus 283 repair and hold buffers, more than three
  for each of the 84 endpoints (release 1.1's repair added 17 cells to the same cones).
* cells moved: 0.
* nets rerouted: first at most 3,250, the 2,932 nets whose connections the insertion changes
  and a tenth more for the repair rounds. The sign-off's figure counts otherwise: each removed
  net, each new net and each kept net whose wire differs. ``--only frozen,goals`` on trial
  r26d's round 0 (below) measured 5,924: 2,318 removed, 2,827 new, 779 kept nets with another
  wire (the 196 at the cones' inputs, and neighbours that the router laid again). Before
  revision B's first sign-off run the goal was set again in the figure's terms: 2,318 removed,
  at most 3,000 new (one a cell, as cells added), 196 at the inputs and an allowance of 1,000
  neighbours, a third of the nets routed (release 1.1's first ECO round moved 667 neighbours
  beside 220 nets routed again), so at most 6,500.

Placement of the new cells (r26a)
---------------------------------

On a copy of r25's ``4_2_trunks.odb``, the new cells were first legalized straight from their
seeds (each at the mean of the registers and cells it connects to, relaxed over 40 rounds),
with every start cell locked: 2,717 cells moved a median 15.9 um. The incremental global route
then ended with congestion (GRT-0115), and the frozen flow's timing script on global route
estimates read a setup WNS of -9.997 ns at ss in ``func`` (63 failing endpoints, all on the new
cones), against -1.031 ns on placement estimates. The worst path, from
``g_lane[2].u_lane.shift_amount[4]`` to ``rec_data[31]``, had nor2_1 and nor3_1 gates driving
0.09 to 0.11 pF of detoured wire at slews of 3.3 to 4.2 ns.

A global placement of only the new cells (``global_placement -skip_initial_place`` at the
flow's density of 0.5, every start cell locked) before legalization spread them over the free
sites, a median 297 um from their seeds. The incremental global route then ended without
congestion, and the same script read **+0.414 ns** setup at ss in ``func`` and **+21.103 ns**
in ``shift``, with hold at ff +0.004 ns (``clk_sample``) and +0.131 ns (``clk_fabric``) in both
modes, all figures of paths outside the cones. This is in ``flow/revb_insert.py``.

Two limits of the repair were found on that copy. With every start cell dont_touch,
repair_design stopped with RSZ-3006 where a buffer had to go before a dont_touch load (first
``rec_data[16]``'s D pin, then ``_45999_/B`` on the held coefficient
``u_quantizer.g_hold[1].value[8]``). Start cells with a pin on a changed net (388 of them) are
therefore left free, locked in legalization, and any new size is taken back: in the trial the
repair upsized 18 launching registers to sdfxtp_2, all restored. repair_design on global route
estimates, with the incremental route open, stopped with GRT-0183 (heap underflow) on a new
cone net, so round 0 repairs on placement estimates (-1.031 ns before, +0.595 ns after; 336
pins over the slew limit and 32 over the capacitance limit before).

ECO stage on a routed database (r26b)
-------------------------------------

``flow/revb_eco.sh`` ran whole on a copy of r25's ``4_route.odb`` (6 threads, beside r25's own
ECO rounds). This is not the frozen final database: it lacks release 1.1's ECO buffers and
fill, and has 156 router markers of its own.

.. code-block:: text

   insertion and round 0, 07:17 to 07:27
     cells removed 2,389 (71 diodes), added 2,717, distance from seed median 297.0 um
     before repair, placement estimates: setup +0.595 ns, hold +0.005 ns
     pins over the slew limit 75, over the capacitance limit 3; 187 nets changed by the repair
     nets routed again, insertion and repair: 2,945
   timing at global route after round 0 (flow/finish_timing.tcl)
     func  clk_sample ss setup -7.416 ns, TNS -106.2 ns, 37 failing endpoints
     func  hold at ff +0.004 ns (clk_sample), +0.131 ns (clk_fabric)
     shift setup at ss +7.147 ns (path delay group), hold as func
   trunk route: 1,694 trunk nets, 0 without wire

On the routed start the insertion's incremental global route ended with congestion again
(GRT-0115), and the 37 failing endpoints are ``rec_data`` bits behind new gates that drive
detoured nets (``revb_30904``, a nand3_1, drives 0.19 pF at 4.41 ns from
``g_lane[0].u_lane.shift_left``; setup -7.416 ns to ``rec_data[0]``). Round 0 does not see them,
because it repairs on placement estimates. Setup on global route estimates therefore misses the
judgement of the plan (at or above 0 ns at ss before the first route) on this start.

A global route of round 0's result alone (``global_route -congestion_iterations 100``, as the
route stage runs it) shows why r26a did not see this: on a routed database only the nets
without wire are routed globally (14,978 of 2,400,981 track resources, 162,501 um), around
the kept wires. It ended with congestion::

   Total          2400981         14978            0.62%             3 /  2 / 17
   [WARNING GRT-0115] Global routing finished with congestion.

and every overflowing tile lies in one spot north of lane 2, x 1,939 to 1,967 um and y 1,394
to 1,428 um, below the ``rec_data`` pins, where up to eight new cone nets cross a tile that
the kept wires leave with a capacity of 1 to 7. The global placement spreads the new cells by
cell density only, and the kept wires are not part of it. Spreading them by routing demand as
well in that spot, or reserving its free sites, is the next change to judge at global route.

The detailed route of round 0 (``flow/eco_route.tcl``, frozen) routed the 2,945 changed nets
in 55 minutes, its markers falling from 5,406 after the first iteration to 1 after the thirtieth
(``5406 3181 2871 1555 999 595 474 340 223 215 74 46 ... 7 1 1 1``). Its antenna round then
ended the session with a segmentation fault in ``repair_antennas`` (62 antenna violations
found; stack ``RepairAntennas::insertDiode`` > ``setDiodeLoc`` > ``odb::dbInst::getBBox``), so
no routed database was written and round 1 did not run.

The fault was reproduced in a minute on the databases before the route: ``repair_antennas``
on r25's ``4_route.odb`` ran (its 14 antenna nets), on the inserted database it crashed. The
routed start holds 1,837 diodes named ANTENNA_1 to ANTENNA_1837; the insertion removes 71 of
them (those on the old cones' nets), which leaves 1,766 with the highest name unchanged, and
ANTENNA_1767 is among those kept. The repair evidently names a new diode by the count of
diodes, and the instance it then places is not created because the name exists. The insertion
now renames the kept diodes above the count into the gaps, so the names run from ANTENNA_1 to
ANTENNA_1766 again. Diodes are physical cells, which the frozen comparison leaves out, so no
frozen item changes with them. With the renaming
(71 diodes), ``repair_antennas`` on the inserted database found 95 antenna violations on its
global routes, repaired them down to 0 in three iterations and returned.

Repair and judgement at global route (r26c, r26d, r26e)
-------------------------------------------------------

Three trials of the changed stage, run beside the end of r25 on copies of its databases, each
with 3 to 6 threads.

**r26c: round 0 on global route estimates.** On r26b's inserted database (r25's
``4_route.odb`` as the start), round 0 repaired on the global route that the insertion left
(``estimate_parasitics -global_routing``), with no incremental route opened around the
repair: the resizer keeps its own while it repairs on these estimates, and with a second one
opened around it r26a had stopped on GRT-0183. Before the repair the estimate read -9.779 ns
setup, 1,393 pins over the slew limit and 118 over the capacitance limit; ``repair_design``
resized 278 cells and inserted 92 buffers in 235 nets, after which ``repair_timing`` found no
setup violation, in about a minute and without GRT-0183. Timed in a session of its own on
the written database at global route (``flow/finish_timing.tcl``), setup was +0.414 ns at ss
in ``func`` (a path outside the cones, as in r26a) and +7.147 ns in ``shift``, hold +0.004 ns
at ff. In the repair's own session the same estimate read a hold WNS of -0.041 ns after the
repair, 45 ps lower than the fresh session, so the stage takes no figure from that session.

**r26d: the stage on a copy of r25's ``5_eco_1.odb``** (release 1.1 after its first ECO round,
which adds four clock buffers and 220 rerouted nets, so nearer the final database than
``4_route.odb``). With every net on global route estimates, round 0's result read setup
-0.384 ns at ss (``req_data[4]`` to ``req_ready``) and hold -0.148 ns at ff (37 endpoints, worst
``g_lane[0].u_lane.weights[496]`` to a product tree register), on paths that no changed net
touches: both run through ``clkslew_1``, a clock buffer of release 1.1's first ECO round,
whose net the estimate put at 0.37 pF. The start's own extraction passes those paths. The
judgement therefore reads the start's extraction for every kept net and the global route
estimate for the nets routed again (``flow/revb_spef.py``). ``read_spef`` cannot be laid over
an estimate: after reading the start's SPEF over the estimate a new cone net read 0 pF of
wire. So the script writes one SPEF a corner with each net once, renames the kept antenna
diodes as the insertion did, and puts to ground the coupling capacitors of kept nets whose
far node is on a net left out (6,869 at ss). On that file r26d read +0.483 ns setup at ss and
+0.030 ns hold at ff, with no failing row in either mode. The stage now stops before the
detailed route if any row fails; on r26d's reports with every net estimated that check
counted 7 failing rows and would have stopped.

r26d's round 0 (2,827 new cells with 110 repair buffers, 3,042 nets routed again) then routed
in one session of 74 minutes on 6 threads: 7,307 markers after the first iteration, 0 after
the 26th, an antenna round on 9 nets and 0 markers and 0 antenna nets after it. Beside the new
nets, 780 kept nets got another wire (215 that the insertion or repair dropped, 565 that the
router laid again around the new wires). The trial stopped there, because
``flow/revb_eco.sh`` was edited while it ran; no repair round ran on it. ``signoff run
signoff/nerine_ccs_revb.toml --only frozen,goals`` on its round-0 database passed ``frozen``
(ports, pins, pin order, outline, clock tree and placement unchanged but for the 2,318 removed
cells) and measured cells added 2,827, removed 2,318, moved 0, resized 0 and nets rerouted
5,924 (see the goals above).

**r26e: congestion after insertion.** In a 55 x 60 um window at x 1,925 to 1,980 um and
y 1,380 to 1,440 um, among the ``rec_data`` registers of lanes 2 and 3, the start holds 217
logic cells with 791 signal pins and no cell of release 1.1's cones; the insertion put 67 new
cells with 220 signal pins on its free sites. A global route of the nets without wire around
the kept wires (``-congestion_iterations 100``) then overflowed in 13 tiles there (16 in
all), and 9 tiles (11) with no layer adjustment at all, so the overflow is not the
adjustments' reserve. ``global_placement -routability_driven`` gave the same placement as
without it (no routability iteration ran). The insertion now routes globally, puts a
placement blockage over each overflowing tile widened by a tile, legalizes the new cells out
of them with every start cell locked, and routes again, until nothing overflows or a round
takes nothing away: on the copy 15 overflow in 12 tiles, then 8 in 4, then 8 again. The 4
tiles left (x 1,966 to 1,980 um, y 1,407 to 1,421 um) hold no new cell; new nets cross them to
the registers' D pins, and the detailed route is left to resolve them.

r27: make signoff at bb2392b, stopped in revision B's third repair round
------------------------------------------------------------------------

``REVB_SIGNOFF_ARGS=--record make signoff`` at bb2392b on 8 threads, from 10:17:50, on r25's
build folder: make took every release 1.1 stage as up to date and ran release 1.1's sign-off
beside revision B's ECO.

Release 1.1 gave ``SIGNOFF PASS nerine_ccs: 31 passed; not applicable: frozen, levels,
faults`` (lock and record among the passed, record 18 of 18 within 2% of r23's figures; 1,274
s), and the scan, four-state, DFM (10 of 10 rows) and floorplan checks passed. Its summary
names the commit "with local changes": two documents that no build step reads were being
edited in the checkout during the run. Every figure of its report equals r23's
(setup +0.227 ns at ss in ``func``, hold +0.049 ns at ff, 40,055 placed cells, 45.70%).

Revision B's ECO ran as follows (``build/revb/flow/reports/5_eco_rounds.txt``):

.. code-block:: text

   insertion: global route 1: 11 tiles over capacity, overflow 12
              global route 2: 4 tiles, overflow 4 (11 placement blockages)
              global route 3: 4 tiles, overflow 4 (15 blockages), the rounds stop
   round 0 repair on global route estimates: 485 pins over the slew limit and 29 over the
     capacitance limit before it; 5 start registers sized up and restored; 2,960 nets
     routed again
   judgement at global route (changed nets estimated, kept nets extracted), both modes:
     no failing row; func setup at ss +0.370 ns (clk_sample, release 1.1's own worst path),
     +1.178 ns (clk_fabric); hold at ff +0.050 ns (clk_sample), +0.100 ns (clk_fabric);
     shift setup at ss +7.091 ns (path delay group). Paths into the 84 cone endpoints alone:
     setup +2.83 ns at ss (rec_data[32]), hold +0.27 ns at ff (rec_data[41])
   round 0 route: 3,145 s, 8 markers left, 0 antenna nets; 2,745 new nets, 629 kept nets
     with another wire (215 dropped, 414 laid again around the new wires)
   round 1: extracted round 0 setup +0.377 ns, hold +0.049 ns; 33 pins over the slew limit;
     118 nets routed again; route 1,243 s, 0 markers, 0 antenna nets; 444 kept nets with
     another wire
   round 2: 20 pins over the slew limit, 7 start registers sized up and restored, 4 nets
     routed again; route 266 s, 0 markers
   stopped at 11:52 in round 3's repair

The 20 pins of round 2 were all on nets that lane 2's ``dot`` registers (sdfxtp_1) and lane
3's ``sum_valid`` drive into the new cones. The repair sized those registers up in every round,
the stage took their old sizes back (a larger master would overlap a neighbour, and no start
cell may move), and at ss three of the nets stayed over the specification's 1.0 ns slew limit:
``g_lane[2].u_lane.dot[11]`` 1.10 ns, ``dot[9]`` 1.05 ns and ``dot[5]`` 1.02 ns on round 1's
extraction. The sign-off's electrical check would have failed, and further rounds could not
change that, so the run was stopped. The repair now keeps every flip-flop and latch master
dont_use (e9b3101); on a copy of round 1's database it then buffered those nets (5 buffers in
7 nets) and resized no start cell.

``signoff run signoff/nerine_ccs_revb.toml --only equiv,structure,frozen,goals,crossings`` on
r27's round 2 database passed ``equiv`` (the netlist against the patched RTL synthesized by
release 1.1's script), ``structure``, ``crossings`` and ``frozen`` (ports, pins, pin order,
outline, clock tree, placement but for the 2,318 removed cells), and measured cells added
2,745, removed 2,318, resized 0, moved 0 and nets rerouted 5,694; the goal items on those
five figures passed, the others had no figure in a partial run.

r28: make signoff at e9b3101
----------------------------

``REVB_SIGNOFF_ARGS=--record make signoff`` at e9b3101 on 8 threads, from 11:53:23, on r25's
build folder with r27's revision B stages taken again from the insertion (the ECO's scripts
changed). The CI check of e9b3101 (``.ci/run`` from a clean clone, 9 steps passing) ran beside
it from 11:59 for 13 minutes.

Release 1.1 gave ``SIGNOFF PASS nerine_ccs: 31 passed; not applicable: frozen, levels,
faults`` at e9b3101 with no local change (1,485 s), the scan, four-state, DFM and floorplan
checks passing, and every figure of its report equal to r23's.

Revision B's ECO (``build/revb/flow/reports/5_eco_rounds.txt``):

.. code-block:: text

   insertion: global route 1: 11 tiles over capacity, overflow 12
              global route 2: 4 tiles, overflow 4 (11 placement blockages)
              global route 3: 4 tiles, overflow 4, the rounds stop
   round 0 repair on global route estimates: 485 pins over the slew limit and 29 over the
     capacitance limit before it, no start cell resized, 2,964 nets routed again
   judgement at global route (changed nets estimated, kept nets extracted), both modes:
     no failing row; func setup at ss +0.370 ns (clk_sample), +1.178 ns (clk_fabric); hold at
     ff +0.050 ns (clk_sample), +0.100 ns (clk_fabric); shift setup at ss +7.091 ns (path
     delay group). Paths into the 84 cone endpoints alone: setup +2.83 ns at ss
     (rec_data[32]), hold +0.35 ns at ff (rec_data[44])
   round 0 route: 5,447 s, 90 markers left after the antenna round, 0 antenna nets; 2,749 new
     nets, 667 kept nets with another wire
   round 1: extracted round 0 setup +0.380 ns, hold +0.048 ns; 37 pins over the slew limit,
     no start cell resized, 135 nets routed again
   round 1 route: 2,510 s, 2 markers left, 0 antenna nets, 471 kept nets with another wire
     (round 1 in all 2,651 s)
   round 2: 13 pins over the slew limit, no start cell resized, 10 nets routed again; its
     route was in its stubborn-tiles iterations with 2 markers when the machine's time slot
     ended at about 14:35, and r28 ended with it

r28 gave no verdict for revision B. Its revision B stages ran again from the insertion in r29
(``r29_release_1_2.rst``), from release 1.1's archived database.

Bench and offset on release 1.1's rounding
------------------------------------------

Measured when the patches were written (eco/bench.patch at 94b1498, eco/model.patch at
0a8e828). The revision B bench passes all 12 runs on the patched RTL (40,960 samples at the
ports, 3,200 of them ties); on release 1.1's RTL every run fails, and the arithmetic run with
``+error_limit`` counts 2,604 differing samples, as many as the model gives between the two
rules. The mean rounding offset over 4,000 random frames (seed 11, bound 0.01 LSB, at least
four standard errors) is -0.0023 LSB at the quantizer and -0.0004 LSB at the rescale for
revision B, and +0.017 and +0.060 LSB with the rule forced to half up, where the test fails
(``quantizer mean offset +0.0168 LSB (standard error 0.0023)``). Revision B's function run
(``lock,design,bench,coverage,mutants``) passes with 100% lines, 99.1% branches and 28 of 30
mutants killed (20 of 20 in control), the survivors being release 1.1's two.

What was not run
----------------

* Revision B's whole sign-off run: r28 ended in ECO round 2, so these runs gave revision B no
  final database, hand-off views, DFM table or own checks. That is r29's
  (``r29_release_1_2.rst``).
* One ``make signoff`` from an empty build folder for both releases: the release build alone
  takes over five hours on this machine, so r27 and r28 ran on r25's build folder.
* r23's databases are gone, so r25's stage databases were not compared with r23's byte for
  byte; the views, the routed picture and the sign-off figures were.
