r19: clock trunks routed first and held FIXED
=============================================

The one miss of release 1.0 is the DFM rule that clock nets above the leaf buffers run on met3
and met4 (3,048 met1 and met2 segments over 2 um on trunk nets in r15 and r16). r17 routed the
trunk nets first and alone on met3 and met4, but the main route then ripped up trunks near its
markers and laid them again on met1 and met2 (1,145 segments), and a leaf net laid round the
trunk wires put 8 register clock pins over the 150 ps limit at tt. r19 is the fifth attempt: the
trunk wires are held FIXED after their own route, so that no later route moves them. It stands
on the branch ``fixed-trunks`` and is not merged, for the reason at the end.

The mechanism
-------------

The detailed router takes a net whose wire's first path has the type FIXED as fixed: it neither
rips it up nor writes it back. ``flow/wire_type.tcl`` lays a routed wire again op by op with
another type (``set_wire_type``) and compares the raw op streams, which may differ only in the
type bits of the path ops. On r16's final database 3,000 nets laid as FIXED and then as ROUTED
again gave a database byte for byte equal to the original. ``make check-wire-type`` runs it on
a small wire of its own and feeds the comparison a changed coordinate and a dropped op, which it
must refuse. While it was written, the check stopped (FLW-0121) on a wire with a junction, whose
first point the encoder lays by itself, which the decoder had given as a point of its own.

Trials on r17's global route
----------------------------

Each trial read r17's ``4_1_grt.odb``; r19's is byte for byte the same (the flow up to global
route did not change).

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - r17's trunk stage, 1,691 trunk nets then made FIXED (three of the four nets in its
       markers left ROUTED), main route as r17's
     - 3 markers after 30 iterations (9 in r17); 19 trunk segments over 2 um (186 um), the
       longest on a net left ROUTED; but 50 FIXED trunks had no wire after the antenna round
   * - The same main route for one iteration, in a session of its own
     - all 1,691 FIXED nets kept their wire
   * - The antenna round alone on that result
     - ``repair_antennas`` took the wire off two FIXED nets that were not among the 7 that
       ``check_antennas`` names (the repair's margin); the route after it stopped on DRT-1231
   * - A trunk net in a marker laid again in the same session, with wider guides
     - the router reported the markers of the wire that had been taken off, at the same places,
       while the database held the new wire, clear of them
   * - The same net on guides of an L (met3 along one pin's row, met4 up the other pin's column
       outside band 2), every other net held, in a session of its own
     - 0 markers

The router reads the design once a session. A net that was FIXED at the session's first route
stays fixed for it at every later route, and a wire taken off between them is still seen. So:

* the trunks get their antenna diodes in their own route, in up to ``TRUNK_ANTENNA_ROUNDS``
  rounds, while they are still ROUTED there (r19: 8 nets, then 25 trunks laid again after
  round 1 with 1 net left, 7 after round 2 with 0 left);
* every later ``repair_antennas`` runs with the FIXED nets made special, so that it neither
  checks nor repairs them (``check_antennas`` counted 106 of 113 nets with them special, the 7
  others being FIXED trunks);
* the two-pin trunk in most markers is laid again on L-shaped guides in a session of its own,
  and that session's markers decide which trunks become FIXED.

The ECO runs the same stage on the trunk nets that its repair changed, with every routed net
held FIXED, and splits a clock net whose flip-flop clock pins are over ``ECO_REG_CLOCK_SLEW``
(0.24 ns at ss) for the 150 ps limit at tt. On r17's final database the slew at ss over that at
tt ran from 1.50 to 1.72 on register clock pins; its 8 slow pins were at 282 ps at ss.

Whole run r19
-------------

r19 is one ``SIGNOFF_ARGS=--record make signoff`` on 8 threads from an empty build folder, in a
clean clone of 6ddd6c4 (branch ``fixed-trunks``) with the locked limits beside it. It stopped in
the first ECO round, 103 minutes in, without a sign-off verdict.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to global route
     - 8 min
     - as r17 (same flow)
   * - Trunk route (``4_2_trunks.odb``)
     - 3 min
     - 1,694 trunk nets routed on met3 and met4; 8 antenna nets, 0 after two rounds; 4 nets in
       3 met3 shorts at band 2 (x 1,391 um), mended by ``clktrunk_clk_sample_1_net13000`` on an
       L in its own session (0 markers); 1,694 trunk nets FIXED
   * - Main route with its antenna round (``4_route.odb``)
     - 75 min (r17: 36)
     - 25 markers left, 24 of them at the ``din0`` pins of banks 4 and 6 against the temporary
       met4 fences (r17: 9 at bank 6); 12 antenna nets; 151 nets in the antenna round, 1,694
       FIXED nets left out of it
   * - DFM trunk figure on ``4_route.odb``
     -
     - **0 met1 or met2 segments over 2 um, 0.00 um of met1 and met2 on 1,694 trunk nets**
       (r17 at the same stage: 1,055 segments; r16 final: 3,048)
   * - ECO round 1, repair
     - 1 min
     - extracted ``4_route``: setup +0.542 ns, hold -0.038 ns; 0 pins over the slew or
       capacitance limit; 2 clock nets over 0.75 ns at ss split behind 4 buffers (none over the
       flip-flop figure); 210 nets to route again
   * - ECO round 1, trunk route
     - 1 min
     - stopped on DRT-1231 at ``staging_weights[452]$_DFF_PN0_/RESET_B`` (net ``net12187``,
       not a trunk); the round went on with the trunks routed with the rest
   * - ECO round 1, route
     - 15 min
     - session 1 stopped on DRT-1231 at the same pin; session 2, with that net's wire taken off,
       routed for 14 minutes and then stopped on a segmentation fault in the router's write-back
       (``drt::io::Writer::updateDbAccessPoints``, ``dbITerm::setAccessPoint``); make stopped
       with code 139

Timing on global-route parasitics after the route stage: setup WNS +0.642 ns (``clk_sample``),
+1.918 ns (``clk_fabric``), hold WNS -0.024 ns (``clk_sample``, 7 endpoints, which the ECO
repairs on extracted parasitics). 39,923 placed cells without taps, 45.69%.

The same retry ran without a crash in r15 and r16, where no net was FIXED: each dropped one net
after DRT-1231 and routed it in a second session (1,904 and 1,985 s). A trunk route of that ECO
round with the net held back crashed in the same place after 10 minutes. No FIXED net lies within
1.5 um of that pin. What differs is the presence of FIXED nets in a session that routes a net
from scratch after DRT-1231.

After r19: the ECO onward (r19b)
--------------------------------

On the branch, after r19 (153f2ca):

* ``flow/eco_route.tcl`` takes every FIXED net as ROUTED in a session that routes a dropped net
  from scratch, and makes those that keep a wire FIXED again before it writes;
* ``flow/eco.sh`` tries the trunk route once and passes the net of a DRT-1231 pin to the
  round's route, since a retry with that net held back crashed in the same place after 10
  minutes;
* the trunk route has ``TRUNK_DRT_END_ITERATION`` (10) iterations, since in an ECO round its
  markers between held nets cannot be mended there (that retry ran 30 iterations for 20
  minutes).

r19b is ``make -o 4_route.odb -o 4_2_trunks.odb -o 4_1_grt.odb signoff`` at 153f2ca on a copy of
r19's build folder with the ECO results removed: the ECO, finish, hand-off and sign-off on r19's
routed database. It is a partial run, not a release run.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Result
   * - 1 (26 min)
     - 2 clock nets over 0.75 ns at ss split (4 buffers), 210 nets to route again; the trunk
       route stopped on DRT-1231 at ``staging_weights[452]$_DFF_PN0_/RESET_B`` again, so the
       round's route laid the dropped net from scratch with the 1,692 FIXED nets taken as
       ROUTED: 0 markers after 21 iterations, no crash, 0 antenna nets after one round;
       817 nets with a different wire, 668 of them moved by the router
   * - 2 (11 min)
     - 6 slew pins and 1 capacitance pin; ``clkdelay_clk_sample_207_net13250``, the lane 0 leaf
       net that r17 left at 165 ps at tt, at 0.477 ns at ss on its flip-flop pins, split by the
       new rule; the trunk route stopped at the same pin; 0 markers, 0 antenna nets
   * - 3
     - nothing to repair

DFM trunk figure after the ECO (``5_eco.odb``): **200 segments over 2 um on 33 of 1,699 trunk
nets, 1,509 um beyond pin access** (r16: 3,048 on 1,474 nets, 17,047 um). 135 of them are on
the four nets that round 1's clock splits created (``clkslew_1`` to ``clkslew_4``,
``clkslew_2_net15716`` alone 76 segments and 854 um), which the round's route laid on all
layers after the trunk route stopped; 8 are on the net that round 2 split; the rest are on
trunks that the ECO changed or that the router moved in round 1's session, where no net was
FIXED.

The cause of what is left is one pin: while ``net12187`` has a wire, its ``RESET_B`` pin on
``staging_weights[452]`` has no access point for the router, which stops the trunk route of
every ECO round. The next attempt has to route the ECO's new trunks on met3 and met4 round that
pin, for example by holding that net back without its wire in the trunk route and giving it
back afterwards, without the write-back crash that a held net caused here.

Not merged
----------

The flow on the branch reaches sign-off only with the ECO's route taking the trunks as ROUTED in
a retry session, and the DFM trunk row still fails (200 segments), so main keeps release 1.0's
flow.

r19b's sign-off run (``tests/run_signoff.sh``, about 16 minutes):

.. code-block:: text

   SIGNOFF FAIL nerine_ccs (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, faults
   scan       pass      43  tests/scan/run.sh build/flow/6_final.odb build/flow/scan_chains.json
   fourstate  pass       3  tests/fourstate/run.sh
   dfm        FAIL       7  ... Clock nets above the leaf buffers on met3 and met4: 200
   floorplan  pass      23  openroad -python -no_init -no_splash flow/check_floorplan.py ...

``rebuilt`` fails because the committed LEF and Liberty views are r16's. Every other check of the
command passes, clocks among them: worst register clock pin slew 128.2 ps at tt (r17: 165.5),
worst port skew 0.305 ns at ss. Setup ``func`` at ss +0.264 ns (``req_data[8]`` to
``req_ready``), output +0.703 ns (``u_config.data_addr[3]`` to ``ahb_hrdata[12]``), shift +7.07
ns; hold at ff +0.051 ns. Utilization 45.71%, power 123.3 mW (estimate). DRC and LVS pass.
