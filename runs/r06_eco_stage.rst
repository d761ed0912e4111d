r06 ECO: an ECO stage on the routed database of r06
====================================================

We added ``make eco`` between detailed routing and finish: extraction of ``4_route.odb`` per
corner, repair on those parasitics, and a detailed route of only the nets that the repair
changed. Every run below starts from the routed database of r06 (dbb629e). The earlier attempt
ran on 8 threads, runs A and B of the stage on 4. The sign-off command was not run.

Why the earlier attempt rerouted the whole block
------------------------------------------------

The earlier attempt did the repair, the detailed route and a retry in one session. Its first
``detailed_route`` was incremental, and stopped in iteration 0 on a pin of a net that the repair
had not touched::

   Completing 80% with 2454 violations.
   elapsed time = 00:00:26, memory = 4517.12 (MB).
   [ERROR DRT-1231] Pin staging_weights\[452\]$_DFF_PN0_/RESET_B does not have access point

After the wire of that net was dropped and ``detailed_route`` was called again, iteration 0 took
as long as the first route of r06 and left as many violations, so the router had started from an
unrouted block::

   attempt, second call   Completing 100% with 38666 violations.  elapsed time = 00:03:41
                          Number of violations = 42041.
   r06, first route       Number of violations = 38569.  elapsed time = 00:03:29

The guides were not lost (the second call read 292,913 of them) and fill had been removed
before the repair. The first version of the fix wrote the database after the error and routed
it in a fresh session, and iteration 0 again showed the profile of a full route (7,786
violations at 30% after 1:05), so it was stopped. Counting the wires found the cause. The
database written after DRT-1231 had none:

=============================================  ===========  ==============
Database                                       Signal nets  Nets with wire
=============================================  ===========  ==============
``5_1_eco_repair.odb`` (after the repair)          38,427          38,047
written in the same session after DRT-1231         38,427               0
=============================================  ===========  ==============

The router moves every wire out of the database when it reads the design and writes them back
only at its end. After an error the session holds a block without wires, so any later
``detailed_route`` in it, or in a session that reads a database written from it, routes
everything. A second call after a clean return is different: in r06's antenna round it stayed
incremental (iteration 0 in 1:11).

Fix
---

* ``eco.tcl`` writes ``5_1_eco_repair.odb`` with the touched nets' wires dropped and their global
  routes made, and every route session reads that database.
* A session that stops with DRT-1231 writes no database. It records the net in
  ``reports/5_eco_dropped.txt`` and exits with code 3, and ``eco_route.sh`` starts a fresh
  session, which drops the recorded nets' wires before routing. At most ``ECO_ROUTE_TRIES`` (4)
  sessions run.
* ``5_eco.odb`` is written even with violations left, and a separate rule fails with FLW-0091
  on any marker or antenna net, so that ``make finish`` does not run on it.
* Run B only: one more ``repair_design`` on placement estimates after the repair on the
  extracted parasitics (below).

Run A
-----

The repair found 154 slew and 1 capacitance violations, resized 74 cells and inserted 28 buffers,
then inserted 34 hold buffers. Legalization moved the 136 new and resized cells by at most 74 um.
379 nets lost their wire. The first route session stopped on the same RESET_B pin, the second
routed with that net dropped::

   route session 1: exit 3, 153 s
   iteration 0  Number of violations = 3828.  elapsed time = 00:01:10
   iterations 0-9   3828 837 685 254 117 56 43 41 41 0
   [INFO ANT-0002] Found 44 net violations.
   [INFO GRT-0015] Inserted 290 diodes.   (then 18, 9 and 2)
   iterations 0-16 after the antenna round   3823 1463 1254 625 500 ... 86 86 5 0
   [INFO ANT-0002] Found 13 net violations.
   route session 2: exit 0, 2233 s
   [ERROR FLW-0091] the ECO database has 0 detailed-route violations and 13 antenna nets

The stage took 41 minutes: 21 s of extraction, 66 s of repair, 2.5 minutes for the session that
stopped, 22 minutes of routing, and 12 minutes for the antenna round with its route. The iteration
with stubborn tiles took 10:44 of the first route.

Compared with ``4_route.odb``, 1,499 nets have a different wire: 308 of the nets that the ECO
dropped, and 1,191 that the router moved while clearing the markers around the new wires. Of the
13 antenna nets left, 10 end on SRAM inputs (nine ``din0`` pins of banks 0, 4 and 5, and
``csb0`` of bank 1). These already carry diodes, and ``repair_antennas`` adds no more (GRT-0243).

The timing was measured as ``finish_timing.tcl`` does it, on SPEF extracted from ``5_eco.odb`` in
a session per corner. Slew and capacitance were counted with ``report_check_types`` on the same
parasitics. The SRAM has only a typical view, so figures on SRAM paths are estimates.

===========================================  ===========  ===============  ================
Item                                         r06 route    run A            run B
===========================================  ===========  ===============  ================
Detailed-route markers                       35           0                0
Antenna nets (``check_antennas``)            25           13               13
Nets routed again by the ECO                 (none)       380              379
Nets with a different wire                   (none)       1,499            1,478
clk_sample setup at ss, func                 +0.039       +0.055           +0.058
clk_fabric setup at ss, func                 +1.487       +0.316           +0.878
Hold at ff, func (worst group)               -0.015 (5)   +0.048           +0.046
Hold at ff, shift                            -0.015 (5)   +0.048           +0.046
Pins over the slew limit                     592          251              227
Worst slew                                   1.45 ns      3.76 ns          3.01 ns
Capacitance violations                       1            14               8
===========================================  ===========  ===============  ================

Times are in ns, with failing endpoints in parentheses. The r06 column is the flow's own timing
of ``6_final.odb`` (sign-off read +0.035 ns setup and -0.001 ns hold on the same layout).

Run A mended hold, but its worst slews were new. The 28 buffers of ``repair_design``
drive new nets, which had no parasitics in the repair session (EST-0027, wire load models), so
they were sized for no wire. One of them set the worst ``clk_fabric`` path::

   0.14    2.50    2.20   10.77 ^ wire15586/X (sky130_fd_sc_hd__clkbuf_1)

Repeating ``repair_design`` on placement estimates in the same session, which cover every net,
turned the five worst of these buffers from clkbuf_1 into buf_2 and buf_4 (7 cells resized).

Run B
-----

Run B added the second ``repair_design`` and was otherwise the same. Its first route session
stopped on the same RESET_B pin after 132 s, and the second routed in 28 minutes: 14:36 to 0
markers, then an antenna round (43 nets, 328 diodes) and 9:56 to 0 markers again. The stage
took 33 minutes, and 13 antenna nets remained. Its figures on the re-extracted database are in
the table. Its worst slew, 3.01 ns at ``_36506_/Y``, is on a two-pin net that the ECO dropped
and that came back 461.6 um long instead of 20.3 um; why the router took that detour was not
found.

Not run or not checked
----------------------

* The sign-off command, ``make finish`` (the check then stopped it on antenna nets; it now stops
  only on route markers), the GDS, DRC and LVS of the
  ECO database, and the hand-off views.
* The 13 antenna nets. A second antenna round cannot add diodes to the SRAM input nets that
  already have one, so those need another cure (a jumper to met4, or a buffer next to the pin).
* The nets that the router moved have not been checked against the clock trunk layer rule.
