r09: designed clock tree and SRAM pin drivers, routed and signed off
====================================================================

Run r09 was the first to route the designed clock tree of r07 together with the SRAM pin
drivers of r08. It was built on 8 threads from placement on, from the synthesis, floorplan and
global placement of r07 (same stage inputs), and restarted three times at the clock tree or
global route as its faults were fixed; the layout that was signed off was made at commit 729b745
by ``make signoff`` from the clock tree on. It had no ECO stage.

Faults met on the way
---------------------

* The band-crossing splits were moved to the clock tree stage and did not converge there
  (``20 trunk nets split at a band crossing`` in each of five rounds, 86 in all), and the
  balance target rose to 5.945 ns with 1,220 delay cells. The splits were removed: global route
  of the tree without them had no overflow, in r07 and here.
* A leaf driver resized inside global route's incremental session left the parasitics
  inconsistent for the repair that followed (``[ERROR EST-0104]``), so leaf slew is mended there
  by splitting drivers.
* ``insert_buffer`` in a session that had not yet legalized stopped on SIGFPE in
  ``dpl::Opendp::pointOffMacro``, so the global route session legalizes before the balance.

Results
-------

Global route had no overflow, +1.260 ns setup and +0.057 ns hold. The detailed route ended at 0
violations with 11 antenna nets after its antenna round. The sign-off command gave SIGNOFF FAIL
with 24 checks passed, and the own checks passed the scan shift simulation, the four-state
check and the floorplan check (with the abstract), and failed the DFM clock trunk row.

.. list-table::
   :header-rows: 1

   * - Item (sign-off command unless noted)
     - r06
     - r09
   * - Setup WNS, func, ss
     - +0.035 ns
     - +1.206 ns (``u_config.data_addr[3]`` to ``ahb_hrdata[12]``), +1.372 ns inside
       ``clk_sample``
   * - Hold WNS, ff (func and shift)
     - -0.001 ns
     - +0.002 ns
   * - ``clk_sample`` latency at ss, mean at the port registers
     - 6.248 ns
     - 5.048 ns
   * - Clock skew at ss
     - 1.82 ns
     - 0.90 ns
   * - Port registers from the mean at ss, ``clk_sample`` / ``clk_fabric``
     - 1.006 / 0.904 ns
     - 0.596 / 0.181 ns (limits 0.5 and 0.75)
   * - Clock pin slew at tt
     - 475.5 ps, 538 pins over
     - 169.1 ps, 36 pins over (limit 150)
   * - Pins over 1.0 ns slew at ss
     - 592 (SRAM inputs)
     - 49, worst ``_30732_/C`` 1.165 ns
   * - Capacitance
     - 1 pin over
     - none over
   * - Antenna nets
     - 25
     - 11, on long nets into SRAM pin drivers and elsewhere
   * - Ports meeting logic without a buffer
     - 0
     - 1 (``scan_in[4]`` straight onto a synchronizer's SCD pin)
   * - Trunk segments over 2 um on met1 or met2 (``flow/dfm_table.py``)
     - 2,118
     - 2,346
   * - Placed cells, utilization
     - 42,951, 45.63%
     - 39,301, 45.37%
   * - Power (estimate)
     - 120.9 mW
     - 119.4 mW

Cause and fixes for the next run
--------------------------------

* The port register over the limit is in the projection tree under the largest clock gate,
  whose local tree is the deepest, and balancing up to the 95th percentile left it 0.596 ns
  after the mean. Balancing now goes to the 99th percentile.
* The 36 clock pins over 150 ps at tt were within 0.25 ns at ss on placement estimates. The leaf
  limit at ss is now 0.20 ns.
* The scan ports are connected after ``buffer_ports``. Each scan port that meets its flop
  directly now gets a buffer beside its pin.
* Slew, hold margin and antennas on the routed database are left to the new ECO stage.
* The router still lays trunk nets on met1 and met2 (983 trunk nets with 10,584 um outside met3
  and met4 beyond 2 um of their pins in the route check). Most trunk nets are now short hops
  between a delay cell and its leaf driver. This stays open.

Not checked: the routed picture of r09 was not drawn, and the DFM table of r09 was not
committed.
