r13: the ECO with the routed guides kept
========================================

Run r13 is one ``SIGNOFF_ARGS=--record make signoff`` on 8 threads from an empty build folder,
in a clean checkout of commit 557f8d2: the flow of r12 with ``flow/eco_guides.py`` after the
ECO's repair and no global route in the retry after DRT-1231. It took 131 minutes (synthesis
to global route 11, detailed route with its antenna round 72 while other jobs shared the
machine, extraction and ECO 34, finish and hand-off 2, sign-off command and own checks 12).

Up to the routed database r13 repeated r12 exactly: the same balance target, the same buffer
counts, and the detailed router's marker counts equal in every iteration. The ECO repaired the
same 272 nets; ``eco_guides.py`` gave 126 of them their old guides beside the new ones and
found no other net with changed guides. The first route session stopped on DRT-1231 at
``staging_weights[433]`` ``RESET_B`` as in r12, and the second routed clean in 1,754 s with 0
antenna nets left. The wire comparison (960 nets with a different wire, 186 dropped by the
ECO, 774 moved around them) equals that of the trial on r12's routed database.

The sign-off command gave SIGNOFF FAIL with 27 checks passed.

.. list-table::
   :header-rows: 1

   * - Item (sign-off command unless noted)
     - r12
     - r13
   * - Setup WNS, func, ss
     - +0.243 ns
     - +0.232 ns (``req_data[8]`` to ``req_ready``); ``clk_fabric`` +0.825 ns
   * - Hold WNS, ff (func and shift)
     - +0.019 ns
     - +0.042 ns (``clk_fabric``), +0.049 ns (``clk_sample``)
   * - Port registers from the mean at ss, ``clk_sample`` / ``clk_fabric``
     - 0.365 / 0.440 ns
     - 0.364 / 0.384 ns
   * - Clock pin slew at tt
     - 126.8 ps
     - 126.3 ps
   * - Pins over 1.0 ns slew at ss
     - 98, worst 2.494 ns
     - 25, worst ``_31590_/A2`` 1.242 ns
   * - Pins over their capacitance limit at ss
     - 2
     - 0
   * - Antenna nets
     - 0
     - 0
   * - DFM clock trunk row
     - 3,063 segments
     - 3,048 segments
   * - Placed cells, utilization
     - 40,027, 45.70%
     - 40,020, 45.70%
   * - Power, IR drop (estimates, 4 mW per SRAM)
     - 123.3 mW, 0.071%
     - 123.2 mW, 0.071%

Worst paths, per clock and mode, from the sign-off command's reports:

.. code-block:: text

   func  ss setup clk_sample +0.232  req_data[8] (input port) -> req_ready$_DFF_PN0_
   func  ss setup clk_fabric +0.825  u_config.data_addr[3]$_DFF_P_ -> ahb_hrdata[12] (output port)
   func  ff hold  clk_sample +0.049  u_scheduler.channel[2]$_DFF_P_ -> g_lane[3].u_lane.issue_channel[2]$_DFF_P_
   func  ff hold  clk_fabric +0.042  staging_weights[135]$_DFF_PN0_ -> staging_weights[2]$_DFF_PN0_
   shift ss setup (all groups) +7.028
   shift ff hold  as func

The ``rebuilt`` check failed on the three Liberty views, since the commit held r12's (the LEF
abstract was equal). r13's views and its ``runs/signoff.csv`` are committed after it. The
electrical misses and their place are described at the end of the r12 record; the scan shift
simulation, the four-state check and the floorplan check passed, and the DFM table failed its
clock trunk row only.

After the views and the record were committed (59da79e), ``signoff run --only
rebuilt,record,electrical,antenna,clocks,slack`` on r13's build folder gave SIGNOFF PARTIAL:
rebuilt, record, antenna, clocks and slack passed, and electrical was open on its pending row.
This was a partial run on r13's database, not a whole run of that commit.
