r12: long wires buffered at global route, ECO margins and clock net split
========================================================================

Run r12 is one ``SIGNOFF_ARGS=--record make signoff`` on 8 threads from an empty build folder,
in a clean checkout of commit b874474. It carried the fixes read from r10: wires over 700 um
buffered at global route and in the ECO, slew and load repaired in the ECO with a 10% margin on
extracted parasitics, clock nets over 0.75 ns at ss split in the ECO, up to three antenna rounds
in the ECO, and the diodes of every antenna round legalized with the padding. It took 115
minutes from synthesis to the end of the sign-off (synthesis to global route 12, detailed
route with its antenna round 57, extraction and ECO 24, finish and hand-off 5, sign-off command
and own checks 17). Run r11, the same flow as r10 from a clean checkout of 23cc09d on 7 threads, was stopped
in its ECO once r12 had passed global route.

Results
-------

Global route had no overflow, +0.336 ns setup and +0.027 ns hold, with 717 buffers on 626 long
nets. At 4_route the extracted slew was over 1.0 ns on 23 pins (102 in r10), all but four of
them the clock gates of one clock net. The detailed route ended at 0 violations and 13 antenna
nets. The ECO split two clock nets (1.044 and 0.818 ns), repaired 28 slew violations, buffered
18 long wires, inserted 59 hold buffers and routed 272 nets again. Its first route session
stopped on DRT-1231 (``staging_weights[433]`` ``RESET_B``), the second routed clean, and one
antenna round left 0 antenna nets.

The sign-off command gave SIGNOFF FAIL with 25 checks passed. Antenna, slack, clocks, DRC, LVS,
routing and IR passed. The failures were electrical (below), pending rows that no longer fail,
and the committed hand-off views (open, from r09). The scan shift simulation, the four-state
check and the floorplan check passed, and the DFM table failed only its clock trunk row.

.. list-table::
   :header-rows: 1

   * - Item (sign-off command unless noted)
     - r10
     - r12
   * - Setup WNS, func, ss
     - +0.186 ns
     - +0.243 ns (``req_data[8]`` to ``req_ready``)
   * - Hold WNS, ff (func and shift)
     - +0.050 ns
     - +0.019 ns (``staging_weights[135]`` to ``staging_weights[2]``, ``clk_fabric``)
   * - Port registers from the mean at ss, ``clk_sample`` / ``clk_fabric``
     - 0.316 / 0.124 ns
     - 0.365 / 0.440 ns (limits 0.5 and 0.75)
   * - Clock pin slew at tt
     - 126.1 ps
     - 126.8 ps (limit 150)
   * - Pins over 1.0 ns slew at ss
     - 67
     - 98, worst ``_34254_/B1`` 2.494 ns; 2 pins over their capacitance limit
   * - Antenna nets
     - 3
     - 0
   * - DFM padding row
     - 21 misses
     - 0 misses
   * - DFM clock trunk row
     - 3,122 segments
     - 3,063 segments
   * - Placed cells, utilization
     - 40,067, 45.49%
     - 40,027, 45.70%
   * - Power, IR drop (estimates, 4 mW per SRAM)
     - 121.7 mW, 0.071%
     - 123.3 mW, 0.071%

Worst paths, per clock and mode, from the sign-off command's reports:

.. code-block:: text

   func  ss setup clk_sample +0.243  req_data[8] (input port) -> req_ready$_DFF_PN0_
   func  ss setup clk_fabric +0.912  u_config.data_addr[3]$_DFF_P_ -> ahb_hrdata[12] (output port)
   func  ff hold  clk_sample +0.048  u_projection.g_digit[1].u_tree.g_level1[0].u_csa.g_column[0].u_compressor.in1$_DFF_P_
                                     -> g_lane[0].u_lane.weights[36]$_DFF_P_
   func  ff hold  clk_fabric +0.019  staging_weights[135]$_DFF_PN0_ -> staging_weights[2]$_DFF_PN0_
   shift ff hold  clk_sample +0.048  as func
   shift ff hold  clk_fabric +0.019  as func

Cause of the slew misses
------------------------

The pins over the limit sit on nets that the ECO routed again, in the north band over the
projection array. Their wires grew in the ECO: ``place11617`` (``buf_2``, 11 loads) drove 275 um
in 4_route and 1,481 um after the ECO (694 um of it on met4), and reached 2.49 ns. The net was
on the ECO's list because one of its loads changed, and the incremental global route of the
ECO gave it new guides that go round the full area (guide box 0.07 mm tall before, 0.38 mm
after). The detailed router followed them. The ECO's own figures could not see this, because
its repair ran before the route.

Fix
---

``flow/eco_guides.py`` runs after the repair. A net that the ECO routes again keeps its old
guides beside the new ones, so that the router can take the old way where it is still open,
and every other net keeps the guides that its wire was routed along. The dropped-net retry
after DRT-1231 no longer runs a global route, so that no guide changes there; the net is routed
from scratch along its own guides.

Trial of the fix on r12's routed database
-----------------------------------------

The ECO stage of commit 557f8d2 was run on r12's ``4_route.odb`` and its extraction in a
checkout of its own, on 6 threads, followed by the finish and
``signoff run --only electrical,antenna,clocks,slack,placement``. The repair was the same as in
r12 (272 nets to route again); ``eco_guides.py`` gave 126 of them their old guides beside the
new ones and found no untouched net with changed guides. The first route session stopped on
the same DRT-1231, the second routed clean in 3,077 s with two antenna rounds (19, then 2
nets, then 0). Slack, clocks, antennas and placement passed and the capacitance rows passed.
Slew still failed on 25 pins at ss, worst ``_31590_/A2`` 1.242 ns (98 pins and 2.494 ns in
r12), on nets of the ECO in the same area.

The nets left over the limit in the trial lie in the same place, the north band over the
projection array (about x 1,460 to 1,730 um, y 1,440 to 1,590 um), where global route was
congested in r03. Some are nets that the ECO changed, whose drivers it upsized
(``_31590_`` ``a22oi_2`` to ``a22oi_4``, whose net went from 184 um to 512 um); others it did not
touch, but the router ripped them up beside the new cells and laid them longer
(``staging_weights[392]``, ``sdfrtp_1``, 98 um before and 452 um after, 189 um of it on met4).
The next fix lies in that area's density or in a second repair on the ECO's own extraction,
and neither has been tried.
