# Nerine-CCS

Nerine-CCS is the compressed channel store of one 16-element group of an ultrasound receive
beamformer, on sky130hd at 80 MHz. It takes one 192-bit frame of 16 channels every fourth
sample clock, projects it onto four principal components with a 4 x 16 matrix of 8-bit
weights, quantizes the four coefficients into one 32-bit word and writes it into a
4,096-sample circular store of eight 512 x 32 SRAM banks. Four readback lanes each take one
(channel, time index) request per cycle and return the reconstructed 14-bit sample 8 cycles
later. Configuration is over AHB-Lite at 40 MHz. The block is hardened flat as one level,
`nerine_ccs`, with our own Yosys and OpenROAD stages. Revision B (release 1.2) rounds half to
even at the quantizer and at each lane's rescale, as an ECO on release 1.1's archived final
database (`doc/interface.rst`, Rounding; `doc/plan.rst`, Revision B). In revision C (release
1.3) a LOAD in which ENABLE was seen at 0 ends in STOPPED after its handshake, so that a RUN
always uses the staging and RSHIFT written before its last ENABLE. It is an ECO on release
1.2's final database (`doc/interface.rst`, Control states; `doc/plan.rst`, Revision C).

<img src="runs/nerine_ccs_revc_small.png" width="720" alt="Release 1.3 routed: eight SRAMs between the reserved met4 bands, logic in the north band and the centre spine">

Revision C's 33 cells and the wires of their nets are drawn in `runs/nerine_ccs_revc_eco.png`.

## Targets and results

Release 1.2's figures are from the release run r31 at 84cbf5b (equal to r29's), release 1.3's
from r32's sign-off run at 3ae7d98, both from the sign-off command unless a script is named.
Release 1.1's are in `runs/r23_closure.rst`. The SRAM has only a typical view and its power is
the 4 mW per macro of the specification, so SRAM paths, power and IR drop are estimates.

| Target | Specification | Release 1.2 | Release 1.3 | Met |
|---|---|---|---|---|
| Setup, `clk_sample` | 80 MHz at ss 1.60 V 100 C, 5% OCV, 375 ps | +0.231 ns | +0.231 ns (`req_data[8]` to `req_ready`) | yes |
| Setup, `clk_fabric` | 40 MHz, 750 ps | +0.746 ns | +0.745 ns (`u_config.data_addr[3]` to `ahb_hrdata[12]`) | yes |
| Hold | ff, 50 ps | +0.048 ns | +0.048 ns (`clk_sample`, `func` and `shift`) | yes |
| Scan shift | 20 MHz, eight chains | +7.06 ns, shift simulation passes | +7.06 ns, shift simulation passes (3,099 flip-flops) | yes |
| Clock pin slew, port skew | 150 ps at tt; 0.5 ns and 0.75 ns | 127.3 ps; 0.339 and 0.363 ns at ss | 127.3 ps; 0.339 and 0.367 ns at ss | yes |
| Slew, capacitance, antennas | Liberty and 1.0 ns; none | 0, 0 | 0, 0 | yes |
| Readback latency, lane and capture rate | 9 cycles; 1,000 per mille; 250 per 1,000 | 8; 1,000; 250 | 8; 1,000; 250 | yes |
| Size, outline | about 36,000 placed cells; 2:1, 45% | 40,450 placed; 3,459.84 x 1,729.92 um, 45.74% | 40,480; same die, 45.75% | yes |
| DFM rules | bands, met5, trunks, padding | 10 of 10 (`doc/dfm_table_revb.rst`, r29; r31's equal) | 10 of 10 (`doc/dfm_table_revc.rst`, r32) | yes |
| Static IR drop, power | 3% per rail | 0.071%, 123.7 mW (estimates) | 0.071%, 123.7 mW (estimates) | yes |
| DRC, LVS, routing | none | 0 DRC (SRAM inside and density not checked), LVS clean, router checker clean | the same | yes |
| Coverage, mutants | 90% lines and branches; 85% of all, 70% in control | 100%, 99.1%; 28 of 30, 20 of 20 | the same, with the bench of revision C | yes |

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | e0124e5 | r16, one `make signoff` from an empty build folder | SIGNOFF PASS; DFM clock trunk row failing (`runs/r16_release.rst`) |
| 1.1 | 61ef1cd | r23 and r24, each one `make signoff` from an empty build folder; rebuilt as r25 and signed off again in r28 at e9b3101 | SIGNOFF PASS, every own check passing (`runs/r23_closure.rst`, `runs/r25_revb.rst`); final database archived in `release/1.1` |
| 1.2 (revision B) | 84cbf5b | r31, one `make signoff` from a clean clone on an empty build folder | SIGNOFF PASS nerine_ccs_revb, 33 checks passed, `record` equal to r29's figures, every own check passing (`runs/r31_release_1_2.rst`); r29 signed it off first on a resumed build folder (`runs/r29_release_1_2.rst`) |
| 1.3 (revision C) | 6649702 | r32: `make revb` on an empty build folder, then `make signoff-revc` with `--record` at 3ae7d98 | SIGNOFF PASS nerine_ccs_revc, 32 checks passed, every own check passing; `signoff run --release` at 6649702 also SIGNOFF PASS, 33 passed with `record` equal to r32's figures (`runs/r32_release_1_3.rst`) |

## Closed

- Specification, plan and review table: `doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst`.
- Bit-exact model (`model/`), its arithmetic vectors (`tests/cases/arith/`), the RTL and the
  testbench; on the final netlists bench, gatesim, coverage, mutants, equiv, rtl, structure and
  crossings pass.
- The flow from synthesis to GDS under make, with scan, the clock tree and trunks, antenna
  repair, the ECO rounds, extraction and hand-off views (`flow/README.md`, `doc/plan.rst`).
- Release 1.1 signed off from an empty build folder (r23, r24), rebuilt and signed off again
  (r25, r28), its final database archived in `release/1.1` with `make archive-check`
  (`runs/r29_release_1_2.rst`, The archive).
- Revision B's ECO from the archive in resumable make steps, with a global route of the
  insertion in a session of its own and a marker round (`runs/r29_release_1_2.rst`).
- Release 1.2 signed off by one `make signoff` from an empty build folder (r31): `frozen`,
  `equiv`, `goals`, `faults`, `rebuilt` and `record` among the passed checks, own checks
  passing, `signoff run --release` also SIGNOFF PASS (`runs/r31_release_1_2.rst`).
- After release 1.2 (09c26de), the `enable` run drains with frames alone in flight, which catches the
  seed 2 draw's mutant 15 (a drain that waits for the lanes alone) on both revisions: 29 of 30
  and 20 of 20 with seed 2 (`runs/r31_release_1_2.rst`, Mutants of the seed 2 draw).
- Revision C: a LOAD that sees ENABLE at 0 in any cycle ends in STOPPED after its handshake.
  The bench's `freset` and `enable` runs hit a LOAD with a fabric reset, a one-cycle ENABLE
  and reloads that do not wait for STOPPED, and check the samples of each RUN against the
  staging and RSHIFT written before its last ENABLE. They fail on revision B and pass on
  revision C, and two faults in the new flag fail the `enable` run
  (`runs/r32_release_1_3.rst`).
- Revision C's ECO on release 1.2's final database in make steps (`make revc`), signed off in
  r32 with `frozen`, `equiv`, `goals`, `faults` and `rebuilt` among the passed checks and the
  scan, four-state, DFM and floorplan checks passing. Release 1.2's final database was built
  again from `release/1.1` for it, with its insertion and marker round equal to r29's and
  r31's.
- Hand-off views read back, LEF and Liberty committed in `handoff/`, `handoff/revb/` and
  `handoff/revc/`; integration notes in `doc/integration.rst`, with the load bound, the
  grant rule, SRESET and SRESET_SEEN timing, and the changes from 1.2 to 1.3.

## Open

- Release 1.1's rebuild has not yet been compared with the archive by `make archive-check`:
  r31's rebuild equalled r25's stage for stage up to the main route and ended with its
  session in the ECO rounds (`runs/r31_release_1_2.rst`, Release 1.1's side).
- Release 1.3 has not had one `make signoff` from an empty build folder: r32 built release
  1.2's database and revision C's ECO from an empty folder by `make revb` and `make
  signoff-revc` (`runs/r32_release_1_3.rst`).
- The sign-off command builds the bench at `LANES` = 4 only. A scratch copy at `LANES` = 6
  failed right after power-on, and the cause was not looked for (`doc/design_review.rst`,
  Open items).
- No bench case sets ENABLE again after a fabric reset before the hit LOAD's grant, where only
  the new flag keeps that LOAD out of RUN. The `enable` run's reloads test the flag itself
  (`runs/r32_release_1_3.rst`).
- With the mutant draw's seed 2, mutant 6 (the weight copy enabled outside the request step)
  survives on both revisions, and no port shows it at the specified clocks
  (`doc/design_review.rst`, Open items; `runs/r31_release_1_2.rst`, Mutants of the seed 2 draw).
- Two survivors of the default draw cannot be seen at any port: a missing reset on lane 0's
  first valid stage, and a constant select bit that the simulator drops
  (`doc/design_review.rst`, Open items).
- The two settle cycles at the end of LOAD cannot be shown to matter in zero-delay simulation
  (`doc/design_review.rst`, Open items).
- The DRC deck treats the SRAM as a black box and did not check density.
- Revision B's reachable ties are counted in bins by the vector generator, not by covergroups.
- The insertion's congestion rounds still report their in-session overflow (12, 4 and 4),
  which a session of their own does not confirm (`runs/r29_release_1_2.rst`).
- The marker round has cleared markers only on r29's database and its repeat; a trial on r28's
  round 1 database was stopped at 88 markers (`runs/r29_release_1_2.rst`).

## Running

The test command is `make test` (`tests/run_ci.sh`, run by `.ci/run`): model tests, the
four-state reset check, the wire type check, the archive comparison on good and bad inputs,
the sign-off command's lock, design, bench, coverage and mutants checks on release 1.1 and
revisions B and C,
synthesis, floorplan and global placement with the flow's checks (`make ci-flow`) and
`signoff run --early` on the placed database. Step and CI times are in `runs/runs.rst`.

| Target | Result |
|---|---|
| `make signoff` | release 1.1's rebuild, `make archive-check` and sign-off, beside revision B's ECO from `release/1.1` and its sign-off, then revision C's ECO and its sign-off; summaries in `build/signoff/summary.txt`, `build/signoff/revb/summary.txt` and `build/signoff/revc/summary.txt`; it fails while a DFM row fails |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | release 1.1's stages, each a database in `build/flow/` |
| `make handoff`, `make handoff-update` | GDS, LEF, Liberty, SPEF, netlists and SDC in `build/handoff/`, each read back; copy LEF and Liberty to `handoff/` |
| `make check-floorplan`, `make check-wire-type` | floorplan and scan targets on the placed database; the wire type check |
| `make archive-check`, `make release-archive` | compare a rebuild with `release/1.1`; write `release/1.1` |
| `make revb`, `make signoff-revb` | revision B's sources, ECO steps, finish and hand-off views in `build/revb/`; its sign-off alone |
| `make revb-frozen`, `revb-handoff-update`, `revb-dfm-table RUN=NAME` | revision B's removed-cell list, Liberty views and DFM table |
| `make revc`, `make signoff-revc` | revision C's sources, ECO steps on release 1.2's final database (made by `make revb`), finish and hand-off views in `build/revc/`; its sign-off alone |
| `make revc-frozen`, `revc-handoff-update`, `revc-dfm-table RUN=NAME`, `revc-picture` | revision C's removed-cell list, Liberty views, DFM table and close-up picture |
| `make dfm-table RUN=NAME`, `make cases` | release 1.1's DFM table; the arithmetic vectors |
| `make readme-picture` | the picture above, from revision C's final database |

`build/` may be a link to a cache folder. Stages rerun when the content of their inputs
changes. Revision C is built on revision B's result, so every script and patch of revision
B's ECO is part of `make revc`, and none is left out of the build or CI. The RTL, outline, band grid and macro places are frozen (`doc/plan.rst`).

## Tools

The machine's `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed
off. The flow needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, xz, and sky130A with sky130_fd_sc_hd and sky130_sram_macros in
`$PDK_ROOT`.
