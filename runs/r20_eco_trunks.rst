r20: the ECO's trunk route completed
====================================

r19b (``r19_fixed_trunks.rst``) held the clock trunks FIXED after their own route and left 200
met1 and met2 segments over 2 um on trunk nets after the ECO, for three reasons: the ECO's trunk
route stopped on a reset pin without access point (``net12187`` on
``staging_weights[452]$_DFF_PN0_/RESET_B``) in every round; a route session that laid that net
from scratch with FIXED nets present crashed in the router's write-back, so r19b took the FIXED
nets as ROUTED there and the router laid 26 unchanged trunks again on met1 and met2; and the
ECO's new clock nets, routed with the rest, took 135 segments. r20 is the sixth attempt at the
DFM rule, on the branch ``fixed-trunks``.

Trials on r19b's first repaired database
----------------------------------------

Each trial ran ``flow/route_trunks.py`` on r19b's ``5_eco_1_repair.odb`` (6 trunk nets to route,
205 nets without wire held back, 36,641 routed nets held FIXED), 4 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - The router's pin access cleared first: every instance's pattern index set to -1, the
       masters' access points and the block's cleared (``reset_pin_access``)
     - stopped on DRT-1231 at the same reset pin after 2 minutes, as without the reset
   * - The same, with ``net12187`` held back without its wire (the second try of the trunk route)
     - the detailed route ran 10 iterations (680 s, 16 markers left) and wrote back without a
       crash; the antenna repair after it then crashed in ``GlobalRouter::mergeSegments``. 12
       nets were over the ratio, 11 of them nets that the route stage had left over it in
       ``4_route.odb`` (the ECO's own route repairs them), held FIXED and made special there

A routed database keeps the router's pin access, and the ECO's new and resized cells have none
(62 instances at index -1 in ``5_eco_1_repair.odb``, 86,236 with one). With that mixed set and
FIXED nets present the write-back crashed in r19 and in the fifth attempt's retry trial; with it
cleared, that trial and every ECO session since wrote back. The pin without access point has
another cause, which was not found. It stopped the first trunk route of rounds 1 and 2 in r19b
and in r20t below, each time with its net's wire in place, and no session in which that net
had no wire; in r20t's round 3, after round 2 had laid the net again from scratch, and in r20 it
did not stop.

Changes (a71beb1, branch ``fixed-trunks``)
------------------------------------------

* ``reset_pin_access`` (``flow/wire_type.tcl``) before every ECO route session and trunk route;
  the ECO's route sessions keep the FIXED trunks FIXED (r19b took them as ROUTED).
* The ECO's trunk route is tried up to ``TRUNK_ECO_TRIES`` (3) times, the net of a DRT-1231 pin
  held back without its wire in the next try; the round's route lays it from scratch.
* ``repair_antennas_beside_fixed`` sets the guides of the nets it makes special aside around
  the repair; the trunk route's antenna check counts only the nets it routes, and a trunk left
  over the ratio stays ROUTED.
* A trunk that ends in a marker of its route stays ROUTED, and the wire of each non-trunk net in
  such a marker is taken off, so that the round's route lays it again round the trunk.
* The ECO's clock split takes only the sinks of a net that also feeds cells passing the clock
  on, where none of those is over its limit.

r20t: the ECO onward on r19's routed database
---------------------------------------------

r20t is ``make THREADS=7 -o 3_cts.odb -o 4_1_grt.odb -o 4_2_trunks.odb -o 4_route.odb eco`` at
a71beb1 on a copy of r19b's build folder with the ECO results removed: a partial run, up to the
ECO.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Result
   * - 1 (48 min)
     - 2 clock nets over 0.75 ns at ss split (their loads are tree buffers and clock gates, which
       pass the clock on, so all loads were split), 210 nets to route
       again; trunk route try 1 stopped on DRT-1231 at the same reset pin, try 2 with that net
       held back routed the 6 trunks (4 in markers, left ROUTED; 7 held wires taken off); the
       round's route laid ``net12187`` from scratch with 1,694 FIXED trunks present: 0 markers,
       no crash (1,932 s), 0 antenna nets after one round (56 diodes)
   * - 2 (21 min)
     - 6 slew pins, 1 capacitance pin; ``clkdelay_clk_sample_207_net13250`` (flip-flop clock
       pins at 0.482 ns at ss) split; its trunk ended in a marker (5 held wires taken off);
       0 markers, 0 antenna nets
   * - 3 (25 min)
     - 2 slew pins, 1 capacitance pin; one of round 2's new nets (0.386 ns at ss) split again;
       0 markers, 0 antenna nets
   * - 4
     - nothing to repair

DFM trunk figure on r20t's ``5_eco.odb``: 36 segments over 2 um on 4 trunk nets (r19b: 200 on
33), all of them on trunks whose own route ended in a marker: ``clkslew_3_net15717`` 22,
``clkslew_4_net15718`` 8, ``clkdelay_clk_sample_207_net13250`` 3, ``clkslew_2_net15778`` 3.
No trunk that the ECO did not change was laid again.

Whole run r20
-------------

r20 is one ``SIGNOFF_ARGS=--record make signoff`` on 8 threads from an empty build folder, in a
clean clone of a71beb1 (branch ``fixed-trunks``) with the locked limits beside it, 157 minutes
(11:04 to 13:41), sharing the machine until 13:20 with r20t and the trial below (7 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to global route
     - 7 min
     - ``3_cts.odb`` and ``4_1_grt.odb`` byte for byte those of r19
   * - Trunk route (``4_2_trunks.odb``)
     - 2 min
     - 1,694 trunk nets FIXED, 0 markers; 4 trunk nets laid differently from r19 (the pin
       access reset in the L-guide session)
   * - Main route with its antenna round (``4_route.odb``)
     - 72 min
     - 156 markers left (r19: 25): 154 at SRAM ``din0`` pins of all eight banks (12 to 36 a
       bank), 150 of them against a met4 obstruction; 14 antenna nets; the ECO's route
       cleared them all
   * - ECO round 1
     - 50 min
     - extracted ``4_route``: setup +0.530 ns, hold -0.040 ns, 7 slew pins; 2 clock nets over
       0.75 ns split (4 buffers); 220 nets to route again; the trunk route needed one try (no
       pin without access point in this run): 6 trunks routed, 5 in markers left ROUTED, 10
       held wires taken off; route 0 markers, 0 antenna nets (2,392 s)
   * - ECO round 2
     - 6 min
     - 17 slew pins, one detoured net buffered (``_31590_``); 74 nets to route again; 0 markers,
       0 antenna nets
   * - ECO round 3
     - 1 min
     - nothing to repair (setup +0.370 ns, hold +0.050 ns on extracted ``5_eco_2``)
   * - Finish and hand-off views
     - 2 min
     - each view read back
   * - Sign-off command and own checks
     - 18 min
     - below

Sign-off (``tests/run_signoff.sh``):

.. code-block:: text

   SIGNOFF FAIL nerine_ccs (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
   scan       pass      45  tests/scan/run.sh build/flow/6_final.odb build/flow/scan_chains.json
   fourstate  pass       3  tests/fourstate/run.sh
   dfm        FAIL       7  ... Clock nets above the leaf buffers on met3 and met4: 14
   floorplan  pass      22  openroad -python -no_init -no_splash flow/check_floorplan.py ...

``rebuilt`` fails because the committed LEF and Liberty views were r16's (748 to 790 Liberty
entries differ per corner); ``record`` is not applicable because ``--record`` wrote the
figures. Every other check passes. r20's views and figures are committed in a4f9568, so that a
whole run at that commit can pass both.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r16 (release 1.0)
   * - Setup ``func`` at ss, ``clk_sample``
     - +0.227 ns (``req_data[8]`` to ``req_ready``)
     - +0.231 ns
   * - Setup ``func`` at ss, ``clk_fabric`` (output)
     - +0.743 ns (``u_config.data_addr[3]`` to ``ahb_hrdata[12]``)
     - +0.831 ns
   * - Setup ``shift`` at ss
     - +7.078 ns
     - +7.028 ns
   * - Hold at ff, ``func`` and ``shift``
     - +0.049 ns (``clk_sample``), +0.105 ns (``clk_fabric``)
     - +0.049 / +0.039 ns
   * - Port skew ``clk_sample``, ss / tt / ff (limit 0.5)
     - 0.336 / 0.168 / 0.097 ns
     - 0.364 / 0.179 / 0.102 ns
   * - Port skew ``clk_fabric``, ss / tt / ff (limit 0.75)
     - 0.351 / 0.183 / 0.126 ns
     - 0.441 / 0.237 / 0.150 ns
   * - Worst register clock pin slew at tt (limit 150)
     - 127.3 ps, 0 of 3,098 over
     - 126.3 ps
   * - Pins over slew or capacitance limits
     - 0
     - 0
   * - Antenna nets; diodes
     - 0; 1,876
     - 0; 1,845
   * - DRC, LVS, router checker
     - 0, clean, 0
     - 0, clean, 0
   * - Placed cells (without taps and fill); utilization
     - 40,050; 45.70%
     - 40,024; 45.70%
   * - Power; IR drop (estimates)
     - 123.4 mW; 0.071%
     - 123.2 mW; 0.071%
   * - DFM clock trunk row
     - **14 segments on 2 of 1,698 trunk nets, 66.8 um beyond pin access**
     - 3,048 on 1,474, 17,047 um

Worst paths, per clock and mode, from the sign-off command's reports:

.. code-block:: text

   func  ss setup clk_sample +0.227  req_data[8] (input port) -> req_ready$_DFF_PN0_
   func  ss setup clk_fabric +0.743  u_config.data_addr[3]$_DFF_P_ -> ahb_hrdata[12] (output port)
   func  ff hold  clk_sample +0.049  g_lane[3].u_lane.u_product_tree.g_level1[3].u_csa.g_column[4].u_compressor.in0$_DFF_P_ -> g_lane[0].u_lane.weights[112]$_DFF_P_
   func  ff hold  clk_fabric +0.105  staging_weights[470]$_DFF_PN0_ -> staging_weights[374]$_DFF_PN0_
   shift ss setup clk_sample +20.850 u_store.g_bank[7].u_bank.u_sram -> bank_data[250]$_DFF_P_
   shift ss setup clk_fabric +25.743 u_config.data_addr[3]$_DFF_P_ -> ahb_hrdata[12] (output port)
   shift ss setup (all groups) +7.078  rst_sample_n (input port) -> u_store.written[11]$_DFF_PN0_
   shift ff hold  as func

What is left of the trunk rule
------------------------------

The 14 segments lie on two nets, ``clkslew_3_net15717`` (11 segments, 60.1 um; the longest
18.87 um of met2) and ``clktop_clk_fabric_24_net13009`` (3, 6.6 um). Both are trunks that ECO
round 1 changed (a split clock net into clock gates and one of its new nets, 32 pins), whose
own route on met3 and met4 ended in a marker and which the round's route therefore laid with
the rest. Their markers in the trunk route were 24 (18 shorts, 6 spacing faults) on met1 to
met3 with 8 held nets. Three other trunks left in markers in that
round (``clktop_clk_sample_7``, ``clkslew_1``, ``clkslew_4``) ended without a segment over 2 um
once the held wires in their way had been taken off. Read from these markers, not proven: the
split places each new buffer at the centre of its half of the loads, among routed nets, and a
via stack down to a clock pin there finds wires of other nets in its way, which the round's
route then moves only where the trunk gives way.

Trunks laid on met1 or met2 routed again (e9e8db7)
--------------------------------------------------

After r20 (branch ``trunk-reroute``, a262992, rebased onto main as e9e8db7): a round's trunk
route also takes the wire off a trunk that an earlier round laid with met1 or met2 beyond pin
access and routes it again alone, and a round whose repair finds nothing still does this
(``eco.tcl`` then writes its input without fill as the round's repaired database).

* A first trial, one such round run by hand on r20t's final database before the fill removal
  was added: 4 trunks taken off, all 4 in markers again, 22 held wires taken off, routed clean
  (0 markers, 645 s); 36 to 17 segments, on 3 nets.
* r22t: ``make THREADS=7 -o ... eco`` at a262992 on a copy of r20's build folder (the ECO
  onward on r20's routed database). Round 1 as r20's (45 min); round 2 (20 min) repaired 17
  slew pins and took the wires off r20's two remaining trunks (``clktop_clk_fabric_24`` and
  ``clkslew_3``), which ended in markers again, with 10 held wires taken off; its route left
  0 markers and 0 antenna nets (974 s); round 3 had nothing to repair and no trunk on met1 or
  met2. **DFM trunk figure on its ``5_eco.odb``: 0 segments over 2 um.**

r21 is one ``make signoff`` at a4f9568 (r20's views committed) from an empty build folder in a
clean clone, 8 threads. It was stopped in ECO round 1, 84 minutes in, to give the machine to
r22: its ``3_cts.odb``, ``4_1_grt.odb``, ``4_2_trunks.odb``, ``4_route.odb`` and
``5_eco_1_repair.odb`` are byte for byte those of r20.

r22 is ``SIGNOFF_ARGS=--record make -o 3_cts.odb -o 4_1_grt.odb -o 4_2_trunks.odb -o
4_route.odb signoff`` at e9e8db7 on 8 threads, on a copy of r21's build folder without its ECO
results: the ECO, finish, hand-off and sign-off on the routed database that r20 and r21 both
built. It is a partial run, not a release run.

ECO: round 1 (41 min) byte for byte r20's (and r22t's, run on 7 threads); round 2 (16 min)
repaired 17 slew pins and routed again r20's two trunks left on met1 and met2, which ended in
markers, with 10 held wires taken off; 0 markers, 0 antenna nets; round 3 had nothing to
repair and no trunk on met1 or met2. ``5_eco_2.odb`` is byte for byte r22t's.

.. code-block:: text

   SIGNOFF FAIL nerine_ccs (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
   scan       pass      29  tests/scan/run.sh build/flow/6_final.odb build/flow/scan_chains.json
   fourstate  pass       2  tests/fourstate/run.sh
   dfm        pass       6  openroad -python -no_init -no_splash flow/dfm_table.py build/flow/6_final.odb ...
   floorplan  pass      20  openroad -python -no_init -no_splash flow/check_floorplan.py ...

``rebuilt`` fails because the committed views were r20's. Every other check of the command
passes, and **every row of the DFM table passes: 0 met1 or met2 segments over 2 um, 0.00 um of
met1 and met2 on the 1,698 trunk nets.** Setup ``func`` at ss +0.227 ns (``clk_sample``,
``req_data[8]`` to ``req_ready``) and +0.746 ns (``clk_fabric`` output to ``ahb_hrdata[12]``),
shift +7.078 ns; hold at ff +0.049 ns (``clk_sample``) and +0.097 ns (``clk_fabric``). Port
skew ss / tt / ff: ``clk_sample`` 0.337 / 0.168 / 0.097 ns, ``clk_fabric`` 0.363 / 0.191 /
0.131 ns. Worst register clock pin slew 127.3 ps at tt. 0 pins over slew or capacitance
limits, 0 antenna nets, DRC 0, LVS clean, router checker 0. 40,055 placed cells without taps
and fill, 45.70%, 123.4 mW and IR 0.071% (estimates).

r22's views and record figures are committed with the flow of e9e8db7. What the issue asks,
one ``make signoff`` from an empty build at a commit on main giving SIGNOFF PASS with every own
check passing, needs a whole run at that commit; r20, r21 and r22 show the stages up to
``5_eco_1_repair.odb`` repeat byte for byte, and the ECO repeats across thread counts, but that
run has not been made.
