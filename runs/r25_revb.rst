r25 and r26: release 1.1 rebuilt on a new machine, and revision B's ECO stage on its databases
==============================================================================================

The build folder of r23 and r24 was lost with the machine that held it, so release 1.1's final
database, which revision B starts from, had to be built again. r25 is one ``make signoff`` on 8
threads from an empty build folder at b2fb135 (the untracked first versions of
``flow/netlist.py`` and ``flow/revb_insert.py`` beside it, which the release flow does not
read). r26a and r26b are trials of revision B's ECO stage on copies of r25's databases, run
beside it, before the final database existed.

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
* nets rerouted: at most 3,250, the 2,932 nets whose connections the insertion changes and a
  tenth more for the repair rounds.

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

* r25 had not ended at the time of writing (ECO round 1), so release 1.1's final database of
  this machine, its sign-off and its own checks are not here.
* No ECO stage has run on the frozen final database, so revision B has no final database,
  hand-off views or sign-off run; the frozen, equiv and goal checks have not been judged on a
  final layout.
