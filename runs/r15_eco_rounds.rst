r14 and r15: the ECO in rounds, with detoured nets buffered
============================================================

After r13 the electrical check failed on 25 pins over 1.0 ns of slew at ss, all on six nets in
the north band over the projection array (the end of the r13 record). Reading r13's databases
showed what the single ECO round had done there:

.. code-block:: text

   net                   4_route.odb                      5_eco.odb (after the ECO)
   _26369_               184 um, driver _31590_ a22oi_2   512 um, driver a22oi_4, moved 33 um west
   staging_weights[392]   98 um                           452 um (its load _31590_ moved)
   staging_weights[424]   94 um                           400 um

The repair had upsized ``_31590_``; legalization moved the wider cell 33 um, and the detailed
router, working round the new cells in a full area, laid the nets at and behind it three to
five times longer than before. The ECO's own count on the extraction of its result, which now
runs at the start of every round (``sta::max_slew_violation_count`` at ss and ff), gave the
same 25 pins as the sign-off command.

Trials on r13's ECO database
----------------------------

Each trial ran the ECO scripts by hand on a copy of r13's build folder (6 threads for the
route), and counted the pins over the limit on the next round's extraction.

.. list-table::
   :header-rows: 1

   * - Round on r13's ``5_eco.odb``
     - Repair
     - Nets routed again, route time
     - Pins over 1.0 ns at ss after it
   * - Second round, repair as in r13
     - ``repair_design`` upsized the two flops (sdfrtp_1 to sdfrtp_2) and fixed the other
       nets; ``_31590_``, already the largest a22oi, and ``_34161_`` (o311ai_4, its output
       laid long with ten diodes) kept their slew
     - 27, 184 s
     - 15 on two nets: ``_26369_`` 1.13 ns, ``_02902_`` 1.03 ns
   * - Third round, with the detoured nets buffered
     - a buf_8 beside each of the two drivers
     - 6, 229 s
     - 0; setup +0.455 ns, hold +0.053 ns on the ECO's own timing
   * - Fourth round
     - nothing to repair (exit code 4)
     -
     -

``repair_design`` sizes its buffering on a Steiner estimate, so it saw a 70 um connection where
the router had laid 512 um, and left ``_26369_`` as it was ("4 nets repaired", no cell changed).
A net still over the limit on the extracted parasitics after ``repair_design`` is therefore a
routed detour, and a strong buffer beside its driver is the fix that does not depend on the
detour's path.

Flow change
-----------

``flow/eco.sh`` (a5f93ab, e644958) runs the ECO in rounds. Round 1 repairs ``4_route.odb``;
each later round extracts the routed result of the round before at ss and ff, and repairs and
routes again only what that extraction shows. A later round with no pin over a slew or
capacitance limit and no negative setup or hold slack changes nothing, and its input is the
result. ``ECO_ROUNDS`` is 4. In every round, a net that ``repair_design`` leaves over the slew
limit gets an ``ECO_DETOUR_BUFFER`` (buf_8) beside its driver (``eco<round>_detour_<n>``). The
first names of these buffers began with the stage name (``5_eco_2_detour_1``), which is no
Verilog name; the hand-off check ``handoff_read_timing`` stopped on the netlist with power
pins at that wire, and e644958 renamed them.

r14: the rounds on r13's routed database
----------------------------------------

r14 is e644958's flow from the ECO on, on a copy of r13's build folder: the flow is the same as
r13's up to ``4_route.odb``, and the rounds' round 1 repeated r13's ECO exactly (272 nets, the
same DRT-1231 retry, 960 nets with a different wire). Round 2 buffered ``_26369_`` and
``_02902_``, routed 31 nets again in one session of 389 s with 0 markers and 0 antenna nets,
and round 3 found nothing to repair (setup +0.448 ns, hold +0.047 ns on the ECO's timing).
Then ``make signoff`` ran the finish, the hand-off and the sign-off command. This is not a
whole run from an empty build folder, and the hand-off views in its commit were r13's.

The sign-off command gave SIGNOFF FAIL with 27 checks passed. Electrical passed every item
(0 pins over 1.0 ns at ss, capacitance, fanout) and failed only on its pending row, which had
nothing left under it; ``rebuilt`` failed on r13's views. The DFM table failed its clock trunk
row only (3,048 segments). r14's LEF and Liberty views were committed in d901292, with the
slew row taken out of ``signoff/pending``.

r15: one whole run
------------------

Run r15 is one ``SIGNOFF_ARGS=--record make signoff`` on 8 threads from an empty build folder,
in a clean checkout of commit d901292 (e644958's flow with r14's views). It took 114 minutes:
synthesis to global route 8, detailed route with its antenna round 45, ECO 46, finish and
hand-off 2, sign-off command 12 and own checks 1. ``4_route.odb`` came out byte for byte equal
to r13's, and the ECO repeated r14's: round 1 as r13's ECO (23 pins over the slew limit on
the extraction of ``4_route.odb``, 272 nets routed again, DRT-1231 once at
``staging_weights[433]`` ``RESET_B``, then 0 markers), round 2 with 25 pins before its repair,
``_26369_`` and ``_02902_`` buffered beside ``_31590_`` and ``_34161_``, 31 nets routed again in
422 s with 0 markers and 0 antenna nets, and round 3 with nothing to repair. Every figure of the
sign-off command's report equals r14's, and the rebuilt LEF and Liberty views equal those
committed from r14.

The sign-off command gave SIGNOFF PASS with 29 checks passed; lock, frozen, levels, faults and
record were not applicable (no copy of the locked limits stood beside the checkout, nothing is
frozen or levelled, no fault is listed, and ``--record`` wrote the figures rather than
comparing them). The scan shift simulation, the four-state check and the floorplan check
(58 items) passed; the DFM table failed its clock trunk row, so ``make signoff`` exited with an
error.

.. list-table::
   :header-rows: 1

   * - Item (sign-off command unless noted)
     - r13
     - r15
   * - Setup WNS, func, ss
     - +0.232 ns
     - +0.231 ns (``req_data[8]`` to ``req_ready``); ``clk_fabric`` +0.831 ns
   * - Hold WNS, ff (func and shift)
     - +0.042 ns
     - +0.039 ns (``clk_fabric``), +0.049 ns (``clk_sample``)
   * - Shift setup WNS, ss
     - +7.028 ns
     - +7.028 ns
   * - Port registers from the mean at ss / tt / ff, ``clk_sample``
     - 0.364 / 0.179 / 0.102 ns
     - 0.364 / 0.179 / 0.102 ns
   * - Port registers from the mean at ss / tt / ff, ``clk_fabric``
     - 0.384 / 0.222 / 0.140 ns
     - 0.441 / 0.237 / 0.150 ns
   * - Clock pin slew at tt
     - 126.3 ps
     - 126.3 ps (0 of 3,098 over 150 ps)
   * - Pins over 1.0 ns slew at ss
     - 25, worst 1.242 ns
     - 0
   * - Pins over their capacitance limit
     - 0
     - 0
   * - Antenna nets
     - 0
     - 0; 1,845 diodes: 1,399 at global route, 387 in the route stage, 59 in ECO round 1, none in round 2
   * - DFM clock trunk row
     - 3,048 segments
     - 3,048 segments on 1,474 of 1,698 trunk nets, 17,047 um beyond pin access
   * - Placed cells, utilization
     - 40,020, 45.70%
     - 40,024, 45.70%
   * - Power, IR drop (estimates, 4 mW per SRAM)
     - 123.2 mW, 0.071%
     - 123.2 mW, 0.071% (VGND), 0.064% (VPWR)

The ``clk_fabric`` port skew at ss rose by 57 ps: round 2 upsized ``staging_weights[424]``
(sdfrtp_1 to sdfrtp_2), whose legalization moved it 53 um, and its clock pin now sits at
3.936 ns against a mean of 3.494 ns (limit 0.75 ns).

Worst paths, per clock and mode, from the sign-off command's reports:

.. code-block:: text

   func  ss setup clk_sample +0.231  req_data[8] (input port) -> req_ready$_DFF_PN0_
   func  ss setup clk_fabric +0.831  u_config.data_addr[3]$_DFF_P_ -> ahb_hrdata[12] (output port)
   func  ff hold  clk_sample +0.049  u_scheduler.channel[2]$_DFF_P_ -> g_lane[3].u_lane.issue_channel[2]$_DFF_P_
   func  ff hold  clk_fabric +0.039  staging_weights[135]$_DFF_PN0_ -> staging_weights[2]$_DFF_PN0_
   shift ss setup clk_sample +20.868 u_store.g_bank[7].u_bank.u_sram -> bank_data[250]$_DFF_P_
   shift ss setup clk_fabric +25.831 u_config.data_addr[3]$_DFF_P_ -> ahb_hrdata[12] (output port)
   shift ss setup (all groups) +7.028
   shift ff hold  as func

Clock trunks
------------

The one miss left is the DFM rule that clock nets above the leaf buffers run on met3 and met4.
``flow/dfm_table.py`` on r15 counts 3,048 met1 and met2 segments over 2 um on 1,474 of the
1,698 trunk nets. Of them 1,436 are 2 to 4 um long, 922 are 4 to 6 um, and 26 are over 40 um;
1,724 are on met2 and 1,324 on met1. By driver: clkbuf_16 1,165, the balance's delay cells
(clkdlybuf4s25_1) 913, clkbuf_8 762, clock gates 190. The nets with most segments are the
ECO's clock split nets (``clkslew_1_net15715``: 63 segments to 19 clock gates) and the
designed top's nets into the gates (``clktop_clk_sample_12_net12996``: 40).

On a copy of r14's ``5_eco.odb``, the wires of these 1,474 nets were destroyed and the
detailed router was run with ``set_routing_layers -signal met3-met4 -clock met3-met4`` (the
``-bottom_routing_layer`` option of ``detailed_route`` is refused as deprecated, DRT-0509). It
left 18,825, 16,545 and 16,289 markers after its first three iterations, far from converging,
and was stopped; the reroute needs access to the cells' li1 and met1 pins, which that layer
range takes away. This is the third attempt after the stock tree (r06) and the designed tree
(r09 on). The row stays in ``signoff/pending``.

Release bars
------------

``signoff run signoff/nerine_ccs.toml --release`` on r15's build folder, in r15's checkout with
the locked limits placed beside it, gave SIGNOFF PASS with 31 checks passed (frozen, levels and
faults not applicable); lock and record passed, record against the ``runs/signoff.csv`` that
r15's ``--record`` had written, which is committed after the run. This is not yet the release:
release 1.0 needs one ``make signoff`` at the commit whose README names it.
