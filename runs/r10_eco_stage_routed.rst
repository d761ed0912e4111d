r10: the ECO stage in a whole run
=================================

Run r10 was the first whole run with the routed ECO stage (``flow/eco.tcl``,
``flow/eco_route.sh``), the scan port buffers, a leaf slew limit of 0.20 ns at ss and the leaf
balance to the 99th percentile. It was built from commit d1ac1f5 in a checkout of its own, from
the synthesis, floorplan and global placement of r09 (same stage inputs). Placement, clock tree
and global route ran on 8 threads; detailed routing stopped once on a placement check after
fill (DPL-0033, fixed in d1ac1f5) and was rerun on 12 threads; the hand-off stopped on the
typical-corner extraction, which did not name its stage (fixed in 23cc09d), and was rerun on 8
threads, followed by the sign-off. Figures below are from that sign-off run
(``build/signoff/full/report.json``) and the flow's own reports.

Results
-------

Global route had no overflow, +0.332 ns setup and +0.039 ns hold after the balance (target
6.212 ns at ss, 316 delay cells). The detailed route ended at 0 violations with 19 antenna nets
after its round of diodes. The ECO stage read each corner's extraction of the routed database
(setup +0.613 ns, hold -0.042 ns at ff), inserted 44 hold buffers and one slew buffer, resized 7
cells, routed 105 nets again in one session (1,564 s, no DRT-1231 stop) and ended with 0 router
violations and 3 antenna nets after one more round of diodes.

The sign-off command gave SIGNOFF FAIL with 24 checks passed. Slack, clocks and capacitance
passed; the rows that failed under them only asked for pending rows to be removed.

.. list-table::
   :header-rows: 1

   * - Item (sign-off command unless noted)
     - r09
     - r10
   * - Setup WNS, func, ss
     - +1.206 ns
     - +0.186 ns (``req_data[8]`` to ``req_ready``); output to ``ahb_hrdata[12]`` +0.957 ns
   * - Hold WNS, ff (func and shift)
     - +0.002 ns
     - +0.050 ns
   * - Port registers from the mean at ss, ``clk_sample`` / ``clk_fabric``
     - 0.596 / 0.181 ns
     - 0.316 / 0.124 ns (limits 0.5 and 0.75); tt 0.166 / 0.080, ff 0.109 / 0.048
   * - Clock pin slew at tt
     - 169.1 ps, 36 pins over
     - 126.1 ps, 0 pins over (limit 150)
   * - Pins over 1.0 ns slew at ss
     - 49
     - 67, worst ``_30732_/C`` 1.151 ns
   * - Antenna nets
     - 11
     - 3 (worst ``net10471`` into a bank 1 ``din0[19]`` pin driver, 951.69 against 400 on met2)
   * - DFM clock trunk row (``flow/dfm_table.py``)
     - 2,346 segments
     - 3,122 segments, 17,838 um of met1 and met2 beyond pin access on 1,694 trunk nets
   * - DFM padding row (``flow/dfm_table.py``)
     - pass
     - 21 misses
   * - Placed cells, utilization
     - 39,301, 45.37%
     - 40,067, 45.49%
   * - Power, IR drop (estimates, 4 mW per SRAM)
     - 119.4 mW, 0.067%
     - 121.7 mW, 0.071%

Causes read from the routed database
------------------------------------

* Slew. At 4_route the extracted slews had 102 pins over 1.0 ns, and the ECO's repair saw only
  the nets whose estimate agreed. The pins that stayed over sit on 13 nets, none of which the
  ECO touched: their wires were the same in 4_route and 6_final, and the repair's estimate had
  them under the limit. Eleven are long nets that the global router laid on met1 and met2:
  bank 0's ``dout1[11]`` driver (``buf_8``) to ``_30732_`` runs 924 um on met1 and 738 um on met2
  (its guides were already on met1 and met2) and reaches 1.151 ns; the repeaters of the write
  data to banks 3 and 7 (``buf_4``, 1.1 mm on met1 and met2) reach 0.92 to 0.97 ns at their own
  outputs. Over the whole block the router laid 1,049 mm on met1 and 861 mm on met2 against
  515 mm on met3 and 102 mm on met4. One clock net, ``clktop_clk_sample_7_net12991`` (four tree
  buffers and 38 clock gates, guides on met3 and met4) was routed with 637 um of met1 and 976 um
  of met2 and reached the gates at 1.04 ns; ``repair_design`` leaves clock nets alone.
* Antennas. One round in the ECO took 19 nets to 3.
* Padding. The diodes of both antenna rounds went in beside padded cells (21 misses).
* Clock trunks. Of the 3,122 segments, 2,862 are 2 to 10 um long; 1,704 lie on the delay cell
  hops of the balance, 886 on the tree builder's local nets and 299 (3,956 um) on the designed
  top nets.

Fixes put into the next run (b874474)
-------------------------------------

* ``repair_design -max_wire_length`` 700 um at global route and in the ECO, whatever the
  estimate. A global route trial on r10's tree buffered 626 nets with 717 buffers, with no
  overflow, +0.336 ns setup and +0.027 ns hold.
* In the ECO: slew and load repaired with a 10% margin on the extracted parasitics, and a clock
  net over 0.75 ns at ss split behind two clock buffers (two nets on r10's routed database,
  1.042 and 0.817 ns).
* Up to three antenna rounds in the ECO.
* The diodes of each antenna round are legalized with every other cell locked, so that the
  padding holds; the legalization was seen to clear DPL-0011 on a diode placed against a padded
  cell.
