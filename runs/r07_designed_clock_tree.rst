r07: designed clock tree
========================

In r06 the stock tree builder grew one tree per clock from the port buffer, and leaf
balancing then put chains of ``clkdlybuf4s25_1`` cells ahead of the early leaf drivers, on
placement estimates. The routed arrivals at ss spread over 1.9 ns against 0.70 ns at the
clock tree, the mean latency of ``clk_sample`` was 6.25 ns, 538 register clock pins were over
150 ps at tt, and 1,182 of 1,632 clock nets were trunk nets.

We replaced the top of the tree with one built from the floorplan (``flow/clock_top.tcl``):
repeaters from the port buffer to the centre of the clock's registers, then an H-tree over
their bounding box, split along the longer side until a tap covers at most 360 um, with
``clkbuf_16`` at every second level and at the taps. The tree builder then grows trees only
under the taps and under each clock gate output. The first trials on the r06 placement, at
the clock tree with placement estimates, gave these lines:

::

  clk_sample: H-tree over (695 850) to (2060 1693) um, 12 taps, 2 trunk repeaters
  clk_sample: target 6.650 ns at ss, 653 delay cells added
  clkleaf_2114010/X  sky130_fd_sc_hd__clkbuf_16  at 4.672 slew 0.570 fanout 71

Three causes were found by tracing the latest clock pins stage by stage:

* The tree builder skipped every tap net. It leaves alone a net driven by a cell of its own
  source type, so the top buffers are now marked as netlist cells, as the port buffers were.
* A buffer at every H-tree level cost 0.35 to 0.65 ns a stage at ss. Buffers now stand at every
  second level and at the taps, and the trunk repeats every 900 um instead of 600.
* Gated registers sat one gate (about 0.4 ns) later than free ones under the same tap. The
  clock gates now hang on the branch above the taps, so that a gate stands in for a tap
  buffer.

With these, on the same placement before any balancing, the H-tree taps were reached at
about 3.1 ns, and after balancing the arrivals were:

.. list-table::
   :header-rows: 1

   * - Clock (ss, placement estimates)
     - p5
     - p95
     - max - min
     - Worst clock pin slew
   * - ``clk_sample``, r06 flow
     - n/a
     - n/a
     - 0.70 ns
     - n/a
   * - ``clk_sample``, designed top
     - 4.83 ns
     - 5.18 ns
     - 0.72 ns
     - 0.249 ns
   * - ``clk_fabric``, designed top
     - 3.19 ns
     - 3.31 ns
     - 0.20 ns
     - 0.148 ns

The full run r07 from a clean checkout (commit d8f6ebd) built the same tree, with setup +1.318
ns and hold +0.050 ns at the clock tree, and stopped at global route:

::

  38 trunk nets split at a band crossing
  clk_sample: target 6.055 ns at ss, 322 delay cells added
  [ERROR EST-0104] inconsistent parasitics state

A probe of global route on the r07 clock tree database, without the splits, gave ``clk_sample``
arrivals of 5.00 to 5.36 ns (p5 to p95) and no overflow, within 0.2 ns of the placement
estimate. The splits, added in r06 to keep vertical steps of trunk nets out of the bands, had
put a buffer on branches of the H-tree and unbalanced every tap below them. The designed top
is now left whole (its buffers already stand outside the bands), and parasitics are estimated
again before the port budgets are read. Detailed routing was not reached in r07, so the
routed spread and the trunk layers are not measured here.
