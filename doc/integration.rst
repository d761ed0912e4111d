Integration notes
=================

These notes are for the chip team that places four copies of ``nerine_ccs``, each next to its
channel processor. The ports, registers and timing are specified in the interface specification.
This page covers what the chip needs to place, connect, power and clock the block, and how
software brings it up.

Every measured figure on this page comes from run r23 (one ``make signoff`` at commit 30deffa
from an empty build folder, SIGNOFF PASS), whose views equal the ones committed under
``handoff/``, and stands in the table under `Measured figures`_. The other
sections refer to that table. Release 1.0 (commit e0124e5, run r16) had views of its own; the
status of both is in the README.

Views
-----

``make handoff`` writes the views from the final database into ``build/handoff/`` and reads
each one back with the tool the chip team would use. The abstract and the three Liberty views
are also committed under ``handoff/``, and the sign-off run checks that they equal the rebuilt
ones.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - File
     - Contents
     - Read back by
   * - ``nerine_ccs.gds``
     - layout with the kit's cell and SRAM layouts
     - KLayout: one top cell, bounding box equal to the die, no empty cell
   * - ``nerine_ccs.lef``
     - abstract: size, pins, obstructions, antenna areas of the ports
     - OpenROAD ``read_lef``: size, pins on their edges and layers, obstructions, open bands
   * - ``nerine_ccs_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - functional-mode timing at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, both clocks
     - OpenSTA: every port, both clock pins, one path each way in each clock domain
   * - ``nerine_ccs.v``
     - netlist without supply pins, fill or taps
     - OpenSTA: link, SDC and SPEF of each corner, every loaded net annotated
   * - ``nerine_ccs_pg.v``
     - netlist with VPWR and VGND on every cell, fill and taps included
     - OpenSTA: link, with only fill and taps as black boxes
   * - ``nerine_ccs_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - OpenRCX parasitics with the kit's max, nom and min rules
     - with the netlist above
   * - ``nerine_ccs_func.sdc``, ``nerine_ccs_shift.sdc``
     - the block's constraints for each mode, unchanged
     - with the netlist above

Each Liberty view is written in a session with only its own corner loaded, from the final
database with that corner's SPEF and from a copy of the functional SDC without
``set_driving_cell``. The views carry the block's clock tree delay as clock tree paths, so the
chip's timer adds it once the chip's clocks are propagated. Both SDC files source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival`` and expect ``::clock_tree_built`` to be 1 for
propagated clocks.

Placement and outline
---------------------

The block is a 2:1 rectangle with its long edge north and its origin at the lower left corner.
Each copy is placed in orientation N. The abstract declares no symmetry, because a flipped
copy would reverse the pin order that the channel processor expects. Every pin lies on the north
or west edge, and those edges need room for the chip's wiring. The east and south edges carry
no pin.

.. image:: nerine_ccs_abstract.png
   :alt: The abstract of nerine_ccs: met4 obstruction in grey with the six bands open, met5
         supply pins in orange

The picture is drawn by ``flow/handoff_picture.py`` from the abstract. It shows the met4
obstruction in grey with the bands left open, the met5 supply pins, and the outline.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Shape (um)
     - Order
   * - North
     - ``cap_*``, ``req_*``, ``rec_*``
     - met2
     - 0.14 wide, 1.0 deep
     - ``doc/pin_order.csv``, west to east
   * - West
     - AHB, clocks, resets, ``test_mode``, scan
     - met3
     - 0.30 wide, 1.0 deep
     - ``doc/pin_order.csv``, north to south
   * - Whole block
     - VPWR, VGND
     - met5
     - straps 1.6 wide
     - alternating

The north pins are grouped over the centre of the edge on a pitch of four met2 tracks, with a
gap between the capture, request and reconstruction groups. The west pins are grouped near the
top of the edge. The pin extents are listed with the other figures of the run. The floorplan
check (``flow/check_floorplan.py``) confirms that the abstract's pins follow the pin order and
have the placed pins' shapes.

Each input pin carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` and each output pin
``ANTENNADIFFAREA`` from the cells on its net, so that the chip's antenna check sees the gates
behind the block's inputs.

Routing over the block
----------------------

The abstract obstructs li1 to met3 over the whole block, except a spacing around each pin. On
met4 it obstructs everything outside the reserved bands, which are left open for chip routing
over the full block height. The block has no shape of its own on met4 inside a band.

.. list-table::
   :header-rows: 1

   * - Band
     - x from (um)
     - x to (um)
   * - 0 (half, at the west edge)
     - 0.00
     - 107.64
   * - 1
     - 620.08
     - 791.20
   * - 2
     - 1,302.72
     - 1,473.84
   * - 3
     - 1,986.28
     - 2,157.40
   * - 4
     - 2,668.92
     - 2,840.04
   * - 5 (half, at the east edge)
     - 3,352.48
     - 3,459.84

met4 runs vertically, so chip wires cross the block north to south in the bands. met5 holds
only the supply pins, so chip met5 may run between the straps, and a chip via4 in a band must
keep clear of them. These bands are part of the fixed floorplan (Nerine-CCS design plan,
Floorplan).

Power
-----

VPWR and VGND are pins on met5, with horizontal straps over the whole core and short pieces
over the SRAMs near the south edge. The SRAMs take their supplies from the same straps. The
chip grid must connect every strap of both nets, because the block's own IR drop was computed
with ideal supplies on every met5 pin shape. The block's static drop and its share of the 3%
budget per rail are in the figures below. What remains of the 3% is for the chip grid.

Clocks
------

``clk_sample`` (80 MHz) and ``clk_fabric`` (40 MHz) are asynchronous and need no phase
relation. In scan shift both run at 20 MHz. Each clock enters on the west edge and is buffered
beside its pin. The clock latency below is the mean arrival at the port registers from the
clock pin. The port budgets count from that mean, so the chip's tree must be balanced to it,
and the port skew is the largest distance of a port register from it.

Port budgets
------------

The chip's share of each cycle, counted from the mean clock arrival at the block's port
registers, in ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Chip's share (ns)
     - Earliest change (ns)
   * - ``cap_valid``, ``cap_data`` (inputs)
     - ``clk_sample``
     - 5.0 to arrive
     - 0.0
   * - ``req_valid``, ``req_data`` (inputs)
     - ``clk_sample``
     - 5.6 to arrive
     - 0.0
   * - ``cap_ready``, ``req_ready``, ``rec_valid``, ``rec_data`` (outputs)
     - ``clk_sample``
     - 5.0 after the block
     - 0.0
   * - AHB inputs and ``rst_fabric_n``
     - ``clk_fabric``
     - 12.5 to arrive
     - 0.0
   * - AHB outputs
     - ``clk_fabric``
     - 12.5 after the block
     - 0.0
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - 5.0 (``func``), 10.0 (``shift``)
     - 0.0

The SDC files hold these budgets, and the Liberty views are written from the functional one.

Resets and bring-up
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
   * - ``rst_sample_n``
     - 100 ns, with both clocks running
     - any time, through the block's two-stage synchronizer
   * - ``rst_fabric_n``
     - 2 ``clk_fabric`` cycles
     - synchronous to ``clk_fabric``, timed as recovery and removal with the AHB budget

``test_mode`` and ``scan_en`` are held at 0 in functional operation. After power-up:

#. Start both clocks, then hold both resets low for their minimum lengths. Release
   ``rst_fabric_n`` first, then ``rst_sample_n``.
#. Read STATUS. The sample reset sets SRESET_SEEN, except that it may read 0 when the sample
   reset ended less than two ``clk_fabric`` cycles after the fabric reset. Writing 1 to it
   clears it and is harmless either way.
#. Write the 16 staging weight words (WEIGHT0 to WEIGHT15) and CTRL.RSHIFT.
#. Set CTRL.ENABLE and poll STATUS until STATE reads RUN (11). The load takes about 22
   ``clk_sample`` cycles. The first frame is accepted at most 32 ``clk_sample`` cycles (400 ns)
   after the end of the ENABLE write's data phase, with every synchronizer taking its third
   edge and no write to the block meanwhile (see below), so a RUN missing after that is an
   error.
#. To change weights, write the new staging words (allowed in RUN) and RSHIFT, clear ENABLE
   and set it again. The RUN that follows uses them whether or not STATUS read STOPPED in
   between. Releases 1.1 and 1.2 differ here (Revision C below).
#. After any later sample reset, SRESET_SEEN is set and ENABLE reads 0. Once SRESET reads 0,
   finish any staging writes, clear SRESET_SEEN and set ENABLE again.

The bound in step 4 follows from the handshake's steps (Weight load handshake in the interface
specification), counting ``clk_sample`` edges after the end of the ENABLE write's data phase. A
synchronizer's output changes at the third edge of its clock after its input, and the first of
those edges may come up to one period after the input changes.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 3
     - the sample side sees ENABLE
   * - 4
     - STOPPED to LOAD
   * - 5
     - the load request rises
   * - 13
     - the grant rises, one ``clk_fabric`` edge after the third that sees the request (four
       ``clk_fabric`` cycles)
   * - 16
     - the sample side sees the grant
   * - 17
     - the copy is taken and the request falls
   * - 25
     - the grant falls, four ``clk_fabric`` cycles later
   * - 28
     - the sample side sees the grant low
   * - 29, 30
     - the two settle cycles
   * - 31
     - RUN, with ``cap_ready`` high
   * - 32
     - the first edge that can accept a frame

Edge 32 comes at most 32 ``clk_sample`` cycles after the data phase ends, because the first
edge comes at most one cycle after it.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the
``clk_fabric`` flip-flops and chains 1 to 7 the ``clk_sample`` flip-flops. Chain lengths are
written by the flow to ``build/flow/reports/scan_chains.rpt``. The SRAM chip selects are held
inactive while ``scan_en`` is high.

Revision B
----------

Revision B (release 1.2) rounds half to even at the quantizer and at each lane's rescale,
where release 1.1 rounds half up (Rounding in the interface specification). Its ports, pin
order, registers, latency, rates, resets and scan chains are release 1.1's, so nothing changes
for software or for the channel processor except the value of a sample whose rounding met a
tie.

It is built as an ECO on release 1.1's signed-off final database (``make revb``, see the
plan's section Revision B), and its views are written to ``build/revb/handoff/`` by the same
make rules and committed in ``handoff/revb/``. For an integrator who has release 1.1 in place,
1.2 changes this:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - From 1.1 to 1.2
   * - LEF abstract
     - No change: the same size, pins, obstructions and antenna areas. The file differs only in
       its first line, which names the database it was written from, so a chip floorplanned
       with 1.1 takes 1.2 as it is.
   * - Liberty views
     - New files, ``handoff/revb/nerine_ccs_{ss,tt,ff}.lib``. Arcs move by up to 0.13 ns at
       ss, most at ``rec_data`` outputs, whose register wires were routed again, and the area
       grows by 2,158 um2. The clock tree is release 1.1's, and the clock latencies and port
       skew below moved by at most 6 ps.
   * - Netlists, SPEF, GDS
     - New. 2,318 cells of the old rounding cones are removed and 2,754 added, and no other
       cell moves or changes size (the ``frozen`` and ``goals`` checks of its sign-off run).
       40,450 placed cells, 45.74% utilization.
   * - Scan
     - The same eight chains in the same order, so shift patterns and the chain lengths are
       unchanged. Capture patterns must be generated again for the new cones.
   * - Power and IR drop
     - 123.7 mW on the sustained workload (1.1: 123.4 mW), with the same worst drop; both are
       estimates, with the SRAMs at 4 mW.

The measured figures below are release 1.1's. Revision B's, from run r29 (sign-off at 7839b06), are in the
README's target table and in ``doc/dfm_table_revb.rst``: setup +0.231 ns at ss on the same
path as 1.1, hold +0.048 ns at ff, shift setup +7.06 ns, clock latency ``clk_sample``
5.848 ns at ss, port skew 0.339 ns (``clk_sample``) and 0.363 ns (``clk_fabric``) at ss.

Revision C
----------

Revision C (release 1.3) ends a LOAD in which the sample side saw ENABLE at 0 in any cycle in
STOPPED after its handshake, so a RUN always uses the staging and RSHIFT written before the
last CTRL write that set ENABLE (Control states in the interface specification). In releases
1.1 and 1.2 a LOAD looks at ENABLE only in its last cycle. There, a LOAD whose ENABLE was
cleared by a CTRL write or a fabric reset and set again before that cycle enters RUN with the
copy it took at its grant, which can hold an earlier RSHIFT (0 after a fabric reset), and no
later LOAD follows. Software for those releases must not set ENABLE again until a LOAD that an
earlier ENABLE started has ended. Writes to the block hold that LOAD's grant off, and after a
fabric reset the LOAD goes on only once the fabric side sees its request again. It is sure to
have ended once 32 ``clk_sample`` cycles have passed with no write to the block and no fabric
reset. Reads may go on meanwhile, but a STATUS read of STOPPED does not show that it has ended:
STATE passes through a synchronizer, so it can still show the state from before the LOAD began,
or the synchronizer's reset value after a fabric reset.

The 32 cycles count from the end of the last write's data phase or the release of the last
fabric reset, whichever is later, and follow from the handshake's steps as in the table above.
The fabric side raises the grant at the first ``clk_fabric`` edge that comes after it sees the
request and neither ends nor starts a write data phase. It therefore rises no later than the
last of three times: 2 ``clk_sample`` cycles (one ``clk_fabric`` cycle) after the last write's
data phase ends, 8 after the release (the synchronizer's third edge and one more), and edge 13
counted from the ENABLE write that started the LOAD. The LOAD ends 18 edges after the grant
rises (edges 13 to 31), so at most 31 cycles after the later of the last write and the release.

It is an ECO on release 1.2's final database (``make revc``, see the plan's section Revision
C), and its views are written to ``build/revc/handoff/`` and committed in ``handoff/revc/``.
For an integrator who has release 1.2 in place, 1.3 changes this:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - From 1.2 to 1.3
   * - LEF abstract
     - No change, as from 1.1 to 1.2.
   * - Liberty views
     - New files, ``handoff/revc/nerine_ccs_{ss,tt,ff}.lib``. Arcs move by up to 0.044 ns at ss
       (``ahb_hrdata[22]``) and 0.012 ns at ff, and the area grows by 201 um2.
   * - Netlists, SPEF, GDS
     - New. 3 cells of the load control are removed and 33 added (the new cones, the
       flag's flip-flop and repair buffers), and no other cell moves or changes size.
       40,480 placed cells, 45.75% utilization.
   * - Scan
     - The flag's flip-flop joins chain 6 between ``u_store.g_bank[0].u_bank.wr_data[9]`` and
       ``wr_data[10]``, so chain 6 holds 365 flip-flops and every ``clk_sample`` chain 365 but
       chain 7 (364). Shift and capture patterns for chain 6 must be generated again.
   * - Power and IR drop
     - 123.7 mW on the sustained workload, as in 1.2, with the same worst drop; both are
       estimates, with the SRAMs at 4 mW.

Revision C's figures, from run r32 (sign-off at 3ae7d98), are in the README's target table and
in ``doc/dfm_table_revc.rst``: setup +0.231 ns at ss on the same path as 1.1 and 1.2, hold
+0.048 ns at ff, shift setup +7.06 ns, clock latency ``clk_sample`` 5.854 ns at ss, port skew
0.339 ns (``clk_sample``) and 0.367 ns (``clk_fabric``) at ss.

Measured figures
----------------

From the sign-off run of r23 (``build/signoff/full/report.json``) unless noted. Clock latency
and skew are in ``func`` mode.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Figure
     - Value
     - Note
   * - Die (``SIZE`` of the abstract)
     - 3,459.84 x 1,729.92 um
     - fixed at RTL freeze
   * - North pins, pin centres
     - x 1,354.93 to 2,025.61 um
     - 323 pins, 1.84 um pitch within a group (``build/handoff/nerine_ccs.lef``)
   * - West pins, pin centres
     - y 1,499.06 to 1,716.66 um
     - 108 pins (``build/handoff/nerine_ccs.lef``)
   * - Supply pin shapes on met5
     - 53 VPWR, 53 VGND
     - ``build/handoff/nerine_ccs.lef``
   * - Static IR drop, worst rail
     - 1.28 mV, 0.071% of 1.8 V (VGND)
     - 2.4% of the 3% budget; estimate, SRAMs at 4 mW
   * - Clock latency ``clk_sample``, ss / tt / ff
     - 5.842 / 3.234 / 2.111 ns
     - mean at 336 port registers
   * - Clock latency ``clk_fabric``, ss / tt / ff
     - 3.354 / 1.876 / 1.223 ns
     - mean at 545 port registers
   * - Port skew ``clk_sample``, ss / tt / ff
     - 0.337 / 0.168 / 0.097 ns
     - limit 0.5 ns
   * - Port skew ``clk_fabric``, ss / tt / ff
     - 0.363 / 0.191 / 0.131 ns
     - limit 0.75 ns
   * - Power on the sustained workload
     - 123.4 mW
     - tt, ``func``, 226 us of the bench's workload run; estimate, SRAMs from their Liberty and 4 mW
   * - of which SRAMs / clock network / leakage
     - 67.6 / 15.8 / 0.14 mW
     - estimate for the SRAMs

What the views do not model
---------------------------

* The SRAM has a typical view only (TT, 1.8 V, 25 C), so its arcs in all three Liberty views
  and in timing with the netlist are estimates. The SDC adds 10% derate on the SRAM's own
  delays to cover this.
* The SRAM's power is the 4 mW per macro of the specification, so the power and IR drop
  figures are estimates.
* The Liberty views model ``func`` mode only, with ``scan_en`` and ``test_mode`` held at 0.
  Shift timing needs the netlist, the SPEF and ``nerine_ccs_shift.sdc``.
* The Liberty views hold no power figures.
* The abstract's antenna areas come from the cell LEFs. The SRAM's LEF has no antenna values,
  so an SRAM pin on a port's net would add nothing to them.
