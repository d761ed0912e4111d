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

**Signed off: release 1.1, again in r28 at e9b3101. Not signed off yet: revision B (release 1.2), whose first whole sign-off run (r28) was in its ECO repair rounds when this was written.**

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | e0124e5 | r16, one `make signoff` from an empty build folder | SIGNOFF PASS, 31 checks passed; DFM clock trunk row failing at 3,048 segments (`runs/r16_release.rst`) |
| 1.1 | 61ef1cd | r23 at 30deffa, and the release run r24 at 61ef1cd, each one `make signoff` from an empty build folder; rebuilt on a new machine as r25 and signed off again in r28 at e9b3101 | SIGNOFF PASS, 31 checks passed, every own check passing; r24's stage databases byte for byte r23's; r25's LEF, Liberty views and routed picture equal r23's, and r28's sign-off figures equal r23's (`runs/r23_closure.rst`, `runs/r25_revb.rst`) |
| 1.2 (revision B) | none yet | r28, one `make signoff` at e9b3101 on r25's build folder, running (ECO round 1) at the time of writing; r27 at bb2392b stopped | not signed off: no revision B sign-off run has ended (`runs/r25_revb.rst`) |

Release 1.1's sign-off passed with `frozen`, `levels` and `faults` not applicable (nothing
frozen or levelled, no fault listed), and `rebuilt`, `record` and `lock` among the passed
checks. The scan shift simulation, the four-state check, the floorplan check and all ten rows
of the DFM table pass, the clock trunk row among them (0 met1 or met2 segments over 2 um on the
1,698 trunk nets). `signoff run --release` on the build folders of r23 and r24 gave SIGNOFF
PASS.

Revision B rounds half to even at the quantizer and at each lane's rescale (Rounding in
`doc/interface.rst`). It is an ECO on release 1.1's final database, whose RTL, scripts and
make targets stay as they are: its RTL, model, vector and testbench changes are patches in
`eco/`, applied to a copy under `build/revb/src`, and `make revb` runs the ECO stage and the
frozen flow's finish and hand-off in `build/revb` (plan, Revision B). Its sign-off
configuration is `signoff/nerine_ccs_revb.toml`. Runs are listed in `runs/runs.rst`.

Revision B's ECO stage has run on release 1.1's final database in r27 and r28 (plan, Revision
B; `runs/r25_revb.rst`). Before the first detailed route it is judged with the changed nets on
their global route estimate and every kept net on release 1.1's extraction; in r28 no group,
corner or mode failed (worst setup +0.370 ns at ss and hold +0.050 ns at ff, both on release
1.1's own paths; into the 84 cone endpoints +2.83 ns setup and +0.35 ns hold). r27 was stopped
in its third repair round because three nets from lane registers into the new cones stayed at
1.02 to 1.10 ns against the 1.0 ns slew limit; e9b3101 keeps the registers' sizes fixed so that
the repair buffers those nets, and r28 runs with it. On r27's round 2 database `equiv`,
`structure`, `crossings` and `frozen` passed, with cells added 2,745, removed 2,318, moved 0,
resized 0 and nets rerouted 5,694.

## Targets and results

The SRAM has only a typical view, so SRAM paths are estimates, and its power is the 4 mW per
macro of the specification, so power and IR drop are estimates. Figures are from the sign-off
command unless a script is named.

| Target | Specification | Measured (run r23, commit 30deffa; r28 at e9b3101 equal) | Met |
|---|---|---|---|
| Sample clock | 80 MHz at ss 1.60 V 100 C, 5% OCV, 375 ps | setup WNS +0.227 ns (`req_data[8]` to `req_ready`) | yes |
| Fabric clock | 40 MHz, 750 ps | setup WNS +0.746 ns (`u_config.data_addr[3]` to `ahb_hrdata[12]`) | yes |
| Hold | ff, 50 ps uncertainty | WNS +0.097 ns (`clk_fabric`), +0.049 ns (`clk_sample`), func and shift | yes |
| Scan shift | 20 MHz, eight chains | setup +7.08 ns at ss, hold as above; shift simulation through all 8 chains passes | yes |
| Clock tree | clock pin slew 150 ps at tt; port registers within 0.5 ns (`clk_sample`) and 0.75 ns (`clk_fabric`) of the mean | clock pin slew 127.3 ps; port skew at ss / tt / ff 0.337 / 0.168 / 0.097 ns (`clk_sample`), 0.363 / 0.191 / 0.131 ns (`clk_fabric`) | yes |
| Slew and capacitance | Liberty and 1.0 ns | 0 pins over 1.0 ns or over a capacitance limit at any corner | yes |
| Antennas | none | 0 nets | yes |
| Readback latency | at most 9 cycles | 8 cycles | yes |
| Lane rate | 1,000 per mille | 1,000 | yes |
| Capture rate | 250 frames per 1,000 cycles | 250 | yes |
| Planned size | about 36,000 placed cells | 30,762 cells synthesized, 40,055 placed without taps and fill | yes |
| Outline | 2:1, long edge north, 45% | die 3,459.84 x 1,729.92 um, 45.70% | yes |
| Reserved met4 bands | a quarter of the tracks | 25.05%, no block met4 shape inside (`flow/dfm_table.py`) | yes |
| Signal routing met1 to met4, met5 power only |  | 0 um on met5 (`flow/dfm_table.py`) | yes |
| Clock trunks on met3 and met4 | every net above the leaf buffers | 0 met1 and met2 segments over 2 um on 1,698 trunk nets (`flow/dfm_table.py`) | yes |
| Padding | one site beside cells with 5 or more signal pins | 0 misses (`flow/dfm_table.py`) | yes |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.071% on VGND, 0.064% on VPWR (estimate); power 123.4 mW (estimate) | yes |
| DRC, LVS, routing | none | 0 DRC (SRAM inside not checked, density not checked), LVS clean, router checker clean | yes |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches | yes |
| Mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 | yes |

The DFM table with the script that applies each rule is `doc/dfm_table.rst`, written by
`flow/dfm_table.py` from run r23 (as `make dfm-table RUN=r23` writes it). The integration notes hold what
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
- Revision B's ECO stage (`flow/revb_eco.sh`) on release 1.1's final database: insertion
  with placement blockages over overflowing global route tiles, round 0 repaired on global
  route estimates with start registers kept at their size, the judgement before the first
  route on changed nets estimated and kept nets extracted (no failing row in r28; cones +2.83
  ns setup, +0.35 ns hold), and repair rounds on the extraction. On r27's round 2 database,
  `equiv`, `structure`, `crossings` and `frozen` passed (cells moved 0, resized 0).
- `signoff/nerine_ccs_revb_removed.toml` is the same when written from the ECO on the final
  database (r27 and r28) as when written from the trial on `4_route.odb`.

Open:

- Revision B (release 1.2) is not signed off: no whole sign-off run of `nerine_ccs_revb` has
  ended, so it has no final database, hand-off views, DFM table, own checks or target figures
  yet, and the README's target table has no revision B column. r28 (`make signoff` at
  e9b3101) was in ECO round 1 when this was written: round 0's route took 91 minutes and left
  90 markers after its antenna round, which round 1's route was clearing (123 after its
  10th iteration at 13:57). Its first revision B sign-off is set to run with `--record`, which writes
  revision B's rows of `runs/signoff.csv`.
- One `make signoff` from a clean checkout for both releases is not done: on this machine the
  release build alone takes over five hours (r25), so r27 and r28 ran on r25's build folder.
- The nets-rerouted goal of revision B was set again before its first sign-off run, in the
  figure's own terms (removed, new and kept nets with another wire, at most 6,500), after a
  partial run on a trial showed that the first setting (3,250) counted only the nets whose
  connections change (`signoff/nerine_ccs_revb.toml`, `runs/r25_revb.rst`).
- After revision B's insertion, global route still overflows in 4 tiles (overflow 4, r28)
  among lane 2 and 3's `rec_data` registers, where the new nets cross to the registers' D
  pins; the detailed route is left to resolve them.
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
  in the arithmetic run, not by covergroups (the bench has none). Six faults in the new
  rounding cones (ties down, ties up, a sticky bit short, at each rounding point) each failed
  the arithmetic run, but they were run by hand and are not kept as `[[fault]]` entries. With
  the mutant draw's seed 2, two control-logic mutants survive on both revisions and got no new
  test.

## Running

The test command is `make test` (`tests/run_ci.sh`): model tests, the four-state reset check,
the wire type check (`make check-wire-type`),
`signoff run signoff/nerine_ccs.toml --only lock,design,bench,coverage,mutants`, revision B's
sources (`eco/sources.sh`), its patched model tests in `build/revb/src` and the same function
checks on `signoff/nerine_ccs_revb.toml`, synthesis, floorplan and global placement with the
flow's CI checks (`make ci-flow`), and `signoff run --early` on the placed database. It took
283 s on 8 threads for `.ci/run` from a clean clone with an empty HOME at release 1.1, before
the revision B steps. With them it took 1,113 s on 4 cores from an empty build folder, of which
183 s went to release 1.1's function checks, 192 s to revision B's three steps and 643 s to
`make ci-flow`; `.ci/run` from a clean clone at ae88587 took 939 s on 8 threads, with a flow
run beside it.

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
| `make signoff` | everything to GDS and the hand-off views, then `signoff run signoff/nerine_ccs.toml` (both modes, all corners), the scan shift simulation, the four-state check, the DFM table and the floorplan check (summary in `build/signoff/summary.txt`, log in `build/signoff/release.log`), beside `make revb`; then the same checks for revision B (`build/signoff/revb/summary.txt`). `REVB_SIGNOFF_ARGS` passes options such as `--record` to revision B's run alone |
| `make revb` | revision B: `eco/sources.sh` (patched copy in `build/revb/src`), synthesis of the patched RTL, the ECO on a copy of `build/flow/6_final.odb` (`flow/revb_eco.sh`), then finish and hand-off views in `build/revb/flow` and `build/revb/handoff` |
| `make revb-frozen` | rewrites `signoff/nerine_ccs_revb_removed.toml`, the removed cells that revision B's `[frozen]` table excepts, from the ECO's report |
| `make signoff-revb` | revision B's sign-off and own checks alone, on `build/revb` |
| `make cases` | rewrites `tests/cases/arith/` from the model and runs the model tests |

One `make signoff` took 127.5 minutes on 8 threads in r23, alone on the machine: 7 from
synthesis to global route, 1.5 for the clock trunk route, 55.7 of detailed routing with its
antenna round, 51.3 for the ECO (round 1 35.3, round 2 15.3, round 3 found nothing to repair),
1 for the finish and the hand-off views, and 11 for the sign-off command and the own checks.
On the present machine release 1.1 alone took over five hours in r25 (22 minutes to the trunk
route, 192 for the main route, 98, 39 and 1.3 for the ECO rounds, 5 for the finish and views,
22 for the sign-off command), with trials beside it for most of that time. Revision B's ECO
took 105 minutes from its insertion to the end of round 0's route in r28, and 65 in r27.
The make target exits with an error while the DFM table has a failing row.
Stages rerun when
the content of their inputs changes. `build/` may be a link to a cache folder.

The RTL is frozen: an RTL change now needs a reason from a report, a review or a failing test,
named in its commit. The outline, band grid and macro places are fixed (`doc/plan.rst`,
Floorplan), and the sign-off configuration holds the die size as goals.

## Tools

The machine's `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed
off. The flow needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and sky130A with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.
