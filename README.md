# Nerine-CCS

Nerine-CCS is the compressed channel store of one 16-element group of an ultrasound receive
beamformer, on sky130hd at 80 MHz. It takes one 192-bit frame of 16 channels every fourth
sample clock, projects it onto four principal components with a 4 x 16 matrix of 8-bit
weights, quantizes the four coefficients into one 32-bit word (shared 4-bit exponent, four
7-bit mantissas) and writes it into a 4,096-sample circular store of eight 512 x 32 SRAM banks.
Four readback lanes each take one (channel, time index) request per cycle and return the
reconstructed 14-bit sample 8 cycles later. Configuration is over AHB-Lite at 40 MHz. The block
is hardened flat as one level, `nerine_ccs`, with our own Yosys and OpenROAD stages.

![Routed nerine_ccs: eight SRAMs between the reserved met4 bands, logic in the north band and the centre spine](runs/nerine_ccs_routed.png)

**Signed off: release 1.1 (r23, again in r28 at e9b3101) and release 1.2, revision B (r29,
sign-off at 7839b06). Release 1.1's rebuild in r29 had not ended when this was written.**

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | e0124e5 | r16, one `make signoff` from an empty build folder | SIGNOFF PASS, 31 checks passed; DFM clock trunk row failing at 3,048 segments (`runs/r16_release.rst`) |
| 1.1 | 61ef1cd | r23 at 30deffa, and the release run r24 at 61ef1cd, each one `make signoff` from an empty build folder; rebuilt on a new machine as r25 and signed off again in r28 at e9b3101 | SIGNOFF PASS, 31 checks passed, every own check passing; r24's stage databases byte for byte r23's; r25's LEF, Liberty views and routed picture equal r23's, and r28's sign-off figures equal r23's (`runs/r23_closure.rst`, `runs/r25_revb.rst`). Its final database is archived in `release/1.1` |
| 1.2 (revision B) | 7839b06 | r29: `make signoff` from a clean clone at 5ac5e37 on an empty build folder, revision B's ECO from the archive; its last route left one marker, the marker round was added (7120ef9) and `make signoff-revb` resumed at it on r29's build folder; the hand-off views were then committed (5d43f1a), the floorplan check's scan trace mended (7839b06) and revision B's sign-off run at 7839b06 on the same build folder | SIGNOFF PASS nerine_ccs_revb at 7839b06, with frozen, equiv, goals, faults and rebuilt among the passed checks; scan, four-state, DFM (10 of 10) and floorplan checks pass (`runs/r29_release_1_2.rst`) |

Release 1.1's sign-off passed with `frozen`, `levels` and `faults` not applicable (nothing
frozen or levelled, no fault listed), and `rebuilt`, `record` and `lock` among the passed
checks. The scan shift simulation, the four-state check, the floorplan check and all ten rows
of the DFM table pass, the clock trunk row among them (0 met1 or met2 segments over 2 um on the
1,698 trunk nets). `signoff run --release` on the build folders of r23 and r24 gave SIGNOFF
PASS.

Revision B rounds half to even at the quantizer and at each lane's rescale (Rounding in
`doc/interface.rst`). It is an ECO on release 1.1's signed-off final database, archived in
`release/1.1`, whose RTL, scripts and make targets stay as they are: its RTL, model, vector
and testbench changes are patches in `eco/`, applied to a copy under `build/revb/src`, and
`make revb` runs the ECO steps and the frozen flow's finish and hand-off in `build/revb`
(plan, Revision B). Its sign-off configuration is `signoff/nerine_ccs_revb.toml`, its hand-off
views are committed in `handoff/revb`, and its DFM table is `doc/dfm_table_revb.rst`. Runs are
listed in `runs/runs.rst`.

Revision B's netlist difference (r29, `build/revb/flow/reports/revb_diff.rpt`): release 1.1's
cones synthesize to 734 cells in the quantizer and 406, 394, 393 and 393 in lanes 0 to 3, with
no shared term; revision B's to 779 and 486, 495, 470 and 487. The ECO removed 2,318 cells
(707, 408, 396, 410 and 397) and the 71 antenna diodes on their nets, and kept 19 cone cells
that also load other logic. Its sign-off counted 2,754 cells added, 2,318 removed, 0 moved, 0
resized and 5,682 nets rerouted, within the goals set before the first run.

![Revision B routed, r29](runs/nerine_ccs_revb_routed.png)

## Targets and results

The SRAM has only a typical view, so SRAM paths are estimates, and its power is the 4 mW per
macro of the specification, so power and IR drop are estimates. Figures are from the sign-off
command unless a script is named. Release 1.1's are from r23 at 30deffa (r28 at e9b3101 gave the
same), revision B's from r29's sign-off at 7839b06.

| Target | Specification | Release 1.1 | Revision B (1.2) | Met |
|---|---|---|---|---|
| Sample clock | 80 MHz at ss 1.60 V 100 C, 5% OCV, 375 ps | setup WNS +0.227 ns (`req_data[8]` to `req_ready`) | +0.231 ns, same path; +0.376 ns at the flow's own report, into the new cones +2.83 ns at global route | yes |
| Fabric clock | 40 MHz, 750 ps | setup WNS +0.746 ns (`u_config.data_addr[3]` to `ahb_hrdata[12]`) | +0.746 ns, same path | yes |
| Hold | ff, 50 ps uncertainty | WNS +0.097 ns (`clk_fabric`), +0.049 ns (`clk_sample`), func and shift | +0.048 ns (`clk_sample`), func and shift; `clk_fabric` +0.100 ns in the flow's final report | yes |
| Scan shift | 20 MHz, eight chains | setup +7.08 ns at ss, hold as above; shift simulation through all 8 chains passes | setup +7.06 ns at ss; shift simulation passes | yes |
| Clock tree | clock pin slew 150 ps at tt; port registers within 0.5 ns (`clk_sample`) and 0.75 ns (`clk_fabric`) of the mean | clock pin slew 127.3 ps; port skew at ss / tt / ff 0.337 / 0.168 / 0.097 ns (`clk_sample`), 0.363 / 0.191 / 0.131 ns (`clk_fabric`) | 127.3 ps; 0.339 / 0.171 / 0.098 ns (`clk_sample`), 0.363 / 0.191 / 0.131 ns (`clk_fabric`); the tree is release 1.1's (`frozen`) | yes |
| Slew and capacitance | Liberty and 1.0 ns | 0 pins over 1.0 ns or over a capacitance limit at any corner | 0 | yes |
| Antennas | none | 0 nets | 0 | yes |
| Readback latency | at most 9 cycles | 8 cycles | 8 | yes |
| Lane rate | 1,000 per mille | 1,000 | 1,000 | yes |
| Capture rate | 250 frames per 1,000 cycles | 250 | 250 | yes |
| Planned size | about 36,000 placed cells | 30,762 cells synthesized, 40,055 placed without taps and fill | 32,039 synthesized, 40,450 placed | yes |
| Outline | 2:1, long edge north, 45% | die 3,459.84 x 1,729.92 um, 45.70% | same die, 45.74% | yes |
| Reserved met4 bands | a quarter of the tracks | 25.05%, no block met4 shape inside (`flow/dfm_table.py`) | as release 1.1 (`doc/dfm_table_revb.rst`) | yes |
| Signal routing met1 to met4, met5 power only |  | 0 um on met5 (`flow/dfm_table.py`) | 0 um | yes |
| Clock trunks on met3 and met4 | every net above the leaf buffers | 0 met1 and met2 segments over 2 um on 1,698 trunk nets (`flow/dfm_table.py`) | 0 on 1,698 | yes |
| Padding | one site beside cells with 5 or more signal pins | 0 misses (`flow/dfm_table.py`) | 0 | yes |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.071% on VGND, 0.064% on VPWR (estimate); power 123.4 mW (estimate) | 0.071% and 0.064% (estimate); 123.7 mW (estimate) | yes |
| DRC, LVS, routing | none | 0 DRC (SRAM inside not checked, density not checked), LVS clean, router checker clean | the same | yes |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches | 100%, 99.1% | yes |
| Mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | yes |

The DFM table with the script that applies each rule is `doc/dfm_table.rst`, written by
`flow/dfm_table.py` from run r23 (as `make dfm-table RUN=r23` writes it), and revision B's is
`doc/dfm_table_revb.rst`, from r29 (`make revb-dfm-table RUN=r29`). The integration notes hold what
the chip team needs to place four copies.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review table
  (`doc/design_review.rst`, rows DR1 to DR14).
- Bit-exact reference model (`model/`) and the arithmetic vectors it writes (`tests/cases/arith/`).
- Full-size RTL and the testbench, with a run for every reset case of the specification
  (`doc/interface.rst`). On the final netlist the sign-off command's bench, gatesim,
  coverage, mutants, equiv, rtl, structure and crossings pass.
- Flow from synthesis to GDS under make: scan stitched into eight chains, a clock tree built
  from the floorplan and balanced again on global routes, drivers beside every SRAM pin, long
  wires buffered at global route, antenna repair with legalized diodes, an ECO stage on the
  extracted routed database that runs in rounds until its own extraction shows no pin over a
  limit and routes only what each round changes, fill, extraction per corner, GDS, hand-off
  views (`make handoff`) and `make signoff`.
- On r23, one `make signoff` from an empty build folder: every check of the sign-off command,
  among them slack in both modes at every corner, clocks (port skew and clock pin slew),
  electrical (slew, capacitance, fanout), antennas, placement, macros, grid, routing, DRC, LVS,
  power, IR, parasitics, corners, sdc, constrained, exceptions, rebuilt, goals, record and
  lock; and the scan shift simulation, the four-state check, the floorplan check and all ten
  DFM rows.
- Clock trunks routed alone on met3 and met4 and held FIXED through the main route and the ECO
  (`flow/route_trunks.py`, `flow/wire_type.tcl`), with a later ECO round routing again any trunk
  that a round laid on met1 or met2: 0 segments over 2 um in r23 (release 1.0: 3,048).
- Hand-off views read back by the tools an integrator uses; LEF and Liberty committed in
  `handoff/` and compared with the rebuilt ones by the sign-off command.
- RTL freeze, with the outline, band grid and macro places of r06 fixed (`doc/plan.rst`).
- Release 1.1 rebuilt on a new machine (r25) and signed off again at e9b3101 (r28): SIGNOFF
  PASS with 31 checks, every figure equal to r23's, the committed LEF and Liberty views and the
  routed picture equal byte for byte; r23's databases are gone, so the stage databases
  themselves could not be compared with r23's.
- Release 1.1's signed-off final database archived in `release/1.1` (r25's `6_final.odb`,
  SHA-256 `6860f289...`, packed with xz to 14.3 MB; the folder holds 14.5 MB), with its
  floorplan files, `SHA256SUMS` and the make target that writes it again. Its extraction and
  synthesized netlist are derived instead (equal byte for byte, the SPEF but for its date
  line). `make archive-check` compares a rebuild with it and failed on a database with one
  cell moved.
- Release 1.2 (revision B) signed off (r29): `make revb` starts from the archive, with no
  build of release 1.1. Each ECO step is a make target with its own database, reports and
  content stamp, and a stopped run resumes at the step it stopped in (shown in r30, stopped
  inside round 0's route and resumed there, and in r29, resumed at its marker round). The
  insertion step ends with a global route in a session of its own, which must reach overflow
  0 (r29: 0 on 2,964 nets); round 0's route then took 39 minutes to 0 markers (r28: 91
  minutes, 90 markers). A marker round spreads the new cells at any marker left after the
  repair rounds and routes their nets again (r29: 1 marker to 0 in 18 minutes).
- Revision B's sign-off at 7839b06: SIGNOFF PASS nerine_ccs_revb, with `frozen` (ports, pins,
  pin order, outline, clock tree, placement: 0 changes), `equiv`, `goals` (2,754 cells added,
  2,318 removed, 0 moved, 5,682 nets rerouted), `faults` (the six rounding faults, each caught
  by the arithmetic run) and `rebuilt` (its LEF and three Liberty views in `handoff/revb`)
  among the passed checks, and the scan shift simulation, the four-state check, the DFM table
  (10 of 10) and the floorplan check passing. Its LEF equals release 1.1's in all but its
  first line (`flow/lef_check.sh` in `make revb`).
- `signoff/nerine_ccs_revb_removed.toml` is the same when written from the ECO on the final
  database (r27 and r28) as when written from the trial on `4_route.odb`.

Open:

- Release 1.1's rebuild in r29 (beside revision B, on 8 threads) had reached its main
  detailed route when this was written, so no rebuild has yet been compared with the archive
  by `make archive-check`. OpenROAD writes a database that it has read unchanged with the same
  bytes, but two separate builds have not been compared.
- r29 is not one uninterrupted `make signoff`: its revision B side stopped at the ECO check on
  one marker at 5ac5e37, was resumed with `make signoff-revb` at 7120ef9 on the same build
  folder (the marker round, written then), whose sign-off failed on `rebuilt` alone (its LEF
  against release 1.1's, which differ in the first line) and whose floorplan check misread two
  scan chains (a trace that stopped at delay buffers). Revision B's passing sign-off ran at
  7839b06, after the hand-off views were committed (5d43f1a) and the trace mended, with
  `tests/run_signoff.sh` in an output folder of its own on r29's build folder. Its
  `runs/signoff.csv` rows are from that run. No run from an empty build folder has yet gone
  through the marker round.
- The insertion's own congestion rounds still report overflow 12, 4 and 4 in their session,
  which a session of their own does not confirm; the step's judgement is the fresh global
  route, and the rounds' figures are kept only as a record.
- The marker round was shown to clear r29's one marker; on a copy of r28's round 1 database
  (2 markers) its trial was stopped at 88 markers after 11 iterations to free the cores.
- Two mutants survive in the drawn set, and no port shows either. A missing reset on lane 0's
  first valid stage is cleared by the first clock edge inside any legal reset, because its
  input comes from registers held by that reset. A constant bit of lane 2's crossbar select
  offset is dropped by the simulator, which indexes a 256-bit vector with 8 bits, so the
  mutated design simulates exactly as the original. The bench failed at once on a copy that
  returns 0 for that out-of-range select.
- The two settle cycles at the end of LOAD cannot be shown to matter in zero-delay simulation,
  because ENABLE and the grant cross with equal synchronizer depth there.
- The DRC deck treats the SRAM as a black box and did not check density.
- Revision B's reachable ties are counted in bins by the patched vector generator and checked
  in the arithmetic run, not by covergroups (the bench has none). With the mutant draw's seed
  2, two control-logic mutants survive on both revisions and got no new test.

## Running

The test command is `make test` (`tests/run_ci.sh`): model tests, the four-state reset check,
the wire type check (`make check-wire-type`), the archive comparison on good and bad inputs
(`tests/cases/archive_bad`) and the archive's committed files against `SHA256SUMS`,
`signoff run signoff/nerine_ccs.toml --only lock,design,bench,coverage,mutants`, revision B's
sources (`eco/sources.sh`), its patched model tests in `build/revb/src` and the same function
checks on `signoff/nerine_ccs_revb.toml`, synthesis, floorplan and global placement with the
flow's CI checks (`make ci-flow`), and `signoff run --early` on the placed database. It took
283 s on 8 threads for `.ci/run` from a clean clone with an empty HOME at release 1.1, before
the revision B steps. With them it took 1,113 s on 4 cores from an empty build folder, of which
183 s went to release 1.1's function checks, 192 s to revision B's three steps and 643 s to
`make ci-flow`; `.ci/run` from a clean clone at ae88587 took 939 s on 8 threads, with a flow
run beside it, and at 5ac5e37, with the archive steps, 848 s beside r29.

| Target | Result |
|---|---|
| `make synth` | `build/synth/nerine_ccs.v` |
| `make floorplan` | `build/flow/1_floorplan.odb` |
| `make place` | `build/flow/2_place.odb`, reports and pictures in `build/flow/reports/` |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make cts` | `build/flow/3_cts.odb`, with timing in both modes |
| `make route` | `build/flow/4_1_grt.odb` (stops on overflow or slack below its floors), `build/flow/4_2_trunks.odb` (clock trunks routed alone on met3 and met4 and held FIXED), `build/flow/4_route.odb`, the layer check |
| `make check-wire-type` | `flow/wire_type.tcl` on a small wire of its own, with two bad streams it must refuse |
| `make eco` | `build/flow/5_eco.odb`: the routed database repaired on its extracted parasitics in up to four rounds, with only the changed nets routed again each round, and the ECO check |
| `make finish` | `build/flow/6_final.odb`, `.def`, `.gds`, SPEF per corner, timing on the SPEF |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists and SDC in `build/handoff/`, each read back by KLayout, OpenROAD or OpenSTA; `make handoff-update` copies the LEF and Liberty views to `handoff/` |
| `make signoff` | release 1.1's rebuild and revision B's ECO side by side, neither waiting for the other. Release 1.1: everything to GDS and the hand-off views, `make archive-check`, then `signoff run signoff/nerine_ccs.toml` (both modes, all corners), the scan shift simulation, the four-state check, the DFM table and the floorplan check (summary in `build/signoff/summary.txt`, log in `build/signoff/release.log`). Revision B: `make revb`, then the same checks on `signoff/nerine_ccs_revb.toml` (`build/signoff/revb/summary.txt`, log in `build/signoff/revb.log`). `REVB_SIGNOFF_ARGS` passes options such as `--record` to revision B's run alone |
| `make archive-check` | compares release 1.1's rebuilt final database and floorplan files with `release/1.1/SHA256SUMS`, byte for byte, and fails on any difference |
| `make release-archive` | writes `release/1.1` from a build of release 1.1 (`flow/release_archive.sh`) |
| `make revb` | revision B: `eco/sources.sh` (patched copy in `build/revb/src`), synthesis of the patched RTL and again of release 1.1's RTL (checked against the archive), the ECO steps of `flow/revb_eco.sh` on the database unpacked from `release/1.1`, each a make target with a content stamp (`build/revb/flow/steps/`), then finish and hand-off views in `build/revb/flow` and `build/revb/handoff`. It needs no build of release 1.1 |
| `make revb-frozen` | rewrites `signoff/nerine_ccs_revb_removed.toml`, the removed cells that revision B's `[frozen]` table excepts, from the ECO's report |
| `make signoff-revb` | revision B's sign-off and own checks alone, on `build/revb` |
| `make revb-handoff-update`, `make revb-dfm-table RUN=NAME` | copy revision B's Liberty views to `handoff/revb/`; write its DFM table to `doc/dfm_table_revb.rst` |
| `make cases` | rewrites `tests/cases/arith/` from the model and runs the model tests |

One `make signoff` took 127.5 minutes on 8 threads in r23, alone on the machine: 7 from
synthesis to global route, 1.5 for the clock trunk route, 55.7 of detailed routing with its
antenna round, 51.3 for the ECO (round 1 35.3, round 2 15.3, round 3 found nothing to repair),
1 for the finish and the hand-off views, and 11 for the sign-off command and the own checks.
On the present machine release 1.1 alone took over five hours in r25 (22 minutes to the trunk
route, 192 for the main route, 98, 39 and 1.3 for the ECO rounds, 5 for the finish and views,
22 for the sign-off command), with trials beside it for most of that time. In r29 revision
B's side took, on 7 threads beside release 1.1's rebuild: 1.3 minutes to unpack the archive and
synthesize both netlists, 12.2 for the insertion step, 1.4 for the judgement, 38.9 for round
0's route, 53.5 for round 1 (route 51.1), 42 for round 2 (route 40), 1.6 for round 3 (nothing
to repair), 17.8 for the marker round, 5 for the finish and the hand-off views, and 39 for its
sign-off at 7839b06 (35 for the sign-off command, the six faults 3.4 of them, and 4 for the own
checks).
The make target exits with an error while the DFM table has a failing row.
Stages rerun when
the content of their inputs changes. `build/` may be a link to a cache folder.

The RTL is frozen: an RTL change now needs a reason from a report, a review or a failing test,
named in its commit. The outline, band grid and macro places are fixed (`doc/plan.rst`,
Floorplan), and the sign-off configuration holds the die size as goals.

## Tools

The machine's `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed
off. The flow needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, xz (to unpack `release/1.1`), and sky130A with sky130_fd_sc_hd and
sky130_sram_macros in `$PDK_ROOT`.
