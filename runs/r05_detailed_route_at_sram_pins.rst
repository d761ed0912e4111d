r04 to r06: detailed route at the SRAM pins and the first full pass
===================================================================

Run r04 (07e8583) was the first detailed route, on the global route that passed its gate.
Run r05 repeated it with at most 30 iterations and the routed database kept with violations.
Run r06 (dbb629e) is the first pass from the synthesized netlist to GDS and the whole sign-off
run, after the fix below. All ran on 8 threads.

Violations that did not converge
--------------------------------

In r04 the router's count fell from 40,732 to about 700 by iteration 16 and then stood still::

   iterations 0-9    40732 31542 30802 10018 4406 2564 1871 1588 1350 1208
   iterations 10-20  1016 952 784 783 753 707 687 786 744 718 702

   Viol/Layer        met2   met4
   Metal Spacing        0    397
   NS Metal             0    270
   Short                1     34

All but one marker were on met4 at the SRAMs' long sides (x = 155.48, 572.02, 838.58, ...)::

   Short net:net15363 iterm:u_store.g_bank\[4\].u_bank.u_sram/dout0[8]  (155.48, 490.42) - (155.63, 490.80) met4
   NS Metal net:net15364  (155.48, 483.13) - (155.63, 483.32) met4
   Metal Spacing inst:u_store.g_bank\[6\].u_bank.u_sram net:net10451  (2620.70, 483.92) - (2620.93, 484.65) met4

The run was stopped at iteration 28. The macros are turned a quarter turn to fit between the
met4 bands, so the data, mask and some address pins (0.38 x 1.06 um on met4) lie on the long
vertical sides. The router offers these pins only same-layer access, since met5 is not a
signal layer and the macro's met3 obstruction lies 0.62 um inside the edge. On the west sides
it placed the access point on the macro edge and ran met4 along the edge to a via3, which
overlapped the pin by only 0.15 x 0.19 um (NS Metal) and crossed the unused ``dout0`` pins
(Short). On the east sides the access point lay 0.24 um inside the pin, and the same edge run
came within 0.23 um of the macro's met4 obstruction, where 0.4 um is needed. The macro width
is 0.24 um off the half-track grid, so no single position served both sides.

r05 kept the flow of r04 with at most 30 iterations and one antenna round. It ended at 1,377
violations and 15 antenna nets, and then lost its database: the layer check after it stopped on
``odb.dbWireShapeItr``, which this OpenROAD build no longer has, and make deleted the target::

   AttributeError: module 'odb' has no attribute 'dbWireShapeItr'. Did you mean: 'dbITermShapeItr'?
   make: *** Deleting file 'build/flow/4_route.odb'

Fixes
-----

* 5061351: each macro's long sides sit 0.12 um outside a met4 half track, with the edge pins
  centred on met3 tracks, and during detailed routing a 0.45 um met4 blockage outside each
  long side, open 0.5 um either side of every connected pin, leaves a via3 in the pin as the
  way in. The blockages are removed before the database is written. On one bank with its
  249 cells and the real bands and straps, the edge violations fell from 83 to 0.
* dbb629e: the layer check walks wires with ``dbWirePathItr`` and has a make rule of its own,
  so that a failing check never deletes the routed database.

r06
---

r06 took 12 minutes from synthesis to global route, 55 minutes of detailed routing with its
antenna round, and 8 minutes to GDS. The count now fell to 35, with 301 markers against the
temporary blockages until iteration 25. In about a third of the pins the router dropped the via
one met3 track off the pin centre, just outside the blockage opening::

   iterations 20-29  326 308 301 301 301 301 304 53 46 35
   antenna round 1: 152 nets
   after the antenna round  10258 4475 3843 1769 ... 72 66 66 35 35
   [WARNING FLW-0042] detailed route ends with 35 violations and 25 antenna nets

The layer check found clock trunk wire on met1 and met2 well beyond pin access::

   FAIL 829 trunk nets carry 8514.8 um outside met3-met4 beyond 2.0 um of their pins
   trunk wire outside met3-met4: clknet_1_0_0_net13918 692.0 um

Timing on the extracted parasitics of the flow's own finish step (sign-off's figures are in the
sign-off run below) met setup and missed hold by 15 ps on five request inputs::

   clk_sample             ss     setup       0.039      0.000        0      5127
   clk_sample             ff     hold       -0.015     -0.033        5      5127
   clk_sample   ss   2553 flops latency min 6.142 mean 6.558 max 8.056, spread 1.914 ns

The spread of the clock arrivals at ss grew from 0.70 ns after the tree (placement
parasitics) to 1.91 ns on the extracted wires, and the SRAM clock pins now arrive up to 0.83 ns
after the flop mean. The leaf balancing is done on placement estimates, which the routed
trunks, with their detours around the bands, exceed. The five hold misses are request inputs
(``req_data[33]`` to ``u_scheduler.bank[4]``) whose registers sit on late branches, so the
minimum input delay counted from the mean arrival leaves them 15 ps short.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
     - r06
   * - Detailed route violations
     - about 690 (stopped)
     - 1,377
     - 35
   * - Antenna nets after the route (check_antennas)
     - not reached
     - 15
     - 25
   * - Setup WNS at global route, clk_sample
     - +0.796 ns
     - +0.796 ns
     - +0.042 ns
   * - Setup WNS on extracted parasitics, clk_sample
     - not reached
     - not reached
     - +0.039 ns
   * - Hold WNS on extracted parasitics (ff)
     - not reached
     - not reached
     - -0.015 ns, 5 endpoints
   * - Antenna diodes
     - 3,735
     - not recorded
     - 4,950
   * - Cells without taps, utilization
     - 41,702, 45.56%
     - not recorded
     - 42,951, 45.63%

Sign-off run of r06
-------------------

``make signoff``'s script (``tests/run_signoff.sh``) ran the sign-off command on the r06
database with ``--record`` at commit 3217582, then the own checks. The command took 15 minutes,
most of it in DRC::

   SIGNOFF FAIL nerine_ccs (not signed off): 25 passed; failed: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

   FAIL  antenna   fail nets: 25 nets break an antenna rule: ... net10460 on met4 at
                   u_store.g_bank[7].u_bank.u_sram/din0[1] (ratio 3056.67, at most 400.00) ...
   FAIL  electrical  fail slew/func/ss_100C_1v60: 592 pins over; worst
                   u_store.g_bank[7].u_bank.u_sram/din0[10] 1.447 ns (at most 1)
                   fail capacitance/func/ss_100C_1v60: 1 pins over; worst
                   u_store.g_bank[1].u_bank.u_sram/dout1[2] 29.02 fF (at most 27.56)
   FAIL  slack     fail hold/func/ff_n40C_1v95: -0.000948 ns (at least 0),
                   u_projection.g_channel[6].u_booth.g_digit[2].triple[1]$_DFF_P_/Q to
                   u_projection.u_main_tree.u_upper.g_level1[2].u_csa.g_column[18].u_compressor.in0$_DFF_P_/D
   FAIL  clocks    fail port_skew/func/ss_100C_1v60/clk_sample: 1.0057 ns (at most 0.5), 4 of 336 port registers over
                   fail port_skew/func/ss_100C_1v60/clk_fabric: 0.90417 ns (at most 0.75), 1 of 545 port registers over
                   fail slew/func/tt_025C_1v80: 475.54 ps (at most 150), ahb_hreadyout$_DFF_PN1_/CLK; 538 of 3098 pins over

Routing (the router's checker afresh, with the temporary blockages gone), DRC, LVS, IR drop
and every logic and function check passed. The 35 markers that detailed routing left were all
against the temporary blockages, so none remains in the layout. Worst paths:

.. code-block:: text

   func ss_100C_1v60 setup
      Startpoint: req_data[4] (input port clocked by clk_sample)
      Endpoint: req_ready$_DFF_PN0_
      slack +0.0350 ns
   func ss_100C_1v60 setup (SRAM read, an estimate on the typical-only view)
      Startpoint: u_store.g_bank[0].u_bank.u_sram (falling edge-triggered flip-flop clocked by clk_sample)
      Endpoint: bank_data[10]$_DFF_P_
      slack +0.4523 ns
   func and shift ff_n40C_1v95 hold
      Startpoint: u_projection.g_channel[6].u_booth.g_digit[2].triple[1]$_DFF_P_
      Endpoint: u_projection.u_main_tree.u_upper.g_level1[2].u_csa.g_column[18].u_compressor.in0$_DFF_P_
      slack -0.0009 ns

Main figures (the run's ``--record`` wrote them to ``runs/signoff.csv``): power 120.9 mW (67.7
of it in the SRAMs, from their Liberty and 4 mW each), IR drop 0.07% on each rail (both
estimates), clock latency 6.25 ns and clock skew 1.82 ns at ss, wire 2,536 mm.

Own checks: the scan shift simulation (8 chains, flush and pattern) and the four-state check
passed. The DFM table (``r06_dfm_table.rst``) failed one rule, clock trunks on met3 and met4.
The floorplan check stopped in its scan group (``TypeError``) because its clock trace did not
pass ``clkdlybuf4s25_1`` delay cells; after that fix it passed all 54 items on the same
database. Each miss is in ``signoff/pending``.

Not done in r06: an ECO round on the routed database, and a clock tree balanced on routed
parasitics. The hold miss, the SRAM input slew, the antenna nets and the clock spread are the
work for them.
