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

**Status: not signed off.** The latest signed-off layout is run r09 (commit 729b745): a clock
tree built from the floorplan and a driver beside every SRAM pin. Its sign-off run gave SIGNOFF
FAIL with 24 checks passed. Slack now passes at every corner in both modes (hold +0.002 ns at
ff, setup +1.206 ns at ss). Still open: port skew of `clk_sample` (0.596 ns, limit 0.5), clock
pin slew at tt (169 ps on 36 pins, limit 150), 49 pins over 1.0 ns slew, 11 antenna nets, one
unbuffered scan port, the committed hand-off views, and the clock trunk layer rule. Each stands
in `signoff/pending`. The ECO stage (`make eco`) and the fixes for these misses have landed but
no signed-off run has used them yet (run r10 did not finish). The table below still gives r06;
r09's figures are in `runs/r09_designed_tree_routed.rst`.

## Targets and results

Figures are from run r06: the layout was built by the flow at commit dbb629e and the sign-off
command ran on it at commit 3217582 (whose only flow change fixes the outline to the same die).
The SRAM has only a typical view, so SRAM paths are estimates, and its power is the 4 mW per
macro of the specification, so power and IR drop are estimates. Runs are in `runs/runs.rst`.

| Target | Specification | Measured (r06, sign-off command unless noted) | Met |
|---|---|---|---|
| Sample clock | 80 MHz at ss 1.60 V 100 C, 5% OCV, 375 ps | setup WNS +0.035 ns (`req_data[4]` to `req_ready`); SRAM reads +0.452 ns (estimate) | yes |
| Fabric clock | 40 MHz, 750 ps | setup WNS +1.641 ns | yes |
| Hold | ff, 50 ps uncertainty | WNS -0.001 ns, one endpoint, func and shift | no |
| Scan shift | 20 MHz, eight chains | setup +7.25 ns at ss; hold as above; shift simulation passes | no (hold) |
| Clock tree | sign-off clock rules | clock pin slew 475.5 ps at tt (limit 150), port registers 1.006 ns from the mean (limit 0.5) | no |
| Slew and capacitance | Liberty and 1.0 ns | 592 pins over 1.0 ns (worst SRAM `din0[10]`, 1.447 ns), one SRAM output at 29.02 fF | no |
| Antennas | none | 25 nets over the ratio | no |
| Readback latency | at most 9 cycles | 8 cycles | yes |
| Lane rate | 1,000 per mille | 1,000 | yes |
| Capture rate | 250 frames per 1,000 cycles | 250 | yes |
| Planned size | about 36,000 placed cells | 30,762 cells synthesized; 42,951 placed without taps, 38,001 without the 4,950 antenna diodes | yes |
| Outline | 2:1, long edge north, 45% | die 3,459.84 x 1,729.92 um, 45.63% | yes |
| Reserved met4 bands | a quarter of the tracks | 25.05%, no block met4 shape inside (`flow/dfm_table.py`) | yes |
| Signal routing met1 to met4, met5 power only | | 0 um on met5 (`flow/dfm_table.py`) | yes |
| Clock trunks on met3 and met4 | every net above the leaf buffers | 12,230 um of met1 and met2 on 1,182 trunk nets beyond pin access (`flow/dfm_table.py`) | no |
| Padding | one site beside cells with 5 or more signal pins | 0 misses in 5,376 cells (`flow/dfm_table.py`) | yes |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.07% (estimate), power 120.9 mW (estimate) | yes |
| DRC, LVS, routing | none | 0 DRC (SRAM inside not checked, density not checked), LVS clean, router checker clean | yes |
| Coverage | 90% lines and branches | 100% lines, 98.2% branches | yes |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | yes |

The DFM table of the routed block, with SRAM-based figures marked as estimates, is written by
`flow/dfm_table.py` to `build/signoff/dfm_table.rst`; its r06 copy is `runs/r06_dfm_table.rst`.
The DFM table document holds the same table with the flow script that applies each rule
(`make dfm-table RUN=r06`), and the Integration notes hold what the chip team needs to place
four copies.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review table
  (`doc/design_review.rst`, rows DR1 to DR12).
- Bit-exact reference model (`model/`) and the arithmetic vectors it writes (`tests/cases/arith/`).
- Full-size RTL and the twelve-run testbench. On the final netlist of r06 the sign-off
  command's bench, gatesim, coverage, mutants, equiv, rtl, structure and crossings pass.
- Flow from synthesis to GDS under make: scan stitched into eight chains, clock tree, global
  and detailed route, antenna repair, fill, extraction per corner, GDS with the kit's cell and
  SRAM layouts, hand-off views (`make handoff`) and `make signoff`.
- On r06: placement, macros, grid, routing, DRC, LVS, power, IR, parasitics, corners, sdc,
  constrained and exceptions pass, as do the scan shift simulation and the four-state check.
- RTL freeze, with the outline, band grid and macro places of r06 fixed (`doc/plan.rst`).

Open:

- The four failing sign-off checks and the clock trunk rule, each in `signoff/pending` with its
  figure. Their causes are in `runs/r05_detailed_route_at_sram_pins.rst`: the leaf balancing of
  the clock tree rests on placement estimates, so the routed arrivals spread by 1.9 ns at ss;
  the nets into the SRAM inputs were not repaired on routed parasitics; and there has been no
  ECO round on the routed database.
- In the r06 summary the floorplan check on the final database failed because its scan group
  could not trace a clock through the delay cells of the tree and stopped. The trace was
  fixed afterwards, and the same check then passed all 54 items on the same database.
- Two mutants survive in the drawn set, and no port shows either. A missing reset on lane 0's
  first valid stage is cleared by the first clock edge inside any legal reset, because its
  input comes from registers held by that reset. A constant bit of lane 2's crossbar select
  offset is dropped by the simulator, which indexes a 256-bit vector with 8 bits, so the
  mutated design simulates exactly as the original. The bench failed at once on a copy that
  returns 0 for that out-of-range select.
- The two settle cycles at the end of LOAD cannot be shown to matter in zero-delay simulation,
  because ENABLE and the grant cross with equal synchronizer depth there.
- The DRC deck treats the SRAM as a black box and did not check density.

## Running

The test command is `make test` (`tests/run_ci.sh`): model tests, the four-state reset check,
`signoff run signoff/nerine_ccs.toml --only lock,design,bench,coverage,mutants`, synthesis,
floorplan and global placement with the flow's CI checks (`make ci-flow`), and
`signoff run --early` on the placed database. It takes about 12 minutes on 8 threads.

| Target | Result |
|---|---|
| `make synth` | `build/synth/nerine_ccs.v` |
| `make floorplan` | `build/flow/1_floorplan.odb` |
| `make place` | `build/flow/2_place.odb`, reports and pictures in `build/flow/reports/` |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make cts` | `build/flow/3_cts.odb`, with timing in both modes |
| `make route` | `build/flow/4_1_grt.odb` (stops on overflow or slack below its floors), `build/flow/4_route.odb`, the layer check |
| `make finish` | `build/flow/6_final.odb`, `.def`, `.gds`, SPEF per corner, timing on the SPEF |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists and SDC in `build/handoff/`, each read back by KLayout, OpenROAD or OpenSTA; `make handoff-update` copies the LEF and Liberty views to `handoff/` |
| `make signoff` | everything to GDS and the hand-off views, then `signoff run signoff/nerine_ccs.toml` (both modes, all corners), the scan shift simulation, the four-state check, the DFM table and the floorplan check; summary in `build/signoff/summary.txt` |
| `make cases` | rewrites `tests/cases/arith/` from the model and runs the model tests |

The steps of `make signoff` took about 95 minutes on 8 threads in r06 (run as `make route`,
`make finish` and `tests/run_signoff.sh`): 12 from synthesis to global route, 55 of detailed
routing with its antenna round, 8 to GDS and 17 for the sign-off command and the own checks. Stages rerun when the
content of their inputs changes. `build/` may be a link to a cache folder.

The RTL is frozen: an RTL change now needs a reason from a report, a review or a failing test,
named in its commit. The outline, band grid and macro places are fixed (`doc/plan.rst`,
Floorplan), and the sign-off configuration holds the die size as goals.

## Tools

The machine's `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed
off. The flow needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and sky130A with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.
