r08: SRAM pin nets
==================

Run r08 took the design from placement to global route on 4 threads, on fa62941 with the
changes of this record. Placement took 3 minutes, the clock tree 1.5 and global route with
repair about 2. Detailed routing was not run, so every figure below is on global route
parasitics (``estimate_parasitics -global_routing``) at ss for setup and slew, with the
SRAM's typical-only view, so the SRAM paths are estimates.

Cause
-----

In r06 write data, address and control ran from the logic spine straight to the SRAM pins,
about 710 um at the median and up to 1,877 um on their guides, and the read data ran from
``dout1`` to the bank read registers. We measured these nets in ``4_route.odb`` against
their guides in ``4_1_grt.odb``. The detailed routes were not longer than the estimate:

.. list-table::
   :header-rows: 1

   * - Nets of r06
     - Count
     - Routed over guide length, median
     - Worst
   * - Into SRAM inputs
     - 456
     - 0.942
     - 1.124 (bank 5 ``addr0[2]``)
   * - From ``dout1``
     - 256
     - 0.744
     - 0.934
   * - All signal nets over 100 um
     - 6,250
     - 0.883
     - 1.175

The slews grew for two other reasons. First, repair ran before the antenna diodes went in,
and repair_antennas stacks diodes on a net that one diode does not mend (26 on one 510 um
net). Of the 285 input pins over 1.0 ns on the final global routes of r06, 247 were diode
pins and 12 SRAM pins. Second, extraction reads more than the estimate. For pins above 0.6 ns
on the global routes of r06, the SPEF of ``6_final`` gave a slew 1.04 times higher at the
median, 1.21 at the 95th percentile and 1.31 at the 99th.

Fix
---

* ``flow/sram_pins.tcl``, sourced in placement before ``repair_design``, gives each SRAM
  signal pin a driver of its own just outside the hard blockage along the macro edge: a
  buffer on every input, a buffer ahead of the loads of every ``dout1`` pin and a tie cell
  on every tied input (``web0``, ``wmask0``). Macros are found as block masters and clock
  pins from Liberty. The drivers are FIRM, and the short net at the pin is dont_touch.
* ``flow/route.tcl`` repairs slew and load with margins, and repairs slew again once the
  diodes are in. The FIRM cells that diode insertion sets PLACED are held FIRM again.
* ``flow/config.mk`` sets the margins from the figures above:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - From
   * - ``REPAIR_SLEW_MARGIN``
     - 21
     - worst SRAM net detour 1.124, squared (1.263), so 1 - 1/1.263. It also covers the 95th
       percentile of the SPEF to estimate ratio (1.21, 17%), not the 99th (1.31, 24%)
   * - ``REPAIR_CAP_MARGIN``
     - 11
     - the same detour, linear
   * - ``ANTENNA_MARGIN``
     - 20 (was 30)
     - 99th percentile of routed over guide length on one layer, for runs over 100 um: 1.25
       on met3 and at most 1.05 on met1, met2 and met4

From ``2_3_place.log`` and ``4_1_grt.log``::

   sram pins: 672 buffers (416 sky130_fd_sc_hd__buf_2, 176 sky130_fd_sc_hd__buf_8,
     37 sky130_fd_sc_hd__buf_6, 43 sky130_fd_sc_hd__buf_4), 40 tie cells, farthest driver 10.59 um from its pin
   [INFO RSZ-0034] Found 446 slew violations.
   [INFO RSZ-0038] Inserted 134 buffers in 134 nets.
   [INFO RSZ-0032] Inserted 105 hold buffers.
   [INFO RSZ-0034] Found 37 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 9 nets.
   global route overflow: 0 after the first route, 0 after repair

Two traps came up on the way. ``repair_design`` stops with RSZ-3006 when a net it buffers has
a dont_touch load, so the input buffers are not dont_touch. A ``dout1`` buffer that repair
upsized left its row as a FIRM cell (DPL-0033), so those buffers are dont_touch, and they get
their supply from ``global_connect`` before that, since it skips dont_touch cells.

Results
-------

Both columns were measured the same way on the written ``4_1_grt.odb`` of each run. Setup
and hold of the whole block are also given from the flow's ``4_1_grt_timing.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - r06
     - r08
   * - SRAM input pins, worst slew
     - 1.431 ns (bank 1 ``addr0[3]``)
     - 0.157 ns (bank 6 ``csb0``)
   * - SRAM input pins over 0.8 / 1.0 ns
     - 82 / 12
     - 0 / 0
   * - SRAM pin driver inputs, worst slew
     - none
     - 0.789 ns (bank 7 ``din0[10]``), 0 over 0.8 ns
   * - Input pins over 0.8 / 1.0 ns, whole block
     - 1,464 / 285 (860 / 247 diode pins)
     - 2 / 0 (two clock delay cells)
   * - ``dout1``, worst load (limit 27.56 fF)
     - 27.85 fF (bank 2 ``dout1[1]``)
     - 11.04 fF (bank 3 ``dout1[24]``)
   * - Setup WNS into SRAM inputs / out of ``dout1``
     - +6.237 / +0.545 ns
     - +6.228 / +2.030 ns
   * - Setup WNS, whole block (flow report)
     - +0.102 ns (+0.042)
     - +0.133 ns (+0.068)
   * - Hold WNS, whole block (flow report)
     - +0.002 ns at ff on a scheduler request flop (+0.041)
     - +0.009 ns at ss on bank 3 ``addr1[1]``, +0.02 at ff (+0.009)
   * - Overflow, first route / after repair
     - 0 / 0
     - 0 / 0
   * - Buffers added at global route
     - 121 and 115 for hold
     - 141 and 105 for hold
   * - Antenna diodes at global route
     - 4,099 (margin 30%)
     - 2,049 (margin 20%)
   * - Placed cells without taps (without diodes), utilization
     - 42,100 (38,001), 45.59%
     - 39,119 (37,070), 45.33%

The block is smaller by 931 cells without diodes, drivers included. Most of the difference
is in buf_6 (1,074 in r06, 192 in r08) and buf_4 (1,750 and 1,400). For r06 the slack was
measured again with the current scripts, which differ from the figures in its own reports
(in parentheses).

Antennas
--------

The router counted 975 violations in its first pass (444 after jumpers) and 1 in the last
(``4_1_grt_antenna.rpt``). A repair pass in a scratch session on each written database found:

.. list-table::
   :header-rows: 1

   * - Final global routes
     - At margin 0
     - At margin 20%
   * - r06
     - 3
     - 5
   * - r08
     - 0
     - 1

No SRAM pin net carries a diode now (r06: 1,393 diodes on 129 nets at the SRAM pins). Of the
2,049 diodes, 467 sit on 90 nets between the spine and the SRAM drivers and 1,582 on 361 other
nets. 155 nets hold five or more, up to 20 on ``_00393_``, a nand2_2 output that runs 510 um to
one flop, because each pass adds another diode where one is not enough. A buffer on such nets
would serve better. The routed check of r06 (25 nets after its antenna round, 14 of them into
SRAM pins at ratios up to 9,894 against 400) has no counterpart yet.

Checks and what was not run
---------------------------

``make check-floorplan`` on the new ``2_place.odb`` passed all 54 items. Every SRAM pin driver
was FIRM, on VPWR and VGND, and within 10.59 um of its pin in the written ``4_1_grt.odb``.

The new error exits were made to fail once each, in scratch sessions on a bad input:

* FLW-0060, a buffer in ``SRAM_PIN_BUFFERS`` that no Liberty holds,
* FLW-0062, an ``insert_buffer`` that hands back no new instance,
* FLW-0063, a netlist without macros,
* FLW-0023 in ``route.tcl``, a ``repair_antennas`` that prints no count.

FLW-0061 (a pin on no edge of its macro) was not, since no pin of this macro can be moved off
its edge.

Not run:

* Detailed routing, its antenna round, extraction and the sign-off command. The slew, load
  and antenna figures above are global route estimates, and the margins rest on r06's
  routes, whose SRAM nets no longer exist in this form. The antenna round of detailed
  routing takes ``ANTENNA_MARGIN`` too, so it now repairs at 20% where r06 used 30%.
* Any cover for the SPEF to estimate ratio above its 95th percentile, which the slew margin
  leaves open.
* Read registers and buffers for the south row in the lower spine. The ``dout1`` paths have
  2.0 ns of setup slack and 11 fF of load at most, so the figures do not ask for them.
