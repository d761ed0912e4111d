r17: clock trunks routed first on met3 and met4
===============================================

After the release the one miss left is the DFM rule that clock nets above the leaf buffers run
on met3 and met4. In r15 and r16 the trunk nets carry 3,048 met1 and met2 segments over 2 um.
Of the 1,698 trunk nets, 932 are hops along the balance's delay cell chains, 355 are one-load
hops between buffers or from a clock gate to its buffer, 410 feed two or more buffers, and
one feeds 29 clock gates. Most
hops are 2 to 10 um long, and the global route cells are 6.9 um wide, so a hop lies in one or
two cells whose guides include met1 and met2 for pin access. The detailed router takes one
layer range for all nets, and the clock range of ``set_routing_layers`` reaches only the global
route.

Trials on r15's global route
----------------------------

Each trial started from r15's ``4_1_grt.odb`` (7 threads on the cores that r16 left free).

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Trunk nets alone: every other net made special with its guides set aside, router
       layers met3 to met4
     - 1,694 trunk nets routed in 46 s, 0 um on li1, met1 and met2 (via stacks only), 3 met3
       shorts between four trunk nets where they cross band 2 at x 1,391 um
   * - Main route on that database, as ``route_detail.tcl`` does it
     - 30 iterations, 9 markers left at bank 6 ``din0`` pins; 723 trunk segments over 2 um
       (3,697 um beyond pin access), from trunks that the main route ripped up near markers
       and laid again
   * - Main route with each trunk route copied as special wire, to hold it fixed
     - the router's write-back stopped on a segmentation fault in
       ``dbITerm::setAccessPoint``, also with the access points cleared and also with the
       regular wires removed, so this is not used

The flow change is the first of these: ``flow/route_trunks.py`` is a stage between global and
detailed route that writes ``4_2_trunks.odb``, and the main route starts from it. It stands on
the branch ``trunks`` (f467484), which is not merged, for the reason below.

Whole run r17
-------------

r17 is one ``SIGNOFF_ARGS=--record make signoff`` on 8 threads from an empty build folder, in
a clean clone of f467484 with the locked limits beside it. It took 94 minutes: 8 from synthesis
to global route, 1 for the trunk route, 36 for the main route with its antenna round, 32.5 for
the ECO (four rounds, the last with nothing to repair), 1 for the finish and hand-off views, and
16 for the sign-off command and the own checks.

.. code-block:: text

   signoff    FAIL     744  SIGNOFF FAIL nerine_ccs (not signed off): 28 passed; failed: clocks, rebuilt
   scan       pass      44  tests/scan/run.sh build/flow/6_final.odb build/flow/scan_chains.json
   fourstate  pass       2  tests/fourstate/run.sh
   dfm        FAIL      12  openroad -python -no_init -no_splash flow/dfm_table.py build/flow/6_final.odb ...
   floorplan  pass      24  openroad -python -no_init -no_splash flow/check_floorplan.py ...

   FAIL  clocks       14 of 16 items passed, 205 s
           fail slew/func/tt_025C_1v80: 165.46 ps (at most 150), g_lane[0].u_lane.weights[296]$_DFF_P_/CLK; 8 of 3098 pins over

The rebuilt check fails because the committed views are those of r15 and r16. The main
route left 9 markers and 11 antenna nets, and the ECO cleared both in its first round.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (release)
     - r17 (trunks routed first)
   * - Trunk segments over 2 um on met1 and met2 (DFM table)
     - 3,048
     - 1,145
   * - Trunk met1 and met2 beyond pin access
     - 17,047 um
     - 6,964 um
   * - Worst register clock pin slew at tt (limit 150 ps)
     - 126.3 ps
     - 165.5 ps, 8 pins over
   * - Port skew at ss, worst clock
     - 0.441 ns
     - 0.328 ns
   * - Setup WNS ``func`` ss, ``clk_sample`` / ``clk_fabric`` output
     - +0.231 / +0.831 ns
     - +0.268 / +0.698 ns
   * - Hold WNS ff
     - +0.039 ns
     - +0.049 ns
   * - Placed cells, utilization
     - 40,024, 45.70%
     - 40,077, 45.71%
   * - Power (estimate)
     - 123.2 mW
     - 123.3 mW

The 8 slow clock pins share one leaf net, ``clkdelay_clk_sample_207_net13250`` (a clkbuf_8
driving 8 flip-flops of lane 0). In r16 it is 116 um of met1 and met2. In r17 the main route
laid it over 441 um, 276 um of it on met4, round the trunk wires and via stacks that were
already in place. The ECO splits a clock net only on its slew at ss (``ECO_CLOCK_SLEW``), which
this net does not reach, so nothing repaired it. Of the 1,145 remaining trunk segments most
are on trunks that the main route ripped up near its markers and laid again with the full
layer range. The two clock nets that the ECO splits in r16 were split again (1.03 and 0.84 ns
at ss), so their new trunk nets are routed by the ECO on all layers too.

The change trades the clock pin slew target for two thirds of the trunk miss, so it is not
merged. Next steps that follow from this run: a leaf split in the ECO on the clock pin slew at
tt, and trunks held fixed in the main route by a means that the router's write-back accepts.
