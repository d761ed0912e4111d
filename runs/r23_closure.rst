r23 and r24: one make signoff at 30deffa, SIGNOFF PASS with every own check, and release 1.1
==============================================================================================

r23 is one ``make signoff`` on 8 threads from an empty build folder, in a clean clone of
30deffa (main) with the locked limits beside it, so that the lock check had something to
compare. It was run without ``--record``, so the record check compared its figures with
``runs/signoff.csv`` as committed from r22, and the rebuilt check compared its LEF and Liberty
views with r22's as committed. The run's own output (``make.out``) was written into the root of
the clone, which is why the summary reads "30deffa with local changes". No tracked file
differed. The machine ran nothing else until its sign-off command had ended.

.. code-block:: text

   nerine_ccs sign-off on build/flow/6_final, commit 30deffa with local changes, 2026-12-25 19:16 UTC

   part       result      s  note
   signoff    pass     554  SIGNOFF PASS nerine_ccs: 31 passed; not applicable: frozen, levels, faults
   scan       pass      28  tests/scan/run.sh build/flow/6_final.odb build/flow/scan_chains.json
   fourstate  pass       1  tests/fourstate/run.sh
   dfm        pass       7  openroad -python -no_init -no_splash flow/dfm_table.py build/flow/6_final.odb ...
   floorplan  pass      18  openroad -python -no_init -no_splash flow/check_floorplan.py ...

   5 of 5 parts passed

The sign-off command passed all 31 checks that had something to judge, ``rebuilt``, ``record``
and ``lock`` among them (frozen, levels and faults not applicable: nothing is frozen or
levelled and no fault is listed). The scan shift simulation (8 chains of 364 to 545 bits, 553
flush and 553 random bits each), the four-state check, the floorplan check and all ten rows of
the DFM table pass, the clock trunk row among them: **0 met1 or met2 segments over 2 um, 0.00
um of met1 and met2 on the 1,698 trunk nets** (release 1.0: 3,048 on 1,474). The make target
exited 0. ``signoff/pending`` is empty from the commit after this run.

Equal to r20 and r22
--------------------

``3_cts.odb``, ``4_1_grt.odb`` and ``4_2_trunks.odb`` are byte for byte those of r20 (a71beb1,
whole run); ``4_route.odb``, ``5_eco_1_repair.odb``, ``5_eco_1_trunks.odb``, ``5_eco.odb`` and
``6_final.odb`` are byte for byte those of r22 (the ECO onward at e9e8db7, whose flow is
30deffa's, on the routed database that r20 and r21 built). The routed picture and the LEF equal
the committed ones. Of the 92 figures in the sign-off command's report only the RTL simulation
time differs from r22's (1.448 s in r22, 1.454 s in r23).

Figures
-------

From the sign-off command's report (``build/signoff/full/report.json``) and its timing reports,
except the diodes, counted on each stage's database, and the DFM table (``flow/dfm_table.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
   * - Setup ``func`` at ss, ``clk_sample``
     - +0.227 ns (``req_data[8]`` to ``req_ready``)
   * - Setup ``func`` at ss, ``clk_fabric``
     - +0.746 ns (``u_config.data_addr[3]`` to ``ahb_hrdata[12]``)
   * - Setup ``shift`` at ss, all groups
     - +7.078 ns (``clk_sample`` +20.850, ``clk_fabric`` +25.746)
   * - Hold at ff, ``func`` and ``shift``
     - +0.049 ns (``clk_sample``), +0.097 ns (``clk_fabric``)
   * - Port skew ss / tt / ff, ``clk_sample`` (limit 0.5 ns)
     - 0.337 / 0.168 / 0.097 ns
   * - Port skew ss / tt / ff, ``clk_fabric`` (limit 0.75 ns)
     - 0.363 / 0.191 / 0.131 ns
   * - Worst register clock pin slew at tt (limit 150 ps)
     - 127.3 ps, 0 of 3,098 pins over
   * - Pins over slew or capacitance limits, any corner
     - 0
   * - Antenna nets; diodes
     - 0; 1,881 (1,399 at global route, 32 in the trunk route, 406 in the main route, 39 in
       ECO round 1, 5 in round 2)
   * - DRC, LVS, router checker
     - 0 (SRAM inside not checked, density not checked), clean, 0
   * - Placed cells (without taps and fill); utilization
     - 40,055; 45.70%
   * - Power; IR drop (estimates: the SRAM at 4 mW per macro)
     - 123.4 mW; 0.071% on VGND
   * - DFM table
     - 10 of 10 rows pass

Worst paths, per clock and mode, from the sign-off command's reports (``setup.rpt`` at ss and
``hold.rpt`` at ff of each mode):

.. code-block:: text

   func  ss setup clk_sample +0.227  req_data[8] (input port) -> req_ready$_DFF_PN0_
   func  ss setup clk_fabric +0.746  u_config.data_addr[3]$_DFF_P_ -> ahb_hrdata[12] (output port)
   func  ff hold  clk_sample +0.049  g_lane[3].u_lane.u_product_tree.g_level1[3].u_csa.g_column[4].u_compressor.in0$_DFF_P_ -> g_lane[0].u_lane.weights[112]$_DFF_P_
   func  ff hold  clk_fabric +0.097  staging_weights[470]$_DFF_PN0_ -> staging_weights[374]$_DFF_PN0_
   shift ss setup clk_sample +20.850 u_store.g_bank[7].u_bank.u_sram -> bank_data[250]$_DFF_P_
   shift ss setup clk_fabric +25.746 u_config.data_addr[3]$_DFF_P_ -> ahb_hrdata[12] (output port)
   shift ss setup (path delay) +7.078  rst_sample_n (input port) -> u_store.written[11]$_DFF_PN0_
   shift ff hold  clk_sample +0.049  as func
   shift ff hold  clk_fabric +0.097  as func

Run times
---------

From the file times of each stage's database, in minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis to global route (``4_1_grt.odb``)
     - 7
   * - Clock trunk route (``4_2_trunks.odb``)
     - 1.5
   * - Main detailed route with its antenna round (``4_route.odb``)
     - 55.7
   * - ECO: round 1 (35.3), round 2 (15.3), round 3 (0.7, nothing to repair)
     - 51.3
   * - Finish and hand-off views
     - 1
   * - Sign-off command and own checks
     - 11
   * - Whole run (17:08:33 to 19:16)
     - 127.5

Release bars
------------

``signoff run signoff/nerine_ccs.toml --release -j 8 --out build/signoff/release`` on r23's
build folder, after the run, gave SIGNOFF PASS with 31 checks passed (frozen, levels and
faults not applicable); no bar was refused and nothing was open. Its last line:

.. code-block:: text

   SIGNOFF PASS nerine_ccs: 31 passed; not applicable: frozen, levels, faults

r24: release run of 1.1
-----------------------

Release 1.1 is commit 61ef1cd, tagged ``v1.1``. Its README names the release and gives r23's
figures; since 30deffa only documents, run records and the (now empty) pending list changed.
r24 is the release run: one ``make signoff`` on 8 threads from an empty build folder, in a
clean clone checked out at ``v1.1`` with the locked limits beside it, without ``--record``, the
machine running nothing else after the first 5 minutes (the CI check of 61ef1cd, 272 s). Its
output (``make.out``) was written into the root of the clone, hence "with local changes"; no
tracked file differed.

.. code-block:: text

   nerine_ccs sign-off on build/flow/6_final, commit 61ef1cd with local changes, 2026-12-25 21:40 UTC

   part       result      s  note
   signoff    pass     556  SIGNOFF PASS nerine_ccs: 31 passed; not applicable: frozen, levels, faults
   scan       pass      29  tests/scan/run.sh build/flow/6_final.odb build/flow/scan_chains.json
   fourstate  pass       2  tests/fourstate/run.sh
   dfm        pass       6  openroad -python -no_init -no_splash flow/dfm_table.py build/flow/6_final.odb ...
   floorplan  pass      19  openroad -python -no_init -no_splash flow/check_floorplan.py ...

   5 of 5 parts passed

``3_cts.odb``, ``4_1_grt.odb``, ``4_2_trunks.odb``, ``4_route.odb``, ``5_eco.odb`` and
``6_final.odb`` are byte for byte r23's, and the routed picture equals the committed one. Of the
92 figures in the sign-off command's report only the RTL simulation time differs (1.454 s in
r23, 1.516 s in r24), so every figure above holds for r24. The whole run took 126.5 minutes
(synthesis to global route 6, trunk route 1.4, main route 55.7, ECO 51.3 in rounds of 35.2,
15.5 and 0.7, finish and hand-off views 1, sign-off command and own checks 11.2).

``signoff run signoff/nerine_ccs.toml --release -j 8 --out build/signoff/release`` on r24's
build folder gave SIGNOFF PASS with 31 checks passed (frozen, levels and faults not
applicable); no bar was refused and nothing was open.
