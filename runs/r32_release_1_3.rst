r32: revision C, release 1.3
============================

Releases 1.1 and 1.2 look at ENABLE only in the last cycle of LOAD. A LOAD whose ENABLE was
cleared, by a CTRL write or by a fabric reset, and set again before that cycle therefore enters
RUN with the copy it took at its grant. Two documented sequences show it. A fabric reset while
the request waits for its grant leaves the request standing, the fabric side grants it again
after the release, and the copy then takes the new staging with the RSHIFT of 0 that the reset
left. ENABLE set for one cycle and cleared starts a LOAD that STATUS does not show yet, and a
change of weights written after it ends in RUN with the first write's RSHIFT. In both, no
further LOAD follows, so the RSHIFT of the last ENABLE is never used.

Revision C adds one flip-flop to the sample-side control, ``abandoned``, set in LOAD while the
synchronized ENABLE is 0. The first settle cycle goes to STOPPED when the flag or ENABLE is 0,
so a LOAD that saw ENABLE at 0 completes its handshake and ends in STOPPED, and the next
ENABLE starts a new LOAD from STOPPED. A LOAD with ENABLE steady keeps its length, and the
request and the copy are unchanged (``revc/rtl.patch``).

The machine of this run was new, with no build folder. r32 built release 1.2's final database
again from ``release/1.1`` with ``make revb`` in a clean clone at 1bf7ffa on an empty build
folder (7 threads), and then ran revision C's ECO and sign-off on it at later commits of the
same day.

Bench
-----

The new cases are in ``revc/bench.patch``: the ``freset`` run hits a LOAD with a fabric reset 0
to 5 ``clk_sample`` cycles after ENABLE is written (36 reloads at six clock offsets), and the
``enable`` run sets ENABLE for one cycle before a change of weights (18 reloads) and clears and
sets ENABLE without waiting for STOPPED, with the clear 0 to 17 cycles after ENABLE (54
reloads). Each reload captures 8 frames in the RUN that follows and reads every channel back,
and each sample is compared with the matrix and R written before the last ENABLE as well as
with the bench's model. The model now takes the active copy from the staging at the last CTRL
write that set ENABLE from 0 to 1, ready may rise only after ENABLE has been seen at 1 for 18
edges, and STATUS may not show RUN within 275 ns of such a write made outside RUN.

Before the mend (revision B's sources with ``revc/bench.patch`` alone), the sign-off command's
bench check failed the ``enable`` and ``freset`` runs and passed the other ten:

::

   fail run/test=enable: BENCH FAIL (10 errors, stopped early), after: ERROR 84350.000 ns [enable]
     ready high at edge 6749, only 3 edges after ENABLE was first sampled at 1 (edge 6746, 0 at
     edge 6745): a LOAD that saw ENABLE at 1 in every cycle cannot end so soon, ...
   fail run/test=freset: BENCH FAIL (10 errors, stopped early), after: ERROR 98862.500 ns [freset]
     ready high at edge 7910, only 3 edges after ENABLE was first sampled at 1 ...

The same binaries with the error limit lifted counted the failing reloads:

.. list-table::
   :header-rows: 1

   * - Case
     - Reloads failed before the mend
     - Note
   * - Fabric reset in the load
     - 33 of 36
     - the other 3 had a reset that cleared ENABLE before any ``clk_sample`` edge saw it, so no
       LOAD started; 29 to 111 of 128 samples wrong, for example ``rec_data -8192, but matrix
       B with R = 9 (freset reload 1) gives -4254``
   * - One-cycle ENABLE
     - 18 of 18
     - 127 or 128 of 128 samples wrong
   * - Reload without waiting
     - 21 of 54
     - every clear that fell before the grant; 5 with wrong samples, 16 caught by the ready and
       STATUS timing checks alone. The 33 others fall where both revisions behave alike

On revision C all twelve runs pass; the ``enable`` run now simulates 306 us (82 us before) and
``freset`` 198 us (95 us). Coverage is 100% of lines and 99.1% of branches (the branch missed is
``rtl/ccs_control.sv`` line 58, a LOAD that starts with the grant still high, as before). The
mutant draw caught 28 of 30 and 20 of 20 in control, with the two survivors of earlier draws
(lane 0's ``read_valid`` reset, the crossbar's constant bit); the one drawn mutant in the new
logic (line 73) fails the ``ahb`` run.

Two faults in the new flag are in revision C's sign-off configuration, each seen to fail the
``enable`` run before it was listed: the flag not held (``tests/faults/revc_flag_not_held.patch``)
and the first settle cycle ignoring it (``revc_settle_ignores_flag.patch``). Neither fails the
``freset`` run or the one-cycle ENABLE. There the new ENABLE write completes after the grant
falls and crosses with it, so the first settle cycle sees ENABLE at 0 with or without the flag,
and only the reloads that set ENABLE again early depend on it. No case sets ENABLE again after
a fabric reset before the hit LOAD's grant.

Release 1.2's database
----------------------

``make revb`` ran from 07:53:46 to 11:11:04 (3 h 17 min). Each step's output equals r29's and
r31's where their records give a hash, and the marker counts are theirs:

.. list-table::
   :header-rows: 1

   * - Step
     - r31 (s)
     - r32 (s)
     - Outputs
   * - insert
     - 809
     - 766
     - ``5_revb_0_repair.odb`` ``5a4ff93c6ec262a1``, equal
   * - judge
     - 98
     - 87
     - no failing row
   * - route0
     - 2,939
     - 2,777
     - 0 markers
   * - rcx1, repair1, route1
     - 49, 102, 2,991
     - 46, 93, 3,533
     - 2 markers
   * - rcx2, repair2, route2
     - 44, 95, 2,383
     - 41, 87, 2,608
     - 1 marker
   * - rcx3, repair3, rounds 3 and 4
     - 50, 50
     - 47, 50
     - nothing to repair
   * - marker round (route5)
     - 1,266
     - 1,185
     - ``5_revb_5.odb`` ``df6071b770b0d94f``, equal, 0 markers

The finish and hand-off followed, and the LEF equals ``handoff/nerine_ccs.lef`` after its first
line.

A trial on release 1.1's final database
---------------------------------------

While that ran, the insertion was tried on release 1.1's final database, unpacked from
``release/1.1``, on 4 threads in a clone of its own: release 1.1's load control is release
1.2's, so the same cells leave and enter. It removed 3 cells and added 26 (the 25 cells of the
new cones and the flag's flip-flop), put the flip-flop into chain 6 with a detour of 362.7 um
and routed 47 nets again. Round 0's route took 6 minutes to 0 markers, and the rounds ended
after round 1. On its final database the sign-off command passed ``frozen``, ``equiv`` (against
release 1.1's RTL with ``revc/rtl.patch``, synthesized apart), ``rtl``, ``structure``,
``crossings``, ``routing``, ``antenna``, ``drc``, ``lvs``, ``slack``, ``clocks`` and
``electrical``, and counted cells added 33, removed 3, moved 0 and nets rerouted 87 (``goals``
itself stopped on the bench figures, which that subset of checks did not measure). The scan
shift simulation passed on 3,099 flip-flops, the floorplan check on 58 items, and the DFM table
on 10 rows. ``equiv`` passing there showed that ``cap_ready`` and ``req_ready`` can keep
release 1.2's cones: in the new netlist they read the flag, but an evaluation of both
netlists' next-state functions over every value of the step, state, ENABLE and flag (40 random
values of the other inputs each) found them equal, while the FREE bit of the step differed in
376 of 10,240. The nets rerouted goal (at most 200) was written after this trial.

Revision C's ECO
----------------

From 11:12, ``make signoff-revc REVC_SIGNOFF_ARGS=--record`` at c5ccaa9 on r32's build folder
ran revision C's sources, synthesis and ECO steps (``build/revc``), with revision B's steps up
to date:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - Result
   * - insert
     - 110
     - 3 cells removed, 26 added; flag in chain 6 between ``u_store.g_bank[0].u_bank.wr_data[9]``
       and ``wr_data[10]``; before repair at global route setup -0.562 ns, hold -0.148 ns, 245
       pins over the slew limit (the reset, scan enable and clock leaf nets without wire);
       fresh global route of 54 nets, overflow 0
   * - judge
     - 93
     - no failing row; ``clk_sample`` ss setup +0.376 ns, ff hold +0.048 ns
   * - route0
     - 255
     - 0 markers, 0 antenna nets; 33 new nets, 46 with a different wire
   * - rcx1, repair1, route1
     - 41, 83, 242
     - extracted setup +0.376 ns, hold +0.047 ns; 3 nets routed again, 0 markers
   * - rcx2, repair2
     - 41, 56
     - nothing to repair; the later rounds pass ``5_revb_1`` on

The finish and hand-off views were written by 11:30, and the LEF equals release 1.1's after its
first line. The close-up ``runs/nerine_ccs_revc_eco.png`` (``make revc-picture``) draws the 33
cells in red and blue and the wires of their nets in yellow.

Sign-off
--------

The first sign-off run stopped in ``rebuilt``, because ``handoff/revc`` was not yet committed.
The views were copied from this build (``make revc-handoff-update``), committed as 3ae7d98, and
``make signoff-revc REVC_SIGNOFF_ARGS=--record`` was run again there from 11:36. Its summary
(``build/signoff/revc/summary.txt``; the local change is ``runs/signoff.csv``, which
``--record`` writes):

::

   signoff    pass    1857  SIGNOFF PASS nerine_ccs_revc: 32 passed; not applicable: levels, record
   scan       pass     100  tests/scan/run.sh build/revc/flow/6_final.odb build/revc/flow/scan_chains.json
   fourstate  pass       5  tests/fourstate/run.sh --rtl build/revc/src/rtl
   dfm        pass      17  openroad -python -no_init -no_splash flow/dfm_table.py build/revc/flow/6_final.odb ...
   floorplan  pass      46  openroad -python -no_init -no_splash flow/check_floorplan.py ...
   5 of 5 parts passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r31)
     - Release 1.3 (r32)
   * - Setup ``clk_sample``, ss
     - +0.231 ns
     - +0.231 ns, ``req_data[8]`` to ``req_ready``
   * - Output setup ``clk_fabric``, ss
     - +0.746 ns
     - +0.745 ns, ``u_config.data_addr[3]`` to ``ahb_hrdata[12]``
   * - Hold, ff
     - +0.048 ns
     - +0.048 ns
   * - Shift setup, ss
     - +7.062 ns
     - +7.062 ns
   * - Port skew ss, ``clk_sample`` / ``clk_fabric``
     - 0.339 / 0.363 ns
     - 0.339 / 0.367 ns
   * - Clock pin slew, tt
     - 127.3 ps
     - 127.3 ps
   * - Placed cells, utilization
     - 40,450, 45.74%
     - 40,480, 45.75%
   * - Cells added, removed, moved; nets rerouted
     - 2,754, 2,318, 0; 5,682
     - 33, 3, 0; 82
   * - Power, IR drop (estimates)
     - 123.7 mW, 0.071%
     - 123.7 mW, 0.071%
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

The 33 added cells are the 26 of the insertion and 7 repair and hold buffers. The DFM table of
the final database is ``doc/dfm_table_revc.rst`` (10 of 10).

The figures were committed in 6649702 with the DFM table and pictures, and ``signoff run
signoff/nerine_ccs_revc.toml --release -D layout=build/revc/flow/6_final -j 7`` on the same build
folder at 6649702, from 12:08 to 12:44, gave SIGNOFF PASS nerine_ccs_revc, 33 passed, with
``record`` comparing 18 figures with the rows of 3ae7d98's run and ``release`` true in its
report.

Not run or not checked
----------------------

* One ``make signoff`` from an empty build folder at a single commit, which would also rebuild
  release 1.1 and compare it with the archive, was not run. r32's release 1.2 database came
  from an empty folder, and revision C's steps ran on it at c5ccaa9 and 3ae7d98, which change
  no revision B input.
* The bench runs at ``LANES`` = 4 only. A scratch copy of bench and RTL at ``LANES`` = 6
  failed right after power-on (``rec_valid`` high on all six lanes with no request). The cause
  was not looked for.
* The trial's figures rest on release 1.1's database and are not revision C's.
