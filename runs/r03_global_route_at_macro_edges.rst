r03 and r04: clock tree and global route
========================================

Run r03 took the placed design of r02 through the clock tree and global route with the
back-end scripts of 07e8583, on the floorplan before 456bcda. Run r04 is the same after the
floorplan fix of 456bcda. Both ran on 8 threads; placement took 4 minutes, the clock tree 2
and global route with repair about 8 (r04).

Clock tree
----------

The tree builder left 1.2 ns of spread at ss across ``clk_sample`` before leaf balancing::

   4.77         network latency g_lane[0].u_lane.weights[318]$_DFF_P_/CLK
           5.98 network latency u_projection.g_channel[1].u_booth.g_digit[0].select_single$_DFF_P_/CLK

Balancing added 642 delay cells to ``clk_sample`` and 104 to ``clk_fabric``. After it, the 2,553
sample flops arrive between 5.28 and 5.98 ns at ss (mean 5.46 ns) and the SRAM clock pins
within -0.15 to +0.18 ns of that mean. Both runs met setup and hold after the tree (table
below), with placement parasitics.

Global route overflow
---------------------

r03 stopped in global route. The first route left 63 overflows, the second, after 62 trunk
nets were split at band crossings, 74, and the incremental route after repair then gave up::

   Total          2808049        361209           12.86%             3 /  2 / 63
   global route overflow: 74
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report named the same eleven gcells in both routes, all in the row from y =
731.4 to 738.3 um over the two inner columns of the lower macro row::

   violation type: Vertical congestion
   comment: capacity:0 usage:1 overflow:1
   bbox = (1193.7000, 731.4000) - (1200.6000, 738.3000) on Layer -

The lower macros end at y = 732.2 um, 0.8 um into that gcell row. Global route blocks every
met2 and met4 track of a gcell that a macro obstruction touches, so the gcell has no vertical
capacity at all, while repair buffers sat in the cell row at y = 735.5 um inside it. Average
usage was only 12.9%, so the overflow was local and not a shortage of tracks.

Fix (456bcda): hard placement blockages cover each gcell that straddles a macro edge, from the
edge to the next gcell boundary, and the 366 taps under them are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Setup WNS after the tree, clk_sample / clk_fabric (ss)
     - +1.007 / +1.194 ns
     - +1.044 / +2.030 ns
   * - Hold WNS after the tree (ff)
     - +0.047 ns
     - +0.051 ns
   * - Global route overflow, first route
     - 63
     - 0
   * - Global route overflow after repair
     - stopped (GRT-0232)
     - 0
   * - Setup WNS at global route, clk_sample / clk_fabric
     - not reached
     - +0.796 / +1.056 ns
   * - Hold WNS at global route (ff)
     - not reached
     - -0.004 ns (``rst_fabric_n`` removal at ``staging_weights[2]``)
   * - Antenna diodes from global route repair
     - not reached
     - 3,735 in five rounds
   * - Placed cells without taps, utilization
     - 37,626, 45.33% (after the tree)
     - 41,702, 45.56%

r04 passed the gate before detailed routing (no overflow, setup above -0.1 ns, hold above
-0.02 ns). Its detailed route is recorded in the next run record.
