Design review
=============

The plan was reviewed before any design work, with only the requirements and the plan at
hand. Each row below is a fault shown with a concrete case, the fix now in the
specification, and the test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``). Rows DR15 to DR19 concern revision B, which rounds half to even at the
quantizer and at the rescale, and row DR20 revision C, which ends an abandoned LOAD in STOPPED.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Port 0 was assumed on each macro's bottom edge and port 1 on its top, but the SRAM has
       pins on all four sides. With the outer columns against the core edge, 32 pins faced the
       outline and four banks could not be reached.
     - high
     - Every macro side with pins faces a channel. Macros are rotated a quarter turn and
       placed between the met4 bands with channels on all sides.
     - ``make check-floorplan`` (macro pin sides), global route without overflow at the macro
       pins (runs r04 and r06), detailed route of r06 clean at the SRAM pins by the sign-off
       routing check
   * - DR2
     - A quarter of met4 (870 um of 3,480 um) must stay free in bands, but an unrotated 2 x 4
       array leaves only 748 um of width free of SRAM met4, so the chip's bands would be
       blocked over the lower half of the block.
     - high
     - Macros rotated and placed between five evenly spaced 174 um bands at a 696 um pitch,
       bands reserved over the full die height, centre space kept as a logic spine.
     - ``make check-floorplan`` (band share 25%, no block met4 shape in a band), DFM table on
       the routed block of r06 (25.05%, no block met4 shape in a band)
   * - DR3
     - Back-to-back CTRL writes (ENABLE 0 then 1) left the synchronized ENABLE low for about
       two cycles while the pipelines need ten or more to drain, so the staged weights never
       loaded and the time index restarted with an old frame in flight.
     - high
     - Sample-side state machine STOPPED, LOAD, RUN, DRAIN, acting on ENABLE only where the
       specification says, with the state in STATUS.
     - ``enable`` run (back-to-back CTRL writes in mid-traffic)
   * - DR4
     - The staging weights could change while the active copy loaded, for example a staging
       burst while a sample-only reset ends, giving a mixed weight set.
     - high
     - Load request and grant handshake. The fabric side holds AHB writes with wait states
       while the grant is up, and the active copy loads on the synchronized grant.
     - ``ahb`` and ``enable`` runs (writes held during a load), ``sreset`` run, the crossings
       check (qualified crossing)
   * - DR5
     - With HRESETn passed through a synchronizer, a transfer started in the first cycle after
       HRESETn rises is sampled while the slave is still in reset and completes with OKAY, so
       the write is lost.
     - high
     - The fabric domain uses HRESETn directly. Its synchronous release is timed as recovery
       and removal within the AHB input budget.
     - ``freset`` run (write and read in the first cycle after the reset)
   * - DR6
     - A read right after a write to the same register returned the old value, because the
       read data was registered at the same edge as the write.
     - medium
     - ``ahb_hrdata`` comes from the read mux in the data phase, addressed by the registered
       address phase.
     - ``ahb`` run (write then read of CTRL and of a weight word, byte writes included)
   * - DR7
     - A read of the word being written at the same edge had two stated outcomes (new word,
       or zero as unwritten), and a one-cycle hold broke the fixed latency.
     - medium
     - The write word is forwarded into the bank read register. A frame accepted at edge F is
       readable by a group-0 request accepted at F+8 or later.
     - ``rmw`` run (each index requested at its first readable edge and one edge earlier, at
       first fill and after wrap-around)
   * - DR8
     - A collision-free bundle accepted behind a colliding one waited for it, so its latency
       reached 9 to 12 cycles, and latency was counted one edge short.
     - medium
     - ``req_ready`` is computed from the bundle at the pins, so no bundle is accepted behind
       a colliding one. Latency counts to the sampling edge and is 8.
     - ``workload`` run (``FIGURE readback_latency_cycles``), ``collide`` run (latency of the
       bundle after a four-way collision)
   * - DR9
     - The size ceiling of 72,000 synthesized cells allows twice the planned 36,000.
     - medium
     - None in the limits. The ceiling is on the synthesized netlist, and the planned size is
       held by the choice of LANES and by the outline fixed at RTL freeze.
     - Cell count at first synthesis and on the placed design, in the runs table
   * - DR10
     - With the exponent as a shift of 0 to 15, Walsh rows of +/-127 and all channels at
       2,047 give a coefficient of 4,159,504, which saturates at 63 x 2^15. Each channel
       reconstructs as 1,000 instead of about 2,015, so every coherent signal above half scale
       is flattened.
     - high
     - The stored exponent e means a shift of e + 1 (1 to 16) in the quantizer and the lanes.
       The same case now reconstructs as 2,000.
     - ``arith`` run (matrix 0 is this case), model test of the worked example
   * - DR11
     - ENABLE set, cleared and set again with a weight write right after. The first load
       request was withdrawn, its grant arrived late, and the next LOAD used that old grant
       while the held weight write completed, so the active weights could mix old and new
       bits with STATUS showing RUN.
     - high
     - A load request is never withdrawn. LOAD waits for the grant to be low before it raises
       its request, and after the copy waits for the grant's fall and two more cycles before
       it goes to RUN or STOPPED.
     - ``enable`` run (ENABLE dropped in LOAD, weight write right after)
   * - DR12
     - A sample reset alone while software has written half of a new matrix into staging. ENABLE
       stayed 1, so the store went through LOAD to RUN by itself with half of each matrix.
     - high
     - The fabric side clears ENABLE and sets SRESET_SEEN when it sees the sample reset. The
       minimum sample reset is 100 ns so that this is always seen.
     - ``sreset`` run (reset during a half-written staging sequence)
   * - DR13
     - The clock tree of the plan was built by the stock builder from each port buffer and
       balanced afterwards by delay cells on placement estimates. In r06 the routed arrivals
       of ``clk_sample`` spread over 1.9 ns at ss around a mean latency of 6.25 ns, port
       registers sat 1.006 ns from the mean (limit 0.5) and 538 clock pins were over 150 ps
       at tt.
     - high
     - A designed top from the floorplan (trunk repeaters, H-tree to taps, gates above the
       taps), leaves of drive 8 and up with a slew limit at ss, and balancing again on
       global-route parasitics (Clock tree in the plan).
     - Runs r07 to r15 (``runs/r07_designed_clock_tree.rst``), the sign-off clocks check, which
       passes from r10 on (r23: port registers within 0.337 ns of the ``clk_sample`` mean at
       ss, clock pin slew 127.3 ps at tt), and the DFM clock trunk row, which passes from r22
       on with the trunks routed first and held FIXED (r23: 0 segments;
       ``runs/r20_eco_trunks.rst``, ``runs/r23_closure.rst``)
   * - DR14
     - The plan drove the SRAM inputs straight from the spine, 700 um or more away, and read
       ``dout1`` straight into the read registers. In r06, 592 pins were over the 1.0 ns slew
       limit (worst ``din0[10]`` of bank 7 at 1.447 ns), one ``dout1`` pin drove 29.02 fF
       against 27.56 fF, and 1,393 antenna diodes sat on the SRAM input nets.
     - high
     - A buffer beside every SRAM input and ahead of every ``dout1`` load, placed by script just
       outside the macro-edge blockage, and slew repair with a margin from the r06 detours.
     - Run r08 (``runs/r08_sram_pin_nets.rst``), the sign-off electrical check. The SRAM pins
       are off its list from r12 on, and the check passes from r15 on, after the ECO in
       rounds (``runs/r15_eco_rounds.rst``)
   * - DR15
     - Revision B written on a scale of 2^e, which the unit descriptions used before the stored
       shift became e + 1 (DR10), is off by a factor of two. The case e = 0, R = 2, d = 5 reads
       as 1.25 instead of 2.5, and every rescale tie case is then built one step of R too low,
       where it is no tie.
     - medium
     - Revision B is stated on the stored shift e + 1, with s = R - (e + 1), and the plan's
       unit rows carry no scale of their own.
     - Model tests of the worked cases of both rounding points in revision B's patched
       ``model/test_model.py``, and the rescale ties at s = 1 with e = 0 in the ``arith`` run of
       the revision B bench
   * - DR16
     - A list of rescale ties with q even and odd, of both signs, at every s from 1 to 16
       cannot be completed. d lies in -32,512..32,768, so at s = 15 only d = 16,384 (q even)
       and -16,384 (q odd) are ties, and at s = 16 only d = 32,768 (q = 0). Five of the cases
       cannot be built and their coverage bins never close.
     - medium
     - The reachable ties are listed in the interface specification, and d = 32,768 (every
       mantissa -64, the channel's weights -128) is a required case.
     - The ``arith`` run of the revision B bench over the patched vectors, which reach every
       listed tie case. The patched ``model/gen_cases.py`` fails when a listed case is no
       longer reached.
   * - DR17
     - The quantizer also rounds half up. Four coefficients of 125 give mantissas of 63 (62.5
       exact) and four of -125 give -62, so every tie moves up. Carried to the sample, the
       quantizer's share of the offset is the larger wherever the channel's weight sum exceeds
       2^(e+1), and a change of the rescale alone leaves most of it in place.
     - medium
     - Revision B rounds half to even at both points.
     - Quantizer ties in the ``arith`` run of the revision B bench (every e, q even and odd,
       both signs, 63.5, 62.5 and -63.5), the model test of the mean rounding offset on random
       frames under both rules, the six rounding faults of ``signoff/nerine_ccs_revb.toml``
       (each caught by the arithmetic run), and ``equiv`` in revision B's sign-off run (r29,
       passed)
   * - DR18
     - The ECO's repair rounds work at ss and ff. A rerouted register output that also carries
       the scan link to the next flip-flop can need a hold buffer, and legalizing a new or
       resized cell moves its neighbours. Neither is a removed cell listed in ``[frozen]`` nor
       counted in goals set from the synthesized difference, so sign-off fails in the run that
       needed the repair.
     - medium
     - Every start cell is fixed before legalization, and repair is limited to the new cells
       and the changed nets. The goals hold an allowance for repair buffers, set before the
       first run.
     - ``frozen`` (cells_moved 0) and ``goals`` in revision B's sign-off run: r29 passed both
       with cells moved 0, resized 0, added 2,754 and nets rerouted 5,682
       (``runs/r29_release_1_2.rst``). Its hold repair put 8 delay buffers on lane 3's scan
       links, which the shift simulation passed through
   * - DR19
     - Flat synthesis shares cells whose inputs are equal. A term shared between lanes appears
       in all four lanes' cones, so inserting each cone at its lane adds three extra copies,
       and inserting it at one lane routes it across the north band.
     - low
     - The new logic takes its inputs only from the cones' registers. A shared term is built
       once, placed between the lanes and counted once.
     - The ECO's netlist difference report ``build/revb/flow/reports/revb_diff.rpt`` (cells
       removed and added for the quantizer, each of the four lanes and any shared term; no
       shared term in r27, r28 and r29), and ``goals`` in revision B's sign-off run (r29,
       passed)
   * - DR20
     - A LOAD looked at ENABLE only in its last cycle. A fabric reset while the request waited
       for its grant, or ENABLE set for one cycle and cleared, followed by new staging and a
       new ENABLE with RSHIFT, gave a RUN with the new staging and the old R (0 after the
       reset, 19 after the pulse), since the old request was granted after the writes and its
       LOAD saw ENABLE at 1 again at its end. No further LOAD came.
     - high
     - Releases 1.1 and 1.2 have it. In revision C a LOAD that sees ENABLE at 0 in any cycle
       completes its handshake and goes to STOPPED, and the next ENABLE starts a new LOAD.
     - ``freset`` run (a fabric reset 0 to 5 cycles after ENABLE, 36 reloads) and ``enable``
       run (the one-cycle ENABLE, 18 reloads, and reloads that clear and set ENABLE without
       waiting for STOPPED, 54), each checking the samples of the RUN against the matrix and R
       written before the last ENABLE; both fail on revision B

The same round checked these and found them to close: arithmetic widths (24-bit
coefficients, 17-bit lane sum), same-word merging, one frame in four cycles, the SRAM's
falling-edge read, the per-stage logic depth, port budgets, channel routing demand, IR drop
with 4 mW per SRAM, pin counts on both edges and scan chain lengths.

For revision B these were also worked through, and none fails: saturation after rounding (a
tie at 8,191.5 gives 8,191 in both revisions, and the ties next to both limits at s = 1 with
d = 16,381 and -16,383 differ between the revisions and stay in range), s <= 0, R = 0 and
s >= 17, the stored word and the ports, the zero sample of an unwritten time index, the
registers, scan and clock tree, padding, the met4 bands and the clock trunk layers.

Open items
----------

These were found after the review and are not closed.

* Mutant draw, default seed: two survivors that no port shows. A missing reset on lane 0's
  first valid stage (``rtl/ccs_lane.sv`` line 38, ``read_valid`` never reset) is cleared by the
  first clock edge inside any legal reset, because its input comes from registers held by that
  reset. A constant bit of lane 2's crossbar select offset (``rtl/ccs_crossbar.sv`` line 46, bit
  8 of the constant in ``bank_data[32*bank +: 32]``) is dropped by the simulator, which indexes
  a 256-bit vector with 8 bits, so the mutated design simulates exactly as the original. The
  bench failed at once on a copy that returns 0 for that out-of-range select.
* Mutant draw, seed 2: mutant 6 survives on both revisions, and no port shows it. It inverts
  ``(state == LOAD) && (step == STEP_REQUEST)`` in ``load_now`` (``rtl/ccs_control.sv`` line
  33), so the active copy is loaded one cycle after the grant is seen and again in every cycle
  until the grant is seen low, and the request falls one cycle late. ``clk_sample`` runs at
  twice the rate of ``clk_fabric``, so the late request falls within the same ``clk_fabric``
  cycle, and the grant, ``ahb_hreadyout`` and the length of the load do not change. A held
  staging write completes one ``clk_fabric`` cycle after the grant falls, 3.15 ns after the
  mutant's last copy. Every output port matched the real design in all twelve runs and in
  ``ahb``, ``enable``, ``freset`` and ``sreset`` at seeds 0 to 11. Only a ``clk_sample`` slower
  than twice ``clk_fabric``, which the specification does not cover, shows it (at 14 ns a held
  write reached the active copy in 59 of 300 loads). The trace is in the release run record of
  1.2 (r31, Mutants of the seed 2 draw). The draw's other survivor (mutant 15, the drain
  condition at ``rtl/nerine_ccs.sv`` line 243 held at 0, so that DRAIN ends when the lanes
  alone are idle) now fails the ``enable`` run, which drains four times with frames alone in
  flight.
* The two settle cycles at the end of LOAD cannot be shown to matter in zero-delay simulation,
  because ENABLE and the grant cross with equal synchronizer depth there.
* The sign-off command builds the bench at ``LANES`` = 4 only, the hardened configuration. A
  scratch copy of the bench and RTL at ``LANES`` = 6 failed right after power-on, with
  ``rec_valid`` high on all six lanes and no request. The cause was not looked for, so
  ``LANES`` other than 4 is untested.
