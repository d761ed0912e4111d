# Physical design flow of nerine_ccs

The flow takes the RTL in `rtl/` through synthesis, floorplan, placement, clock tree, routing,
the routed ECO and finish to GDS and the hand-off views on sky130hd. It consists of a custom
Yosys script and custom OpenROAD Tcl stages, with Python on OpenDB for the outline, macros,
pins and scan replacement. All settings are in `flow/config.mk`, grouped by stage. Outputs go to `build/synth/` and `build/flow/`.

## Running

| Target | Output | Runs |
|---|---|---|
| `make synth` | `build/synth/nerine_ccs.v`, `cell_count.rpt` | Yosys, then the cell count |
| `make floorplan` | `build/flow/1_floorplan.odb` | views, scan replacement, outline, macros, pins, taps and grid |
| `make gpl` | `build/flow/2_1_gpl.odb` | port buffers, timing-driven global placement |
| `make place` | `build/flow/2_place.odb` | scan stitching, repair, legalization, setup and hold repair |
| `make ci-flow` | checks on `2_1_gpl.odb` | synthesis, floorplan and global placement, then the CI checks |
| `make check-floorplan` | report on stdout | `flow/check_floorplan.py` on `2_place.odb` |
| `make eco` | `build/flow/5_eco.odb`, `reports/5_eco.rpt` | rounds of extraction, repair and detailed route of the changed nets from `4_route.odb`, the ECO check |
| `make finish` | `build/flow/6_final.odb`, `.def`, `.gds`, SPEF per corner | write-out, extraction, GDS stream, timing on the SPEF |
| `make handoff` | `build/handoff/` | abstract, netlists, Liberty and SPEF per corner, SDC, GDS, each read back |
| `make signoff` | `build/signoff/summary.txt` | everything through `make finish` and `make handoff`, then the sign-off command and our checks |

`LANES` is set on the command line (`make place LANES=5`). Every OpenROAD run uses 8 threads.
A stage reruns only when the content of its inputs changes. `build/flow/stamps/STAGE.sum` holds
the hashes of the stage's scripts, RTL, SDC and pin order and the values of its settings, and is
rewritten only when one of them differs. Each stage starts from the database of the stage
before it, so a fresh checkout with an existing `build/` does no work.

Reports are written to `build/flow/reports/`: timing per clock (`*_timing.rpt`), the worst paths at
ss and ff (`*_setup.rpt`, `*_hold.rpt`), area and utilization (`*_area.rpt`), cell usage and the
layout pictures `1_floorplan.png` and `2_place.png`.

## Synthesis

Yosys reads the SystemVerilog with `read_slang`, keeps the SRAM a black box from its Liberty,
and flattens. The generic `abc` pass is skipped and no adder map is used. ABC maps for delay
at the 12.5 ns period with the slow Liberty. Flip-flops are named after the nets they drive
(`splitnets`, then `rename -wire` before `dfflibmap`), so register names survive for equivalence
checking. Flops map only to dfxtp, dfrtp and dfstp, whose scan equivalents keep the same pins.
Tie-offs use conb_1, and the probe and lpflow cells of the platform are not used.

| LANES | Cells at synthesis | Cell area um2 | Placed cells (estimate) |
|---|---|---|---|
| 3 | 27,992 | 191,191 | 32,300 |
| 4 | 30,762 | 210,711 | 35,447 (placed, r01) |
| 5 | 34,229 | 231,497 | 39,400 |
| 6 | 37,871 | 253,941 | 43,600 |

Placement added 15% to the count at LANES = 4 (port buffers, repair buffers and hold
buffers, with taps not counted). LANES = 4 therefore comes nearest to 36,000 placed cells.

## Floorplan

Each flop is first replaced by its scan equivalent (`scan_replace.py`). SCE goes to `scan_en`,
and SCD loops back to the Q of the same flop until the chains are stitched after global placement.

The core area follows from the scan netlist's cell area A_c, a growth of 25% for the clock tree
and repair buffers, the tap share t (one tap cell every two tap distances on each row) and the
macro area A_m, at a utilization U of 45%:

    A_core = (1.25 A_c + (1 - t) A_m) / (U - t)

Die and core are both 2:1 with the long edge north. The side margins are twice the top and
bottom ones (10.88 um, four rows), so both keep the ratio. The left edge and width of the core
sit on the met4 track pitch (0.92 um) and its height on whole rows. At LANES = 4:

| Item | Value |
|---|---|
| Die | 3,459.84 x 1,729.92 um |
| Core | (22.08, 10.88) to (3,438.04, 1,719.04), 3,415.96 x 1,708.16 um |
| Cell area after scan replacement | 230,097 um2 |
| Macro area | 2,276,308 um2 |
| Utilization after placement | 44.75% |

### Met4 bands

A quarter of the met4 tracks is reserved for chip routing. The band pitch is W/5 and a full
band is W/20 wide, rounded up to whole tracks. The edge bands are halves and reach out to the
die edge. Band edges fall halfway between met4 tracks, so each band holds whole tracks. Each band
is a met4 obstruction over the full die height. At LANES = 4 the full bands are 171.12 um (186
tracks) on a 683.19 um pitch, and 25.05% of the met4 tracks of the core are reserved.

| Band | x from | x to |
|---|---|---|
| 0 (half) | 0.00 | 107.64 |
| 1 | 620.08 | 791.20 |
| 2 | 1,302.72 | 1,473.84 |
| 3 | 1,986.28 | 2,157.40 |
| 4 | 2,668.92 | 2,840.04 |
| 5 (half) | 3,352.48 | 3,459.84 |

The centre space (1,473.84 to 1,986.28 um) stays free as the logic spine.

### Macros

`place_macros.py` finds the macros by query, reads the side of each pin from the master, and
picks the quarter turn that puts dout1 toward the spine and the write port's controls (clk0
side) to the north. Each macro is centred in its space, leaving 47.7 um of pin access on either
long side. The rows are placed with their top edges 0.8 um above a multiple of 6.9 um, which left
a south channel of 38.2 um and a channel of 62.2 um between the rows, and a north logic band of
241.6 um. Bank b goes to row b / 4 (north row first) and column b mod 4 from the west. The bank
index is the only index in the instance path.

| Bank | Orientation | x | y |
|---|---|---|---|
| 0 | R270 | 155.36 | 794.39 |
| 1 | R270 | 838.46 | 794.39 |
| 2 | MYR90 | 2,204.66 | 794.39 |
| 3 | MYR90 | 2,887.76 | 794.39 |
| 4 | R270 | 155.36 | 49.11 |
| 5 | R270 | 838.46 | 49.11 |
| 6 | MYR90 | 2,204.66 | 49.11 |
| 7 | MYR90 | 2,887.76 | 49.11 |

Rows are cut 2 um around each macro and row pieces under 14 um are dropped, so every row gets
taps. Soft blockages over the south channel and the channel between the rows, on both sides
of the spine, keep global placement out of the channel mouths. The strips beside the macros stay
open, because the bank read registers belong against the read-data edge.

### Pins

`place_pins.py` follows `doc/pin_order.csv`. North pins are on met2 at four met2 tracks. The
capture pins end 20 um west of the core centre, and the request and reconstruction pins start
20 um east of it, with 10 um between lanes (a lane starts at its `req_valid`). West pins are on
met3 at three met3 tracks, from the top of the core down, beside the configuration logic. No pin
is on met4.

### Taps and power grid

Taps (tapvpwrvgnd_1) stand 14 um apart in a checkerboard. The grid has met1 rails, met4 straps
only in the spaces between bands (pairs of 1.6 um straps, about one pair each 60 um, none in a
band), met5 straps across the whole block every 60 um, and the block supply pins VPWR and VGND
on met5. Turned a quarter, each SRAM has a VGND and a VPWR met4 rail along each short side, only
1.66 um apart, which is closer than pdngen places two met5 straps. A met5 strap therefore lies over
the VGND rail on the south side of each macro row and over the VPWR rail on the north side, and the
ring of the macro joins the rails of a net. `check_power_grid` passes on both nets.

The straps were sized against the 3% static drop limit. On the placed design at LANES = 4,
`analyze_power_grid` at tt, with an input activity of 0.2 (206 mW in all, 4 mW for each SRAM)
and the met5 pins as sources, gave a worst drop of 0.57% on VPWR and 0.75% on VGND. This is an
estimate before the clock tree and without extracted parasitics.

## DFM rules

| Rule | How the flow applies it |
|---|---|
| Signals on met1 to met4 | `set_routing_layers -signal met1-met4`, stored in the database |
| met5 for supply only | grid and supply pins only on met5 |
| Clocks above the leaf buffers on met3 and met4 | `set_routing_layers -clock met3-met4`, clock wire RC of met3 |
| Quarter of met4 in bands | met4 obstructions, macros and straps between bands |
| Padding of one site | masters with five or more signal pins, counted in the LEF, and conb_1 |

## Placement

Both corners are loaded: ss_100C_1v60 and ff_n40C_1v95, each with the SRAM's typical view from
a run-time copy without the 0.04 ns pin slew limit. The SRAM LEF copy gives every input
`ANTENNAGATEAREA 0.06`. Parasitics are estimated with the platform's `setRC.tcl`. Global
placement is timing-driven at a target density of 0.5, without routability mode. Placement then
runs `repair_design`, legalization, setup repair, hold repair with a 0.05 ns margin and a final
legalization, followed by `check_placement` and `global_connect`.

Before that repair, `sram_pins.tcl` gives each SRAM signal pin a separate driver beside the
pin, so that the net on the pin is a few microns long and the long wire from the spine ends
at a standard-cell input. The macros are found as block masters and the clock pins (Liberty
`clock : true`) are left to the clock tree. Each input gets a buffer, each used `dout1` pin a
buffer ahead of its loads, and each tied input a separate tie cell. The cell goes just outside
the hard blockage along the macro edge, centred on the pin. Its size is the smallest in
`SRAM_PIN_BUFFERS` whose load limit covers the load on placement parasitics:

| Buffer | Largest load (pF) |
|---|---|
| buf_2 | 0.050 |
| buf_4 | 0.088 |
| buf_6 | 0.124 |
| buf_8 | any larger load |

The limits are a quarter of each cell's `max_capacitance` at ss (buf_8 and up carry a flat
5 pF there). buf_1 is left out because buf_2 has the smaller input capacitance. The whole
design is then legalized, and the drivers are set FIRM, so that later legalization moves
other cells around them. The short net at each SRAM pin is dont_touch, so that repair neither
buffers it nor removes its driver. The `dout1` buffers are dont_touch as well, because repair
would otherwise upsize them for their long nets and a FIRM cell that grows can leave its row.
They get their supply from `global_connect` first, since it skips dont_touch cells. The input
buffers stay free, because `repair_design` stops (RSZ-3006) when a net it buffers has a
dont_touch load. Diode insertion at global route sets the gates beside its diodes PLACED.
`route.tcl` therefore sets each cell that was FIRM before it back to FIRM.

## Checks

`make ci-flow` fails on an SDC object that matches nothing (any STA "not found" warning while
the SDC is read), on an unconstrained endpoint (`check_setup -unconstrained_endpoints`, where an
endpoint that a `set_max_delay` bounds counts as constrained), on a supply grid that `check_power_grid` rejects, and on any floorplan item below.

`flow/check_floorplan.py` holds a database to the floorplan and scan targets and exits non-zero
on any miss or on anything it cannot read:

* outline: die and core 2:1 within 0.5%, long edge north,
* utilization: 45% within one point, by the definition above. One point is about 58,000 um2, or
  17% of the placed standard-cell area, so the tolerance absorbs the spread of repair and clock
  buffers without letting the outline drift from the target,
* bands: share 25% to 26% of the core's met4 tracks, even spacing, full height, edges between
  tracks, and no block met4 shape inside a band (supply wires and vias, routed wires, pins,
  macros),
* keep-outs: no row under 14 um, rows clear of the macro halo, soft blockages under each macro,
* pins: sides, layers and order against `doc/pin_order.csv`,
* macros: fixed, on the manufacturing grid, inside the core, no overlap, dout1 toward the spine,
  and every pin side facing at least 20 um of channel,
* layers: the settings and the database's routing layer ranges, no signal shape or pin on met5,
  supply pins on met5,
* scan: every flop a scan flop with SCE from `scan_en`, and once stitched, eight chains from
  `scan_in` to `scan_out` holding every scan flop, chain 0 in `clk_fabric` and chains 1 to 7 in
  `clk_sample`, balanced, and none ending on a synchronizer's first stage,
* supply: every supply pin on VPWR or VGND, and `check_power_grid` on both nets.

`tests/cases/floorplan_bad/run.sh` slides bank 0 into the band beside it and turns bank 5 so
that its read data faces away from the spine, and swaps the shapes of `cap_data[0]` and
`cap_data[1]` in a copy of the hand-off abstract. It then expects the check to fail on all
three. The abstract group (`--lef`) compares the abstract's pins with the pin order and with the
placed pins.

## Clock tree

`cts.tcl` gives every clock gate drive 4, puts a `clkbuf_16` beside each clock pin and takes the
SRAM clock pins off the clock nets. `clock_top.tcl` then builds each clock's top from the
floorplan: repeaters every `CTS_TRUNK_SPAN` from the port buffer to the centre of the clock's
registers, and an H-tree over their bounding box, split along the longer side until a box is at
most `CTS_TAP_SPAN` on each side, with `CTS_TOP_BUFFER` at the root, at every second level and at
the taps. Clock gates stay on the branch above the taps. The top cells are marked as netlist
cells, so that `clock_tree_synthesis -clk_nets` grows trees only under the taps and the gate
outputs. The SRAM pins come back on the net that feeds the H-tree root, behind a branch buffer in
the spine and a buffer beside each pin.

`clock_balance.tcl` holds the two repairs that follow. A leaf driver whose worst clock pin is over
`CTS_LEAF_SLEW` at ss is resized within `CTS_BUFFERS`, or split in two halves behind largest
buffers. Leaf balancing delays every leaf driver whose registers arrive early, with
`clkdlybuf4s25_1` cells for the bulk and a `clkbuf_8` for the rest, up to the
`CTS_BALANCE_QUANTILE` of the arrivals at ss. Every cell on a trunk net is moved out of the met4
bands (`cts_bands.tcl`). `scan_en` and `test_mode` are repaired with their case analysis
removed, each tie load gets a separate tie cell, the SDC is read again with `clock_tree_built` set
so that port budgets count from the mean arrival, and setup and hold are repaired, hold a second
time with `scan_en` free so that the shift paths are repaired too. Clock wires are estimated with
the mean resistance and capacitance of met3 and met4 (`setup.tcl`).

## Route

`route.tcl` sets the layer adjustments of `GRT_ADJUSTMENT` and routes. It measures the clock
arrivals again on the global routes, balances the leaves once more, repairs leaf slew by
splitting drivers (a resize there leaves the parasitics inconsistent, EST-0104), routes the
changes and reads the SDC again for the port budgets. It then repairs slew,
setup and hold (in both modes) on global route parasitics, repairs antennas with diodes and
stops before detailed routing on any overflow or on slack below `GRT_SETUP_FLOOR` or
`GRT_HOLD_FLOOR`, with the congestion report and picture written. Slew is repaired once more
after the diodes are in, since they load the nets they sit on. `4_1_grt_antenna.rpt` gives the
diodes inserted and the violations that the router counted in each pass.

Slew and load are repaired with the margins `REPAIR_SLEW_MARGIN` and `REPAIR_CAP_MARGIN`
(percent of the limit), and antennas with `ANTENNA_MARGIN`, which the detailed route's antenna
round uses too. They follow from the detailed routes of r06 against their guides, as derived in
the run record "r08: SRAM pin nets". Every wire longer than `REPAIR_MAX_WIRE` (700 um) between
buffers is buffered whatever its estimate. The global router lays many long nets on met1 and
met2, whose resistance the estimate does not see, and in r10 such nets of 1.1 to 1.7 mm reached
1.15 ns at ss once routed.

### Clock trunks

The DFM rule keeps clock nets above the leaf buffers on met3 and met4. The detailed router has
one layer range for all nets, and the clock range of `set_routing_layers` reaches only the global
route. With met1 in the range, a hop of a few um between two trunk cells stays on met1 or met2:
r15 had 3,048 such segments over 2 um. `route_trunks.py` (stage `4_2_trunks.odb`) therefore
routes the trunk nets (nets with a load that passes the clock on, as the DFM table counts them)
before any other net, alone, with `CLOCK_LAYERS` as the router's only layers, so that each pin is
reached by a via stack. For that route every other net without wire is made special, with its
guides set aside and put back afterwards, and every net with a wire is held FIXED.

A long trunk on met3 and met4 into a small clock input can break the antenna ratio, so the trunks
get their diodes in the same session, in up to `TRUNK_ANTENNA_ROUNDS` rounds of `repair_antennas`
with `ANTENNA_MARGIN` and a route of the nets it changed. The trunk wires are then laid again with
the wire type FIXED (`set_wire_type` in `wire_type.tcl`), which the router neither rips up nor
writes back, so that the main route works round them. `set_wire_type` lays the wire again op by op
and compares the raw op streams, which may differ only in the type bits (FLW-0121 otherwise);
`make check-wire-type` runs it on a small wire of its own, with two bad streams that the
comparison must refuse.

A trunk in a marker of that route stays ROUTED. On r17's global route one net,
`clktrunk_clk_sample_1_net13000` (two pins 735 um apart), ran upright inside band 2, where its
global route had used met2, and left 3 met3 shorts with three other trunks. The two-pin trunk in
most markers is therefore laid again in a session of its own, on guides of an L: met3 along one
pin's row and met4 up the other pin's column, outside every band and clear of the macros, with
every other net held. A second route in the same session is no check: the router reads the
design once a session, and there it still reported the markers of the wire that had been taken
off. The second session's markers decide which trunks become FIXED.

The router also takes a net that was FIXED at the first route of a session for fixed at every
later route of that session. `repair_antennas` takes the wire off each net it repairs, and in a
trial 50 FIXED trunks so treated ended without wire. Every later antenna repair
(`repair_antennas_beside_fixed` in `wire_type.tcl`, in the route stage and the ECO) therefore
runs with the FIXED nets made special, so that it neither checks nor repairs them.

In r20 the trunk stage left 1,694 trunk nets FIXED with 0 markers, and after the ECO 14
segments over 2 um remained on 2 trunk nets that the ECO had changed (`runs/r20_eco_trunks.rst`;
r15: 3,048).

### Detailed route

`route_detail.tcl` puts a temporary met4 blockage outside each long side of every SRAM, open
0.5 um either side of each connected pin, so that the router enters those
pins with a via3 and not along the macro edge. It routes met1 to met4 for at most
`DRT_END_ITERATION` iterations, runs one round of antenna repair and routing, removes the
blockages, places fill and writes `4_route.odb` even with violations left, so that the sign-off
run shows them. `route_check.py` then measures wire per layer and the clock trunk layers in a
separate rule, which does not delete the database.

## ECO

The ECO stage repairs the routed block on its extracted parasitics and routes again only the
nets that the repair changed. It reads `4_route.odb` and writes `5_eco.odb`, which `make finish`
reads. `eco.sh` runs it in rounds, at most `ECO_ROUNDS` (4). Round 1 repairs `4_route.odb` into
`5_eco_1.odb`. Each later round repairs the routed result of the round before. The detailed
router lays some nets beside the new cells longer than they were. In r13, after one round, 25
pins at ss were over the slew limit on such nets (`staging_weights[392]` went from 98 um to
452 um). A later round that finds no pin over its slew or capacitance limit and no negative
setup or hold slack on the extraction of its input repairs nothing (exit code 4 of `eco.tcl`,
which writes that input without fill as the round's repaired database). It still routes again
any trunk that a round before laid with met1 or met2 (below); with none, its input is the
result. Each round runs as a sequence of sessions, with `N` its number and
`IN` its input (`4_route` or `5_eco_<N-1>`):

| Step | Script | Output in `build/flow/` |
|---|---|---|
| Extraction of `IN.odb`, one corner a session | `finish_rcx.tcl` | `IN_ss.spef`, `IN_ff.spef` |
| Repair and legalization | `eco.tcl` | `5_eco_N_repair.odb`, `reports/5_eco_N_repair.rpt`, `reports/5_eco_N_nets.txt` |
| Guides of the routed database kept | `eco_guides.py` | `5_eco_N_repair.odb` rewritten, `reports/5_eco_N_guides.rpt` |
| Trunk nets that the repair changed, routed alone and held FIXED | `route_trunks.py` | `5_eco_N_trunks.odb`, `reports/5_eco_N_trunks.rpt` |
| Detailed route, antennas and fill, at most `ECO_ROUTE_TRIES` sessions | `eco_route.sh`, `eco_route.tcl` | `5_eco_N.odb`, `reports/5_eco_N.rpt` |

`eco.sh` then copies the last routed result to `5_eco.odb` and writes `reports/5_eco.rpt`: the
last round's marker and antenna counts, then every round's report (`reports/5_eco_rounds.txt`).
The check (`eco_check.sh`) writes `reports/5_eco_clean.rpt`.

### Repair

`eco.tcl` reads the ss SPEF (max RC) and the ff SPEF (min RC) of its input, and counts the pins
over their slew and capacitance limits without margin. Clock nets come first, since `repair_design`
leaves them alone. A clock net with an input pin over `ECO_CLOCK_SLEW` (0.75 ns) at ss, or with a flip-flop
clock pin over `ECO_REG_CLOCK_SLEW` (0.24 ns) at ss, has its loads split in two halves behind
largest clock buffers (`repair_clock_net_slew` in `clock_balance.tcl`). Where the net feeds both
sinks and cells that pass the clock on (buffers, delay cells, clock gates), and none of the latter
is over its limit, only the sinks are split, so that the new buffers' nets are leaves and the one
trunk that the split changes is the driver's own net. In r19b, splitting all loads made four
trunk nets of 25 to 32 pins, which the ECO route laid with 135 met1 and met2 segments. In r10 one such net ran
1.6 mm on met1 and met2 and reached its 38 clock gates at 1.04 ns. The flip-flop figure stands for
the 150 ps limit at tt: on r17's final database the slew at ss over that at tt ran from 1.50 to
1.72 on register clock pins, and in r17 one leaf net laid round the trunk wires reached 165 ps at
tt (282 ps at ss) with nothing to repair it. A later round also runs while such a net is left. Then `repair_design` runs for slew and capacitance with the margins
`ECO_SLEW_MARGIN` and `ECO_CAP_MARGIN` (10%) and `REPAIR_MAX_WIRE`, followed by the detoured nets,
setup repair, and hold repair with `HOLD_MARGIN` in functional mode and again with `scan_en` and
`test_mode` free, so that the shift paths are repaired too. A detoured net is one that
`repair_design` leaves over its slew limit on the extracted parasitics, because it sizes its
buffering on a Steiner estimate, which does not see a wire that the router laid round a full area.
In a trial round on r13's database, `_31590_` (a22oi_4, the largest size) drove 512 um of met2 and
met3 to one load about 70 um away at 1.13 ns, and `repair_design` changed nothing. Each such net
gets an `ECO_DETOUR_BUFFER` (buf_8) beside its driver, which then drives the long wire. The nets
are listed in the round's report. The nets that these steps create have no parasitics in that
session (EST-0027), so their new drivers are sized for no wire. A last `repair_design` on placement
estimates, which cover every net, upsizes them. The slack that the session prints after the repair
rests on those estimates, and the figures that count come from the extracted ECO database.

Fill is removed first. Every cell that keeps its master is LOCKED around `detailed_placement`, so
only new and resized cells move. A net whose pins, masters, places or orientations changed then
loses its wire and gets a global route between `global_route -start_incremental` and
`-end_incremental`. The list is written to `reports/5_eco_N_nets.txt`.

That global route saves new guides, and where the area is full they go far round. In r12 the
net of `place11617`, rerouted because one of its loads changed, went from 275 um to 1,481 um
along them and reached 2.49 ns of slew. `eco_guides.py` therefore gives every rerouted net its
old guides beside the new ones, so that the router can take the old way where it is still
open, and every other net the guides that its wire follows.

### Route

The trunk nets that lost their wire to the repair (a split clock net, a moved clock cell) are
routed first by `route_trunks.py`, as in the route stage, with every routed net held FIXED. Its
antenna check counts only the nets it routes, since the round's input can hold antenna nets that
the round's own route repairs (12 in r19's `4_route.odb`), and a trunk left over the ratio stays
ROUTED for that repair. If its router stops on a pin without access point (exit code 3), the net
of that pin is held back without its wire in the next try (in r19 the reset pin of
`staging_weights[452]` stopped every session in which its net had a wire), up to
`TRUNK_ECO_TRIES` (3). After the last such stop the round copies the repaired database and its
route lays those trunks with the rest. A trunk that ends in a marker with a held wire (most often
a short at its via stack) stays ROUTED, and the wire of each net in such a marker that is no trunk
is taken off, so that the round's route lays that net again round the trunk. Where the round's
route still had to move such a trunk onto met1 or met2 (2 trunks, 14 segments over 2 um after
r20's ECO), the next round's trunk route takes its wire off and routes it alone again, with the
nets in its way taken off once more; on r20's routed database that second pass left 0 segments
(run r22t).

A routed database keeps the router's pin access (a pattern index on each instance, access points
on the masters and the block), and the ECO's new and resized cells have none. With FIXED nets in
the design that mixed set crashed the router's write-back (`dbITerm::setAccessPoint`) in r19's
first ECO round and in a trunk route trial on its repaired database; the same trial with the set
cleared wrote back. Every ECO route session and trunk route therefore clears it first
(`reset_pin_access` in `wire_type.tcl`), and the router works out pin access for every instance.

Each route runs in a fresh session from `5_eco_N_trunks.odb`, with the met4 edge fences of the
route stage (`route_fences.tcl`) in place. A net that kept its wire counts as routed, so the
router's first three iterations route only the nets without a wire, and later iterations only
rip up nets at markers.

The router can stop with DRT-1231 on a pin without an access point, also on a net that the
repair did not touch. Note that by then it has taken every wire out of the database and puts
them back only at its end. A database written after the error holds no wires at all, and a
second `detailed_route` in the same session reroutes the whole block. The session therefore
writes nothing. It records the net in `reports/5_eco_N_dropped.txt` and exits with code 3, and
the next session drops the wires of the recorded nets before routing, and routes them from scratch
along their guides, without a global route that would change the guides of every net. The FIXED
trunks stay FIXED in such a session. (r19b took them as ROUTED, to avoid the write-back crash, and
the router then laid 26 trunk nets that the repair had not changed again, with 45 met1 and met2
segments.) After `ECO_ROUTE_TRIES` (4) sessions the stage stops with FLW-0084.

After a clean return, `check_antennas` runs. On any antenna net up to `ECO_ANTENNA_ROUNDS` (3)
rounds of `repair_antennas` and detailed routing follow in the same session, since a second
route after a clean one stays incremental. FIXED nets are left out of the repair, as in the route
stage, and their guides are set aside around it: the repair reads guides into the global router,
which takes no special net, and it crashed in `GlobalRouter::mergeSegments` in a trunk route
trial with guides left on them. The diodes of each round, here and in the route
stage, are legalized with every other cell locked (`legalize_new_cells` in `padding.tcl`), so
that they keep the padding of their neighbours. `repair_antennas` places them without it. Fill is placed and `5_eco_N.odb` is written even with
violations left, so that they can be inspected and timed.

### Report and check

Each round's `reports/5_eco_N.rpt` holds the slack and the pins over a limit before the repair,
the slack after it, the nets routed again, the final marker count of the router, the antenna nets
of `check_antennas`, the nets dropped after DRT-1231, the time of each route session, and the
nets whose wires differ from the round's input (`eco_wires.py`), split into nets that the ECO
dropped and nets that the router moved around them. `reports/5_eco.rpt` gathers them.

The rule of `reports/5_eco_clean.rpt` fails with FLW-0091 on any router marker left, and with
FLW-0090 if the report lacks either count. `6_final.odb` depends on it, so `make finish` never
runs on a database that the ECO left with markers. Antenna nets left are only reported (warning
FLW-0092). The antenna check of the sign-off command reads them from the GDS, and they are listed in
`signoff/pending` until they are fixed.

## Finish

`finish.tcl` reads `5_eco.odb`, joins every cell to the supply nets and writes `6_final.odb`
and `6_final.def`. Both are written before any extraction, because `extract_parasitics` drops
the router's patches. The DEF keeps the met4 band obstructions.

Each corner is extracted by OpenRCX in a separate session, which does not write the database
back:

| Corner | Rules | SPEF |
|---|---|---|
| ss_100C_1v60 | `rules.openrcx.sky130A.max.calibre` (max RC) | `6_final_ss.spef` |
| ff_n40C_1v95 | `rules.openrcx.sky130A.min.calibre` (min RC) | `6_final_ff.spef` |

The rules are the kit's, from `$PDK_ROOT/sky130A/libs.tech/openlane`. A SPEF that holds fewer
nets than the database has routed signal nets stops the stage. A database without any routed
net gets a warning and no SPEF, so the timing step after it stops.

KLayout streams the DEF with the kit's LEF/DEF layer map (`sky130A.map`). The LEFs are given by
their full paths, because a LEF path in a `.lyt` counts from the DEF's folder, and a LEF that is
not found only warns and leaves the GDS without vias. The cells' LEF abstracts are then replaced
by the kit's GDS of sky130_fd_sc_hd and of the SRAM. The stream stops on a cell without layout,
on a placed DEF component that is missing from the GDS, or on wires without any via cell.
Blockages and obstructions are not streamed. `reports/6_final_gds.rpt` lists instances, via
cells and shapes per layer.

`finish_timing.tcl` then times each mode on `6_final.odb` with both SPEF files, ss for setup and
ff for hold, and writes `6_final_func_timing.rpt`, `6_final_shift_timing.rpt` and the path
reports.

## Hand-off

`make handoff` writes the views for the chip team into `build/handoff/` from `6_final` and reads
each one back with the tool that the chip team would use. A view whose read-back fails stops the
target, and the read-back logs are kept in `build/handoff/read/`.

| File | Contents | Read back |
|---|---|---|
| `nerine_ccs.gds` | the layout, a copy of `6_final.gds` | KLayout (`handoff_read_gds.py`): one top cell, bounding box equal to the die, no empty cell, the SRAM with its own cells |
| `nerine_ccs.lef` | abstract from `handoff_abstract.py` | OpenROAD `read_lef` (`handoff_read_lef.py`), and the pin order in `check_floorplan.py --only pins,abstract` |
| `nerine_ccs_abstract.png` | picture of the abstract (`handoff_picture.py`, KLayout) | |
| `nerine_ccs.v` | netlist without supply connections, fill and taps | OpenSTA (`handoff_read_timing.tcl`) with each corner's SPEF and the functional SDC, and at ss with the shift SDC |
| `nerine_ccs_pg.v` | netlist with VPWR and VGND on every cell, fill and taps included | OpenSTA link, only fill and taps as black boxes |
| `nerine_ccs_{ss,tt,ff}.lib` | functional-mode timing models from `write_timing_model` | OpenSTA (`handoff_read_lib.tcl`): every port, both clock pins, a path each way in each domain |
| `nerine_ccs_{ss,tt,ff}.spef` | parasitics from OpenRCX with the kit's max, nom and min rules | with the netlist |
| `nerine_ccs_func.sdc`, `nerine_ccs_shift.sdc` | the block's constraint files, unchanged | with the netlist |

The abstract is written by `handoff_abstract.py` rather than `write_abstract_lef`, whose output held
every well and row shape of the block. Its obstructions cover li1 to met3 over the whole block,
less one spacing around each pin on the pin's layer, and met4 everywhere outside the band
obstructions of `macros.json`, so that the chip can route in the bands. The supply pins are the
met5 straps. Ports carry `ANTENNAGATEAREA` and `ANTENNADIFFAREA` summed from the cells on their
nets. Before writing, the script checks that every block shape inside a pin opening belongs to
that pin's net and that no block met4 shape lies in a band, and stops otherwise.

The typical corner is extracted for the hand-off only (`6_final_tt.spef`, with `RCX_NOM`), in a
separate session like the other corners. Each Liberty view is written in an OpenROAD session
with only that corner loaded, because with several loaded the fast view gets the slow
clock-to-output. The SDC is read from a copy without `set_driving_cell`, which
`write_timing_model` would otherwise add to every arc. Only functional mode is modelled
(`scan_en` and `test_mode` held at 0). The SRAM has a typical view only, so SRAM paths in all
three views are estimates. Both SDC files source `/opt/signoff/sdc.tcl` for `at_mean_arrival`,
which the chip team needs as well.

The abstract and the three Liberty views are committed in `handoff/`, and the abstract's
picture in `doc/`. `make handoff-update` copies them there after `make handoff`. The LEF and
Liberty files name their generator in their first line, and `[[rebuilt]]` in `signoff/nerine_ccs.toml` has the sign-off
run compare the committed views with the rebuilt ones. `make signoff` builds the hand-off views
first for that reason.

`make handoff-bad` (`tests/cases/handoff_bad/run.sh`) gives each read-back a broken view: a
met4 obstruction in a band, a band moved over an SRAM column, a Liberty view whose `clk_fabric`
is no clock pin, a SPEF cut after a tenth of its nets, and the SRAM's GDS in place of the block.
It passes only if every read-back fails with its own message.

`make dfm-table RUN=r15` writes the DFM table of the final database into `doc/dfm_table.rst`,
with the run named in its header. It fails only if a row could not be measured.

## Sign-off

`make signoff` builds through `make finish` and `make handoff` and then runs `tests/run_signoff.sh`. Every part
runs even after an earlier one fails, and the script exits non-zero if any failed:

| Part | Runs | Output in `build/signoff/` |
|---|---|---|
| signoff | `signoff run signoff/nerine_ccs.toml -D layout=build/flow/6_final --out build/signoff/full`, all checks, both modes | `full/`, `full.log` |
| scan | `tests/scan/run.sh` on `6_final.odb` with `scan_chains.json` | `scan.log` |
| fourstate | `tests/fourstate/run.sh` on the RTL | `fourstate.log` |
| dfm | `flow/dfm_table.py` on `6_final.odb`, routed rules included | `dfm_table.rst`, `dfm_table.json` |
| floorplan | `flow/check_floorplan.py` on `6_final.odb`, with the abstract's pins | `floorplan.log` |

Only SIGNOFF PASS counts as a pass for the first part. SIGNOFF OPEN exits 0 but is recorded as
a failure, since pending items are not signed off. `summary.txt` lists each part with its result,
its time and the commit.

## Revision B

`make revb` works in `build/revb/` and reads no build of release 1.1. It unpacks release 1.1's
final database from `release/1.1` into `build/revb/flow/5_start.odb` and checks its SHA-256,
extracts it at ss and ff, and synthesizes release 1.1's RTL again into `build/revb/synth_1.1`,
which must hash to the archive's record. The ECO (`revb_eco.sh`) runs as make steps, each with
a stamp in `build/revb/flow/stamps/` over its scripts, settings and the `.done` file of the step
before it, and each writing `build/revb/flow/steps/STEP.done` with the SHA-256 of its outputs:

| Step | Writes | Runs |
|---|---|---|
| `insert` | `5_revb_0_repair.odb` | `revb_insert.py`, round 0's repair on global route estimates (`revb_repair.tcl`), a global route in a session of its own (`revb_groute.tcl`), which must reach overflow 0 |
| `judge` | `reports/5_revb_0_judge.rpt` | timing in both modes, changed nets estimated and kept nets extracted; stops on any failing row |
| `route0` | `5_revb_0.odb` | guides, trunk route and detailed route of the changed nets |
| `rcxN`, `repairN`, `routeN` | `5_revb_N.odb` | rounds 1 to `ECO_ROUNDS`; after a round with nothing to repair they pass the database on |
| `route5` | `5_revb_5.odb` | the marker round (`revb_markers.sh`): new cells at any marker left get a site of padding and are legalized again, and their nets are routed again |
| `result` | `5_eco.odb`, `reports/5_eco.rpt` | the last database, with a summary of the steps |

The ECO runs on `REVB_THREADS` (7), beside release 1.1's rebuild on 8 in `make signoff`. A
stopped run resumes at the step it stopped in. The finish and hand-off are the frozen flow's,
and `flow/lef_check.sh` then compares revision B's LEF with release 1.1's committed one.

## Revision C

`make revc` works in `build/revc/` and starts from revision B's final database, which `make
revb` builds first. It copies that database, its ss and ff extraction, its scan chains and its
floorplan files into `build/revc/flow` (`5_start.odb`, `5_start_ss.spef`, `5_start_ff.spef`,
`5_start_scan_chains.json`), synthesizes revision C's sources (`revc/sources.sh`) into
`build/revc/synth` and runs the same steps as revision B through `revc_eco.sh`, with the same
settings and thread count. Only `insert` differs: `revc_insert.py` replaces the load control
cones, adds the abandoned-load flag as a scan flip-flop on the clock leaf, reset and scan enable
nets of the step register beside it, stitches it into the shortest `clk_sample` chain and
writes the new chain list to `build/revc/flow/scan_chains.json`. Step files keep revision B's
names (`5_revb_N.odb`). The finish, hand-off and LEF comparison follow as for revision B.
