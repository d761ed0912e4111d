Nerine-CCS design plan
======================

Nerine-CCS is the compressed channel store of one 16-element group of the receive beamformer.
It takes one 192-bit frame of 16 channels every fourth cycle of the 80 MHz sample clock,
projects it onto four principal components, quantizes the four coefficients into one 32-bit
word and writes it into a 4,096-sample circular store of eight 512 x 32 SRAM banks. On readback
it serves one request per lane per cycle and returns the reconstructed 14-bit channel sample.
The block is hardened flat on sky130hd as one level, ``nerine_ccs``.

The ports, registers, arithmetic and every outcome seen at the ports are specified in the
interface specification (``doc/interface.rst``). This plan covers how the block is built.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
     - Notes
   * - ``clk_sample``
     - clock
     - 12.5 ns, 50 ns in ``shift``
     - capture, store, readback, sample-side control
   * - ``clk_fabric``
     - clock
     - 25 ns, 50 ns in ``shift``
     - AHB-Lite slave and staging, asynchronous to ``clk_sample``
   * - ``rst_sample_n``
     - reset
     - active low
     - asynchronous assert, two-stage synchronized release, bypassed in ``test_mode``
   * - ``rst_fabric_n``
     - reset
     - active low
     - AHB HRESETn, used directly, release timed as recovery and removal
   * - ``func``
     - mode
     - both clocks at speed
     - ``scan_en`` = 0, ``test_mode`` = 0 by case analysis
   * - ``shift``
     - mode
     - both clocks at 20 MHz
     - ``scan_en`` = 1, ``test_mode`` = 1 by case analysis

The clocks are not timed against each other. Each crossing carries a 12.5 ns
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, and no clock group is used.
The crossings are:

* ENABLE into the sample domain, and the load grant into the sample domain (two-stage
  synchronizers),
* the load request, the Gray-coded sample state and the raw sample reset into the fabric domain
  (two-stage synchronizers),
* the staging weights and RSHIFT into the active copy, a qualified crossing whose load enable
  comes from the synchronized grant while the fabric side holds every write.

Units
-----

Each file holds one module, named with the prefix ``ccs_``. SRAMs, clock gates and
synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``ccs_projection``
     - Frame register at the capture pins. Sixteen signed 12 x 8 multipliers and their adder
       tree compute one coefficient per cycle (row k in cycle k of the frame) as one carry-save
       compressor tree: radix-4 Booth partial products, exact 4:2 and 3:2 compressors
       (the exact 4:2 compressor of "High-performance approximate MAC multiplier using
       majority logic compressors for CNNs", section 2.1, and none of its approximate cells),
       two carry-save register stages and one carry-propagate adder.
   * - ``ccs_quantizer``
     - Collects the four coefficients, finds the exponent, rounds and saturates the mantissas
       and packs the word.
   * - ``ccs_store``
     - Write time index, write register, written count, eight ``ccs_sram_bank``.
   * - ``ccs_sram_bank``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 writes, port 1 reads, read register with
       the same-word forward and the zero gate.
   * - ``ccs_scheduler``
     - Request register at the pins, issue groups, ``req_ready``, per-bank read address and
       per-lane tags.
   * - ``ccs_crossbar``
     - Per lane an 8:1 select of the bank read registers by the lane's bank tag.
   * - ``ccs_lane``
     - ``LANES`` copies. Weight select from the channel tag, dot product, shift and rescale,
       saturation, output register.
   * - ``ccs_control``
     - Sample-side state machine and the load handshake.
   * - ``ccs_active_config``
     - Sample-domain copy of the weights and R.
   * - ``ccs_config``
     - AHB-Lite slave, CTRL, STATUS, staging weights, grant.
   * - ``ccs_clock_gate``, ``ccs_sync``, ``ccs_reset_sync``
     - ``sky130_fd_sc_hd__sdlclkp`` with SCE on ``scan_en``, two-stage synchronizer, reset
       synchronizer with test bypass.

Pipelines
---------

Edges are counted from the edge that accepts the frame (F) or the request bundle (R), and g is
the lane's issue group.

.. list-table:: Capture
   :header-rows: 1

   * - Edge
     - Register
   * - F
     - frame register at the pins
   * - F+k+1, F+k+2
     - carry-save stages of row k (k = 0..3)
   * - F+k+3
     - coefficient k after the carry-propagate adder
   * - F+7
     - exponent and coefficients
   * - F+8
     - packed word
   * - F+9
     - write register (bank select, word address, data), placed near the spine
   * - F+10
     - SRAM port 0 latches the write

.. list-table:: Readback
   :header-rows: 1

   * - Edge
     - Register
   * - R
     - request register at the pins
   * - R+1+g
     - issue register (bank address and chip select, lane tags)
   * - R+2+g
     - SRAM port 1 latches the address, data follows the falling edge
   * - R+3+g
     - bank read register at the macro, with forward and zero gate
   * - R+4+g
     - crossbar output at the lane (the long hop from the banks)
   * - R+5+g
     - products in carry-save form
   * - R+6+g
     - dot product sum
   * - R+7+g
     - shifted, rounded and saturated sample at the pins
   * - R+8+g
     - the channel processor samples ``rec_valid``

The readback latency is therefore 8 cycles against the required 9, which leaves one stage in
reserve for transport if placed timing needs it. The weights of the channel are selected from
the channel tag of the request during edges R+2 to R+4, so that the first arithmetic stage of
the lane has them in a register.

Timing budget
~~~~~~~~~~~~~

At ss_100C_1v60 each 12.5 ns stage loses 0.375 ns to setup uncertainty, about 0.5 ns to
clock-to-output of a scan flip-flop, about 0.3 ns to its setup through the scan multiplexer and
5% of the remainder to derating. That leaves about 10.8 ns for logic and wire, which is about
nine full-adder delays at 1.2 ns each. The stages are cut for seven, so that wire has room.

* Capture inputs arrive 5.0 ns into the cycle, which leaves 6.6 ns to the frame register. The
  register sits at the pins with only the accept gate in front.
* Requests arrive 5.6 ns in, which leaves 6.0 ns for the request register and the collision
  compare that sets the next ``req_ready``.
* Outputs leave 5.0 ns for the chip, and each output comes straight from a flip-flop near
  its pin.
* The SRAM gives read data about 0.5 ns after the falling edge on its typical-only view, plus
  10% derate. That leaves about 5 ns of wire to the bank read register, which is placed
  against the read-data edge of the macro.
* The longest hop, from a bank read register to the outermost lane, is about 2.5 mm plus an
  8:1 select. It takes about 4 ns at ss with repeaters and is given one full stage.
* The SRAM address and mask pins carry a 0.04 ns slew limit that no cell meets. They are held
  to the block limit of 1.0 ns in the SDC and listed as macro pin exceptions.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge north at 45% utilization, where utilization
is the standard-cell area (taps, clock and repair buffers included, fill excluded) plus the
macro area, over the core area. With a cell area A_c and the macro area A_m = 8 x 683.1 x
416.54 um = 2.276 mm2, the core is W x W/2 with W = sqrt(2 (A_c + A_m) / 0.45). At the trial
estimate A_c = 0.45 mm2 that is a core of 3,480 x 1,740 um.

The synthesized cell area at LANES = 4 is 0.211 mm2. The flow sizes the core for that area
plus 25% for taps, scan, clock tree and repair, which gives a die of 3,459.84 x 1,729.92 um and
a core of 3,415.96 x 1,708.16 um (run r02). The placed design fills 44.75% of it. The numbers
below are written for the trial core and scale with the width.

The RTL is frozen, and with it the outline, the band grid and the macro positions of run r06,
which routed at 45.63% utilization (taps, clock, repair buffers and antenna diodes included):

.. list-table::
   :header-rows: 1

   * - Item
     - Fixed value
   * - Die
     - 3,459.84 x 1,729.92 um (5,985,246 um2), origin at 0, 0
   * - Core
     - (22.08, 10.88) to (3,438.04, 1,719.04) um, 1,708.16 um high (``CORE_HEIGHT``)
   * - met4 bands
     - 171.12 um wide at a pitch of 683.19 um, half bands of 85.56 um inside the core edges,
       930 of 3,713 met4 tracks (25.05%)
   * - Macro columns (lower left x)
     - 155.36, 838.46 (turned R270), 2,204.66, 2,887.76 um (turned MYR90)
   * - Macro rows (lower left y)
     - 49.11 um (banks 4 to 7), 794.39 um (banks 0 to 3)

The floorplan now only checks that the synthesized cells still fit this core and stops
otherwise. After freeze an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

Reserved met4 bands
   A quarter of the width, five band widths of W/20 (174 um), is reserved at a pitch of W/5
   (696 um) symmetric about the centre. The core edges carry half bands of 87 um. That
   leaves five spaces of 3W/20 (522 um) centred at 348, 1,044, 1,740, 2,436 and 3,132 um.
   Bands are met4 routing obstructions over the full die height, on the met4 track grid.
   Cells may be placed under a band, and met1 to met3 cross it freely.

Macros
   Because the SRAM obstructs met4 over most of its width, no macro may cross a band. Each macro
   is rotated a quarter turn (416.54 um wide, 683.1 um tall), which puts its data pins on the
   long vertical sides and its control pins on the short horizontal sides. Two rows of four
   stand in the four outer spaces, each leaving 105 um for pin access beside the macro. The
   west pair of columns faces its read-data edge east and the east pair west, so that the
   inner columns read straight into the centre space, which stays free as a logic spine. A
   south channel of 40 um and a channel of 60 um between the rows reach the short sides. The
   rows and channels take 40 + 683.1 + 60 + 683.1 = 1,466 um, which leaves a logic band of
   about 274 um along the north edge.

Macro edges
   Global route blocks every track of a gcell (15 met2 tracks, 6.9 um) that a macro
   obstruction touches. A cell in a gcell that straddles a macro edge then has no track out
   of it. Hard placement blockages therefore cover each straddled gcell along each macro edge,
   and the taps under them are removed.

Logic
   The north band holds the configuration at its west end near its pins, the capture
   registers, projection array and quantizer under the capture pins west of centre, and the
   lanes under the request and reconstruction pins east of centre. The spine holds the
   scheduler, the write register and the crossbar at its top, and the read registers of the
   inner columns along its sides.

Pins
   The north edge carries the pin order of the channel processor (``doc/pin_order.csv``): the
   capture bus with channel 0 westmost, then ``req_ready``, then the request and
   reconstruction buses grouped by lane. The west edge carries AHB, clocks, resets, test and
   scan pins on met3.

Clock tree
----------

Both clocks enter on the west edge, and each port gets a ``clkbuf_16`` beside its pin. The top
of each tree is built from the floorplan by a script, and the tree builder only grows the
local trees below it.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placed
   * - Port buffer
     - ``clkbuf_16``
     - beside the clock pin
   * - Trunk
     - ``clkbuf_16`` every 900 um at most
     - along the way from the pin to the centre of the clock's registers
   * - H-tree
     - ``clkbuf_16`` at the root, at every second level and at the taps
     - at the centre of each box, the registers' bounding box split in two along its longer
       side until a box is at most 360 um on each side (12 taps for ``clk_sample``, 5 to 6
       for ``clk_fabric``)
   * - Clock gates
     - ``sdlclkp_4``
     - on the branch above the taps, so that a gate stands in for a tap buffer and gated
       registers sit at the depth of free ones
   * - Local trees
     - tree builder, ``clkbuf_8`` and ``clkbuf_16``, clusters of 30 within 60 um
     - under each tap and each gate output
   * - SRAM branch
     - ``clkbuf_16`` in the spine, ``clkbuf_8`` beside each SRAM clock pin
     - from the net that feeds the H-tree root

Every level of the H-tree from the root to a tap has the same wire length and the same
number of buffers. The taps are balanced by construction. The local trees differ in
depth with their register count, and the SRAM branch is shorter. Each leaf driver whose registers
arrive early gets delay cells (``clkdlybuf4s25_1``, whose ss to ff ratio matches that
of the tree) and a trim buffer ahead of it, up to the 99th percentile of the arrivals at ss. This
is done on placement estimates at the clock tree and again on global-route parasitics before
detailed routing. Clock wires are estimated with the mean resistance and capacitance of met3
and met4, the layers that the trunk nets are given. A leaf driver whose worst clock pin is
over 0.20 ns at ss (150 ps at tt with margin) is resized or split in two. On the routed
database the ECO splits any clock net whose extracted slew at ss is over 0.75 ns, since the
router can leave met3 and met4 on long nets with many loads, and any net whose flip-flop clock
pins are over 0.24 ns at ss (the 150 ps tt limit by the ss to tt ratio of 1.50 to 1.72 measured
on r17).

The trunk nets are routed before every other net, alone, with met3 and met4 as the router's
only layers, and get their antenna diodes in that route. Their wires are then held FIXED, so
that the main route and the ECO work round them (``flow/route_trunks.py``). A trunk that
crosses a band runs across it on met3 and steps up or down on met4 outside it.

In run r23 (one ``make signoff`` at 30deffa from an empty build folder) the sign-off command
measured these figures on extracted parasitics:

* port registers within 0.337 ns of the ``clk_sample`` mean and 0.363 ns of the ``clk_fabric``
  mean at ss (0.168 and 0.191 ns at tt, 0.097 and 0.131 ns at ff),
* worst register clock pin slew of 127.3 ps at tt,
* ``clk_sample`` latency at the port registers of 5.84 ns at ss,
* clock skew, as the command reports it, of 0.94 ns at ss.

The DFM table of r23 counts 0 met1 and met2 segments over 2 um on the 1,698 trunk nets
(``doc/dfm_table.rst``; release 1.0: 3,048 on 1,474). Before the later ECO round that routes
again alone any trunk that a round laid on met1 or met2, r20 counted 14 on 2 trunk nets, both
of them trunks that the ECO changed and whose own route ended in a marker.

All buffers of the designed top stand outside the met4 bands, and any other cell on a
trunk net is moved out of them, so that trunk nets can step vertically on met4 at either end.
Trunk nets cross the bands on met3. Port budgets are
read again once the tree is built and again after the balance at global route, since they
count from the mean clock arrival.

Size
----

LANES was set at the first synthesis of the whole design to come nearest 36,000 placed cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells at synthesis
     - Placed cells
   * - 3
     - 27,992
     - about 32,300 (scaled from LANES = 4)
   * - 4
     - 30,762
     - 35,449 (run r02)
   * - 5
     - 34,229
     - about 39,400 (scaled from LANES = 4)
   * - 6
     - 37,871
     - about 43,600 (scaled from LANES = 4)

LANES = 4 is kept. The lanes, the crossbar and the scheduler's compare scale with it, and
nothing was added or removed to reach the size.

DFM rules
---------

A flow script applies the rules to the stock sky130hd setup at build time. They only add
restrictions. The routed block is measured against each one for the DFM table.

.. list-table::
   :header-rows: 1

   * - Rule
     - Applied by
     - Measured as
   * - Signal routing on met1 to met4
     - routing layer range
     - signal wire on met5 (zero)
   * - met5 carries power only
     - power grid, layer range
     - non-supply shapes on met5 (zero)
   * - A quarter of met4 tracks reserved in evenly spaced bands
     - met4 obstructions over the full die height, macros between bands
     - band share of met4 tracks, and block met4 shapes inside a band (zero)
   * - Clock nets above the leaf buffers on met3 and met4
     - trunk nets routed alone on met3 and met4 before the main route, then held FIXED
     - met1 and met2 wire on trunk nets beyond pin access
   * - One site of padding each side of cells with five or more signal pins
     - placement padding on masters found by counting signal pins
     - smallest gap to a neighbouring cell
   * - Outline, utilization, pin sides and order, macro orientation
     - floorplan scripts
     - ``make check-floorplan`` in CI

Power
-----

Static IR drop must stay within 3% on each rail, with 4 mW for each SRAM. The grid has met1
rails, met4 straps between the bands, met5 straps over the whole block, and block supply pins
on met5. The met5 straps also drop onto the met4 supply pins of the SRAMs, which run along the
short sides of the rotated macros.

Test
----

The block has full scan with eight chains. All flip-flops are scan flip-flops, and no chain
crosses domains. The fabric domain is chain 0 and the sample domain is split into seven balanced
chains. No chain ends on the first stage of a synchronizer. Clock gates take SCE from ``scan_en``.

Revision B
----------

Revision B rounds half to even at the quantizer's mantissas and at each lane's rescale, where
release 1.1 rounds half up (Arithmetic, Rounding in the interface specification). Round half
up sends every tie the same way, which leaves a mean offset of one sign in every channel and
lane, and the delay-and-sum downstream adds it coherently. Carried to the sample, the
quantizer's share is the larger wherever the channel's weight sum exceeds 2^(e+1), so both
points change.

Release 1.1 stays frozen. Its RTL, scripts and make targets still rebuild its final database
byte for byte, and revision B is a functional ECO on that database.

Sources
   The changes to the RTL, the reference model, the arithmetic vectors and the testbench are
   patches in ``eco/``. Make runs ``eco/sources.sh``, which copies the sources to
   ``build/revb/src``, applies the patches there, points the copy's design description at the
   copy and writes the vectors again with the patched model. The tree itself is not patched.
   The patched RTL is synthesized with release 1.1's synthesis script, and that netlist is the
   reference for equivalence.

Cones
   Only combinational logic changes, in five cones:

   * the quantizer's mantissa rounding, between the held coefficients and exponent and the
     word register,
   * the rescale of each of the four lanes, between the registers that hold the dot product
     and the shift and the ``rec_data`` registers.

   No register is added or removed, so the scan chains and the clock tree stay as they are.
   The new logic takes its inputs only from those registers. A term that synthesis shares
   between lanes is built once, placed between them and counted once.

ECO script
   ``make revb`` runs ``flow/revb_eco.sh`` on release 1.1's final database and then the
   frozen flow's finish and hand-off in ``build/revb``. The database is the signed-off one,
   archived in ``release/1.1`` and checked against its SHA-256 when it is unpacked, so
   revision B needs no build of release 1.1. Release 1.1's synthesized netlist is synthesized
   again in a folder of its own and checked against the archive's record. Each step below is
   a make target with its own content stamp (insertion with round 0's repair and global
   route, judgement, round 0's route, and each later round's extraction, repair and route),
   so a stopped run resumes at the step it stopped in. The script works in this order:

   * find each cone in both netlists and in the database, from the D pins of its endpoint
     registers back to register outputs, and remove the old cones' cells with their repair
     buffers and the antenna diodes on their nets (``flow/revb_insert.py``),
   * insert the new cones' cells from the resynthesized netlist, taking out fill. Each new
     cell is seeded at the mean of the registers and cells it connects to, then a global
     placement with every start cell locked spreads the new cells over the free sites, and
     they are legalized with the padding rule while every start cell stays locked. Without
     the global placement the new cells stayed packed around their registers and global
     route overflowed there,
   * route the changed nets globally around the kept wires. Where tiles overflow, a
     placement blockage over them (a tile wider on each side) moves the new cells out of
     them by legalization, and the global route is run again, until no tile overflows or a
     round takes nothing away; the blockages are then removed,
   * repair the new cells and changed nets on their global route estimates (round 0), with
     every unchanged net and every start cell off the changed nets set dont_touch. A start
     cell on a changed net (a cone register, or another load of a register output that feeds
     a cone) cannot be dont_touch, because repair_design stops where a buffer must go before
     a dont_touch load, so any new size of such a cell is taken back. On placement
     estimates the repair did not see the nets that the global route lays around the kept
     wires,
   * route every net without wire globally again, in a session of its own, and stop unless
     the overflow is 0. Its guides are the ones that round 0's detailed route follows. The
     insertion's own rounds route several times in one session, and their overflow figures
     did not match a fresh session's on the same database,
   * judge timing in both modes before any detailed route, with the changed nets on their
     global route estimate and every kept net on the start's extraction
     (``flow/revb_spef.py``; the global route estimate of kept nets is not their wire on a
     database that has been through ECO rounds). A failing endpoint in any group, corner or
     mode stops the stage there. Then route only the nets whose connections changed, on top
     of the kept routing, with the frozen flow's route scripts,
   * repair on extracted parasitics in rounds, as the frozen flow does, limited in the same
     way (``flow/revb_repair.tcl``),
   * fill again, extract at each corner, and write the GDS and the hand-off views.

   A rerouted register output that also carries a scan link can need a hold buffer in the
   repair, and the goals below allow for repair buffers. The netlist difference (cells removed
   and added for the quantizer, each lane and any shared term) is written to
   ``build/revb/flow/reports/revb_diff.rpt``.

Sign-off
   Revision B has a sign-off configuration of its own, ``signoff/nerine_ccs_revb.toml``
   (``nerine_ccs_revb``), with the same locked limits, modes and clocks as release 1.1. Its
   ``[frozen]`` table starts from release 1.1's final database and keeps the ports, pins, pin
   order, outline, clock tree and placement. The removed cells are listed as exceptions to the
   placement, with the reason. Its goals bound the cells added (the new cones plus an
   allowance for repair buffers), the cells removed, the cells moved (0) and the nets
   rerouted. We set them from the netlist difference before the first run and do not move
   them to fit a run. The nets rerouted count each removed net, each new net and each kept
   net whose wire differs, with an allowance for the kept nets that the router lays again
   around the new wires. ``equiv`` compares the final netlist with the resynthesized patched RTL.

Revision C
----------

Revision C ends a LOAD in which the sample side saw ENABLE at 0 in any cycle in STOPPED, after
its handshake, so that only a LOAD with ENABLE at 1 throughout enters RUN (Control states in
the interface specification). Releases 1.1 and 1.2 look at ENABLE only in the last LOAD cycle,
so a LOAD whose ENABLE was cleared, by a CTRL write or a fabric reset, and set again before
that cycle enters RUN with a copy taken before the later staging and RSHIFT writes.

The sample side gets one flip-flop, ``abandoned``, which is set in LOAD while ENABLE is 0 and
cleared outside LOAD. The first settle cycle goes to STOPPED when the flag or ENABLE is 0, so
a LOAD with ENABLE steady keeps its length. The request and the copy are unchanged, so a
request is still withdrawn only by a sample reset.

Release 1.2 stays frozen, and revision C is an ECO on its final database, built by ``make
revc`` in ``build/revc``:

Sources
   ``revc/sources.sh`` writes revision B's sources with the patches in ``revc/`` on top. The
   patched RTL is synthesized with the same script, and that netlist is the reference for
   equivalence.

Cones
   Synthesis recodes the load step to one-hot. The next state changes for the FREE and
   SETTLE2 bits of the step, bit 0 of the sample state and the new flag. ``cap_ready`` and
   ``req_ready`` read the flag in the new netlist, but their next state is the same as
   release 1.2's for every value of the step, state, ENABLE and flag, so their cones stay as
   they are and ``equiv`` compares them.

ECO script
   ``flow/revc_insert.py`` removes the old cones' cells that nothing else loads, inserts the
   new cones and the flag's scan flip-flop, seeds each new cell at the mean of what it
   connects to and legalizes them with every start cell locked. The flip-flop takes the
   clock leaf net, reset net and scan enable net of the step register it sits beside, and
   joins the shortest ``clk_sample`` scan chain at the link where its detour is least, so the
   chains stay balanced. ``flow/revc_eco.sh`` then repairs and routes as revision B's steps
   do, in ``build/revc/flow``, whose files keep revision B's step names.

Sign-off
   ``signoff/nerine_ccs_revc.toml`` (``nerine_ccs_revc``) has the same locked limits, modes
   and clocks. Its ``[frozen]`` table starts from release 1.2's final database and keeps the
   ports, pins, pin order, outline, clock tree and placement, with the removed cells and the
   flag's flip-flop, a new sink of the ``clk_sample`` tree, as exceptions. The goals are set
   from the netlist difference before the first detailed route.

``make signoff`` builds and signs off release 1.1, and revision B and then revision C from a clean
checkout.
