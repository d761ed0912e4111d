Runs
====

Each row is one run of the flow on the full design. Timing is at ss_100C_1v60 in ``func``
(SRAM on its typical-only view, so SRAM paths are estimates), hold at ff_n40C_1v95, both from
the last stage that the run reached: ideal clocks and placement parasitics for r01 and r02,
global route parasitics for r04 and r08, extracted parasitics in the sign-off runs of r06 and
later. DRC is the
detailed router's own count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_sample (ns)
     - WNS clk_fabric (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Placed cells
     - Utilization
   * - r01
     - fdc0cbb
     - detailed placement
     - -0.074
     - +1.428
     - -0.074
     - +0.067
     - not routed
     - not routed
     - 35,447
     - 44.75%
   * - r02
     - dd03271
     - detailed placement
     - +1.641
     - +1.428
     - 0.000
     - +0.067
     - not routed
     - not routed
     - 35,449
     - 44.75%
   * - r03
     - 07e8583 (floorplan before 456bcda)
     - global route, stopped
     - +1.007 (clock tree)
     - +1.194 (clock tree)
     - 0.000
     - +0.047 (clock tree)
     - 74
     - not routed
     - 37,626
     - 45.33%
   * - r04
     - 07e8583
     - detailed route, stopped
     - +0.796
     - +1.056
     - 0.000
     - -0.004
     - 0
     - about 690, not converging
     - 41,702
     - 45.56%
   * - r05
     - 07e8583, 30 iterations
     - detailed route, database lost
     - +0.796 (global route)
     - +1.056 (global route)
     - 0.000
     - -0.004 (global route)
     - 0
     - 1,377
     - not recorded
     - not recorded
   * - r06
     - dbb629e, sign-off at 3217582
     - GDS and sign-off (SIGNOFF FAIL)
     - +0.035
     - +1.641
     - 0.000
     - -0.001
     - 0
     - 0 (router checker), 0 DRC
     - 42,951
     - 45.63%
   * - r07
     - d8f6ebd
     - global route, stopped (EST-0104)
     - +1.318 (clock tree)
     - +1.902 (clock tree)
     - 0.000
     - +0.050 (clock tree)
     - 0
     - not routed
     - 37,380
     - not recorded
   * - r08
     - fa62941 with the SRAM pin drivers
     - global route
     - +0.133 (global route)
     - not recorded
     - 0.000
     - +0.009 (global route)
     - 0
     - not routed
     - 39,119
     - 45.33%
   * - r09
     - 729b745
     - GDS and sign-off (SIGNOFF FAIL)
     - +1.372
     - +1.206 (output to ``ahb_hrdata``)
     - 0.000
     - +0.002
     - 0
     - 0 (router checker), 0 DRC
     - 39,301
     - 45.37%
   * - r10
     - d1ac1f5 (route rerun on 12 threads, hand-off after 23cc09d's fix)
     - GDS and sign-off (SIGNOFF FAIL)
     - +0.186 (``req_data[8]`` to ``req_ready``)
     - +0.957 (output to ``ahb_hrdata``)
     - 0.000
     - +0.050
     - 0
     - 0 (router checker), 0 DRC
     - 40,067
     - 45.49%
   * - r11
     - 23cc09d, 7 threads
     - ECO route, stopped (superseded by r12)
     - +0.613 (routed, extracted, all groups)
     - not recorded
     - 0.000
     - -0.042 (routed, extracted, before the ECO)
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - r12
     - b874474
     - GDS and sign-off (SIGNOFF FAIL)
     - +0.243 (``req_data[8]`` to ``req_ready``)
     - +0.912 (output to ``ahb_hrdata``)
     - 0.000
     - +0.019
     - 0
     - 0 (router checker), 0 DRC
     - 40,027
     - 45.70%
   * - r13
     - 557f8d2
     - GDS and sign-off (SIGNOFF FAIL)
     - +0.232 (``req_data[8]`` to ``req_ready``)
     - +0.825 (output to ``ahb_hrdata``)
     - 0.000
     - +0.042
     - 0
     - 0 (router checker), 0 DRC
     - 40,020
     - 45.70%
   * - r14
     - e644958 (from r13's routed database)
     - ECO rounds, GDS and sign-off (SIGNOFF FAIL: r13's views, stale slew row)
     - +0.231 (``req_data[8]`` to ``req_ready``)
     - +0.831 (output to ``ahb_hrdata``)
     - 0.000
     - +0.039
     - 0
     - 0 (router checker), 0 DRC
     - 40,024
     - 45.70%
   * - r15
     - d901292
     - GDS and sign-off (SIGNOFF PASS)
     - +0.231 (``req_data[8]`` to ``req_ready``)
     - +0.831 (output to ``ahb_hrdata``)
     - 0.000
     - +0.039
     - 0
     - 0 (router checker), 0 DRC
     - 40,024
     - 45.70%
   * - r16
     - e0124e5 (``v1.0``)
     - GDS and sign-off (SIGNOFF PASS), release run
     - +0.231 (``req_data[8]`` to ``req_ready``)
     - +0.831 (output to ``ahb_hrdata``)
     - 0.000
     - +0.039
     - 0
     - 0 (router checker), 0 DRC
     - 40,024
     - 45.70%
   * - r17
     - f467484 (branch ``trunks``)
     - GDS and sign-off (SIGNOFF FAIL: clock pin slew at tt, rebuilt)
     - +0.268 (``req_data[4]`` to ``req_ready``)
     - +0.698 (output to ``ahb_hrdata``)
     - 0.000
     - +0.049
     - 0
     - 0 (router checker), 0 DRC
     - 40,077
     - 45.71%
   * - r19
     - 6ddd6c4 (branch ``fixed-trunks``, rebased as a0cade0)
     - first ECO round, stopped (router crash in its write-back)
     - +0.642 (global route parasitics after detailed route)
     - +1.918 (same)
     - 0.000
     - -0.024 (same; the ECO repairs it)
     - 0
     - 25 after the route stage
     - 39,923
     - 45.69%
   * - r19b
     - 153f2ca (branch ``fixed-trunks``, rebased as b3b8d4c), ECO onward on r19's routed database
     - GDS and sign-off (SIGNOFF FAIL: rebuilt)
     - +0.264 (``req_data[8]`` to ``req_ready``)
     - +0.703 (output to ``ahb_hrdata``)
     - 0.000
     - +0.051
     - 0
     - 0 (router checker), 0 DRC
     - 39,923 at the route stage
     - 45.71%
   * - r20t
     - a71beb1, ECO onward on r19's routed database, 7 threads
     - ECO (0 markers, 0 antenna nets; DFM trunk figure 36)
     - +0.387 (all clocks, extracted ``5_eco_3`` in round 4, ECO's own timing)
     -
     -
     - +0.050
     - 0
     - 0
     -
     -
   * - r20
     - a71beb1
     - GDS and sign-off (SIGNOFF FAIL: rebuilt; DFM trunk figure 14)
     - +0.227 (``req_data[8]`` to ``req_ready``)
     - +0.743 (output to ``ahb_hrdata``)
     - 0.000
     - +0.049
     - 0
     - 0 (router checker), 0 DRC
     - 40,050
     - 45.70%
   * - r21
     - a4f9568
     - ECO round 1, stopped (stages to ``5_eco_1_repair.odb`` byte for byte r20's)
     -
     -
     -
     -
     - 0
     -
     -
     -
   * - r22t
     - a262992 (branch ``trunk-reroute``), ECO onward on r20's routed database, 7 threads
     - ECO (0 markers, 0 antenna nets; DFM trunk figure 0)
     -
     -
     -
     -
     - 0
     - 0
     -
     -
   * - r22
     - e9e8db7, ECO onward on r21's routed database
     - GDS and sign-off (SIGNOFF FAIL: rebuilt; DFM table 10 of 10)
     - +0.227 (``req_data[8]`` to ``req_ready``)
     - +0.746 (output to ``ahb_hrdata``)
     - 0.000
     - +0.049
     - 0
     - 0 (router checker), 0 DRC
     - 40,055
     - 45.70%
   * - r23
     - 30deffa, one ``make signoff`` from an empty build folder
     - GDS and sign-off (SIGNOFF PASS, 31 checks; DFM table 10 of 10)
     - +0.227 (``req_data[8]`` to ``req_ready``)
     - +0.746 (output to ``ahb_hrdata``)
     - 0.000
     - +0.049
     - 0
     - 0 (router checker), 0 DRC
     - 40,055
     - 45.70%
   * - r24
     - 61ef1cd (``v1.1``)
     - GDS and sign-off (SIGNOFF PASS, 31 checks; DFM table 10 of 10), release run
     - +0.227 (``req_data[8]`` to ``req_ready``)
     - +0.746 (output to ``ahb_hrdata``)
     - 0.000
     - +0.049
     - 0
     - 0 (router checker), 0 DRC
     - 40,055
     - 45.70%
   * - r25
     - b2fb135; ECO round 2 continued at a4def1e, sign-off at a4def1e
     - GDS and sign-off (SIGNOFF PASS, 30 checks, lock not compared in that clone; own checks
       pass; release 1.1 rebuilt on a new machine, views and routed picture equal r23's)
     - +0.227 (``req_data[8]`` to ``req_ready``)
     - +0.746 (output to ``ahb_hrdata``)
     - 0.000
     - +0.049
     - 0
     - 0 (router checker), 0 DRC
     - 40,055
     - 45.70%
   * - r26a
     - 4f4f305
     - revision B inserted and repaired on a copy of r25's ``4_2_trunks.odb`` (trial)
     - +0.414 (global route estimates, before repair)
     - +1.084
     - 0.000
     - +0.004
     - 0 (GRT-0115 with the seeded placement)
     - not routed
     - 39,861
     - trial
   * - r26b
     - 930e873
     - revision B's ECO stage on a copy of r25's ``4_route.odb`` (trial), stopped in round 0's antenna repair
     - -7.416 (global route estimates, after round 0)
     - +1.092
     - -106.205
     - +0.004
     - congested (GRT-0115)
     - 1 marker after round 0's route, then SIGSEGV in its antenna repair
     - 40,266 (after round 0)
     - trial
   * - r26c
     - working tree before 654c960 (round 0 on global route estimates)
     - round 0 repaired on r26b's inserted database (trial)
     - +0.414 (global route estimates, after round 0)
     - +1.092
     - 0.000
     - +0.004
     - congested (GRT-0115)
     - not routed
     - 40,345 (after round 0)
     - trial
   * - r26d
     - working tree before 654c960 (without the congestion rounds; judged by ``flow/revb_spef.py`` afterwards)
     - revision B's ECO stage on a copy of r25's ``5_eco_1.odb`` to round 0's route (trial)
     - +0.483 (changed nets on global route estimates, kept nets extracted, after round 0)
     - +1.143
     - 0.000
     - +0.030
     - 16 in 13 tiles after insertion
     - 0 after round 0's route and its antenna round
     - 40,492 (after round 0)
     - trial
   * - r26e
     - working tree before 654c960
     - revision B's insertion on a copy of r25's ``5_eco_1.odb`` (trial)
     - not timed
     - not timed
     - not timed
     - not timed
     - 15 in 12 tiles, then 8 in 4 after the placement blockages
     - not routed
     - 40,356 (inserted)
     - trial
   * - r27
     - bb2392b, ``make signoff`` on r25's build folder
     - release 1.1 signed off again (SIGNOFF PASS, 31 checks); revision B stopped in its third
       repair round (three nets over the slew limit)
     - +0.377 (revision B, extracted round 1)
     - not read
     - 0.000
     - +0.048 (revision B, extracted round 1)
     - 4 in 4 tiles after insertion
     - 0 after round 1
     - not counted
     - not counted
   * - r28
     - e9b3101, ``make signoff`` on r25's build folder
     - release 1.1 signed off again (SIGNOFF PASS, 31 checks, own checks pass); revision B
       ended with the machine's time slot in ECO round 2's route, without a verdict
     - +0.380 (revision B, extracted round 0)
     - not read
     - 0.000
     - +0.048 (revision B, extracted round 0)
     - 4 in 4 tiles after insertion (in the insertion's session; 0 in a session of its own, r29c)
     - 90 markers after round 0's route, 2 after round 1's
     - not counted
     - not counted
   * - r29
     - 5ac5e37, ``make signoff`` from a clean clone on an empty build folder; revision B resumed
       at 7120ef9 (marker round), signed off at 7839b06
     - revision B: GDS and sign-off (SIGNOFF PASS, with frozen, equiv, goals, faults, rebuilt;
       own checks pass; DFM table 10 of 10); release 1.1's rebuild in its main route at the
       time of writing
     - +0.231 (``req_data[8]`` to ``req_ready``)
     - +0.746 (output to ``ahb_hrdata``)
     - 0.000
     - +0.048
     - 0 in a session of its own before round 0's route
     - 0 (router checker), 0 DRC
     - 40,450
     - 45.74%
   * - r29a
     - working tree after 345a953
     - revision B's insertion on r28's start, kept wires taken off across overflowing tiles (trial)
     - not timed
     - not timed
     - not timed
     - not timed
     - 12, 1, then 8 in the insertion's session; 8 in a session of its own
     - not routed
     - not counted
     - trial
   * - r29b
     - working tree after 345a953
     - as r29a, only local kept nets (trial)
     - not timed
     - not timed
     - not timed
     - not timed
     - 12, then 12 (a stale report) in the insertion's session; 0 in a session of its own
     - not routed
     - not counted
     - trial
   * - r29c
     - 345a953 scripts
     - global route of r28's inserted and repaired databases in sessions of their own
     - not timed
     - not timed
     - not timed
     - not timed
     - 0 on both (r28's insertion read 4)
     - not routed
     - not counted
     - check
   * - r30
     - 49604ef, separate clone and build folder
     - revision B's steps to round 0's route, stopped inside it and started again: make resumed
       at round 0's route
     - not read
     - not read
     - not read
     - not read
     - not read (before the global route step of 5ac5e37)
     - stopped in round 0's route
     - not counted
     - restart shown
   * - r31
     - 84cbf5b, ``make signoff`` from a clean clone on an empty build folder
     - revision B: GDS and sign-off (SIGNOFF PASS, 33 passed, ``record`` equal to r29's; own
       checks pass), every step's outputs equal to r29's; release 1.1's rebuild in its ECO
       rounds at the time of writing, its stages to the main route equal to r25's
     - +0.231 (``req_data[8]`` to ``req_ready``)
     - +0.746 (output to ``ahb_hrdata``)
     - 0.000
     - +0.048
     - 0 in a session of its own before round 0's route
     - 0 (router checker), 0 DRC
     - 40,450
     - 45.74%
   * - r32t
     - c5ccaa9's flow on 4 threads
     - revision C's insertion tried on release 1.1's final database, to GDS; 12 sign-off checks
       pass (``equiv`` against release 1.1's RTL with the mend), scan, floorplan and DFM pass
     - +0.226
     - not read
     - 0.000
     - +0.049
     - 0 in a session of its own before round 0's route
     - 0 (router checker), 0 DRC
     - not read
     - not read
   * - r32
     - 1bf7ffa (``make revb`` on an empty build folder), then c5ccaa9 and 3ae7d98 (``make
       signoff-revc`` with ``--record``)
     - revision C: GDS and sign-off (SIGNOFF PASS, 32 passed; own checks pass); release 1.2's
       database built again, its insertion and marker round equal to r29's
     - +0.231 (``req_data[8]`` to ``req_ready``)
     - +0.745 (output to ``ahb_hrdata``)
     - 0.000
     - +0.048
     - 0 in a session of its own before round 0's route
     - 0 (router checker), 0 DRC
     - 40,480
     - 45.75%

Step times
----------

Wall-clock minutes of ``make signoff``. r23 ran on 8 threads alone on its machine. r25 ran
release 1.1 alone on the present machine, with trials beside it for most of the run. r29 and
r31 ran release 1.1 on 8 threads and revision B on 7 side by side. r32 ran revision B and then
revision C on 7 threads, with the trial r32t on 4 and the bench work beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - r23, release 1.1
     - r25, release 1.1
     - r29, revision B
     - r31, revision B
     - r32, revision B
   * - Synthesis to global route (release 1.1), unpack and both syntheses (revision B)
     - 7
     - 22, to the trunk route
     - 1.3
     - 1.5
     - 1.6
   * - Clock trunk route (release 1.1), insertion (revision B)
     - 1.5
     - (above)
     - 12.2
     - 13.5
     - 12.8
   * - Detailed route with its antenna round (release 1.1), judgement and round 0's route (revision B)
     - 55.7
     - 192
     - 1.4 and 38.9
     - 1.6 and 49
     - 2.2 and 46.3
   * - ECO rounds
     - 51.3 (35.3, 15.3, round 3 nothing to repair)
     - 98, 39 and 1.3
     - 53.5 (route 51.1), 42 (route 40), 1.6 (nothing to repair)
     - 52.4 (route 49.9), 42.0 (route 39.7), 1.7 (nothing to repair)
     - 61.2 (route 58.9), 45.6 (route 43.5), 1.6 (nothing to repair)
   * - Marker round
     - none
     - none
     - 17.8 (resumed at 7120ef9)
     - 21.5
     - 20.1
   * - Finish and hand-off views
     - 1
     - 5
     - 5
     - 6.4
     - 5.9
   * - Sign-off command and own checks
     - 11
     - 22, the command alone
     - 39 at 7839b06 (35 for the command, the six faults 3.4 of them, 4 for the own checks)
     - 39.5 (35 for the command, the six faults 3.4 of them, 4.5 for the own checks)
     - revision C's: 33.8 (31 for the command, its four faults 2.1 of them, 2.8 for the own
       checks)
   * - Whole run
     - 127.5
     - over 300
     - not one run
     - 230 (revision B's side alone)
     - 197 for revision B; revision C's sources, synthesis and ECO 16, finish and hand-off 2.6

CI times
--------

``.ci/run`` from a clean clone with an empty HOME:

.. list-table::
   :header-rows: 1

   * - Commit
     - Threads, load
     - Seconds
     - Steps
   * - 61ef1cd (release 1.1)
     - 8, in the first minutes of r24
     - 272 (283 in an earlier run at release 1.1)
     - before revision B's steps
   * - bb69a8f, ``make test`` alone on an empty build folder
     - 4
     - 1,113 (183 for release 1.1's function checks, 192 for revision B's three steps, 643 for
       ``make ci-flow``)
     - 9
   * - e9b3101
     - 8, beside r28
     - about 780 (13 minutes)
     - 9
   * - ae88587
     - 8, beside a flow run
     - 939
     - 9
   * - 5ac5e37
     - 8, beside r29
     - 848
     - 11
   * - 7839b06
     - 8, beside r29
     - 1,029
     - 11
   * - 84cbf5b
     - 8, beside r29
     - 1,067
     - 11
   * - 4424cfd
     - 8, beside r31's release 1.1 side
     - 1,082
     - 11
   * - c5ccaa9
     - 8, beside r32's ``make revb``
     - 1,097
     - 13

The branch ``fixed-trunks`` was rebased onto main after r19b; the flow files of 6ddd6c4 and
153f2ca are those of a0cade0 and b3b8d4c.

Records: ``r01_first_placement.rst`` (LANES, outline, the scan output budget),
``r03_global_route_at_macro_edges.rst`` (clock tree, overflow at the macro edges),
``r05_detailed_route_at_sram_pins.rst`` (detailed route at the SRAM pins, GDS and the first
whole sign-off run, r04 to r06), ``r06_dfm_table.rst`` (the DFM table of r06, written by
``flow/dfm_table.py``), ``r06_eco_stage.rst`` (the ECO stage tried on the routed database of
r06), ``r07_designed_clock_tree.rst`` (the clock tree built from the floorplan),
``r08_sram_pin_nets.rst`` (drivers beside the SRAM pins, repair margins, antennas),
``r09_designed_tree_routed.rst`` (the first routed and signed-off run of both),
``r10_eco_stage_routed.rst`` (the ECO stage in a whole run),
``r12_long_wires_and_eco_margins.rst`` (long wires buffered at global route, the ECO's margins
and clock net split, the ECO's guides), ``r13_eco_guides.rst`` (the ECO with the routed guides
kept, in a whole run), ``r15_eco_rounds.rst`` (the ECO in rounds with detoured nets buffered:
the trials, r14 on r13's routed database and the whole run r15), ``r16_release.rst`` (the
release run of 1.0), ``r17_trunk_route.rst`` (clock trunks routed first on met3 and met4, a
trial kept on a branch), ``r19_fixed_trunks.rst`` (clock trunks held FIXED after their own
route, r19 and the ECO onward on its routed database, r19b, kept on a branch),
``r20_eco_trunks.rst`` (the ECO's trunk route completed: r20t on r19's routed database and the
whole run r20, the stopped run r21, and the reroute of trunks left on met1 and met2 with
r22t and r22), ``r23_closure.rst`` (one ``make signoff`` at 30deffa from an empty build
folder: SIGNOFF PASS with every own check passing; and r24, the release run of 1.1),
``r25_revb.rst`` (release 1.1 rebuilt on a new machine as r25, revision B's ECO stage
tried on its databases as r26a to r26e, the stopped ``make signoff`` r27 and the
``make signoff`` r28 that signs off release 1.1 again), ``r29_release_1_2.rst`` (release 1.1's
archive, revision B's ECO steps and the restart r30, the overflow before round 0's route with
r29a to r29c, the marker round, and r29, which signs off release 1.2 first),
``r31_release_1_2.rst`` (the release run of 1.2, and the mutants of the seed 2 draw),
``r32_release_1_3.rst`` (revision C: the bench cases, release 1.2's database built again, the
trial r32t on release 1.1's database, the ECO and its sign-off).
``signoff.csv`` holds the main figures as written by the sign-off command's ``--record``.
