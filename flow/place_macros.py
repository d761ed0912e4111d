import argparse
import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

SIDES = {(0, 1): "N", (1, 0): "E", (0, -1): "S", (-1, 0): "W"}
QUARTER_TURNS = ["R90", "R270", "MXR90", "MYR90"]
# global route's default gcell, in met2 tracks
GCELL_TRACKS = 15


def pin_sides(master):
    """Side of the R0 outline that each signal pin touches."""
    width, height = master.getWidth(), master.getHeight()
    sides = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            box = mpin.getBBox()
            if box.yMax() >= height:
                side = "N"
            elif box.yMin() <= 0:
                side = "S"
            elif box.xMin() <= 0:
                side = "W"
            elif box.xMax() >= width:
                side = "E"
            else:
                continue
            sides[mterm.getName()] = side
    return sides


def turned(side, orient):
    vector = {value: key for key, value in SIDES.items()}[side]
    point = odb.Point(*vector)
    odb.dbTransform(orient).apply(point)
    return SIDES[(point.x(), point.y())]


def band_edges(block, to_um, core_lo, core_hi, die_lo, die_hi):
    """Met4 bands as whole tracks: full bands centred on the band pitch,
    half bands at the core edges, reaching out to the die edge."""
    tracks = block.findTrackGrid(block.getDataBase().getTech().findLayer("met4"))
    origin, count, step = tracks.getGridPatternX(0)
    origin, step = origin * to_um, step * to_um
    width = core_hi - core_lo
    bands = int(os.environ["BAND_COUNT"])
    full = float(os.environ["BAND_SHARE"]) * width / bands
    pitch = width / bands
    per_band = math.ceil(full / step - 1e-9)
    per_half = math.ceil(full / 2 / step - 1e-9)

    first = math.ceil((core_lo - origin) / step)
    last = math.floor((core_hi - origin) / step)
    edges = [(die_lo, origin + (first + per_half - 1) * step + step / 2)]
    for index in range(1, bands):
        centre = core_lo + index * pitch
        start = round((centre - origin) / step - (per_band - 1) / 2)
        edges.append((origin + start * step - step / 2, origin + (start + per_band - 1) * step + step / 2))
    edges.append((origin + (last - per_half + 1) * step - step / 2, die_hi))
    return edges, (first, last, origin, step), pitch


def on_grid(value, grid):
    return round(value / grid) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    to_um = 1.0 / dbu
    grid = tech.getDB().getTech().getManufacturingGrid() * to_um
    core = block.getCoreArea()
    die = block.getDieArea()
    core_x0, core_y0, core_x1, core_y1 = (v * to_um for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    die_x0, die_y0, die_x1, die_y1 = (v * to_um for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))

    # MET4 BANDS
    bands, (first, last, origin, step), pitch = band_edges(block, to_um, core_x0, core_x1, die_x0, die_x1)
    met4 = tech.getDB().getTech().findLayer("met4")
    for left, right in bands:
        odb.dbObstruction_create(block, met4, round(left * dbu), die.yMin(), round(right * dbu), die.yMax())
    reserved = sum(1 for t in range(first, last + 1)
                   if any(left < origin + t * step < right for left, right in bands))
    share = reserved / (last - first + 1)
    print(f"place_macros: {len(bands)} met4 bands, {reserved} of {last - first + 1} core tracks ({share:.2%})")

    # MACROS
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        sys.exit("place_macros: no macro in the design")
    masters = {inst.getMaster().getName() for inst in macros}
    if masters != {os.environ["SRAM_MASTER"]}:
        sys.exit(f"place_macros: unexpected macro masters {sorted(masters)}")
    master = macros[0].getMaster()
    sides = pin_sides(master)

    # The read port (dout1) faces the centre space; the write port's
    # controls (clk0 side) face north, so every column has one orientation.
    facing = {}
    for toward in ("E", "W"):
        choices = [orient for orient in QUARTER_TURNS
                   if turned(sides["dout1[0]"], orient) == toward and turned(sides["clk0"], orient) == "N"]
        if len(choices) != 1:
            sys.exit(f"place_macros: no single orientation puts dout1 {toward} and clk0 N")
        facing[toward] = choices[0]

    banks = {}
    for inst in macros:
        found = re.findall(r"\\?\[(\d+)\\?\]", inst.getName())
        if len(found) != 1:
            sys.exit(f"place_macros: no single bank index in {inst.getName()}")
        banks[int(found[0])] = inst
    if sorted(banks) != list(range(8)):
        sys.exit(f"place_macros: bank indices {sorted(banks)} are not 0..7")

    # Spaces between bands; the middle one stays free for the logic spine.
    spaces = [(bands[i][1], bands[i + 1][0]) for i in range(len(bands) - 1)]
    middle = len(spaces) // 2
    columns = [space for index, space in enumerate(spaces) if index != middle]
    if len(columns) != 4:
        sys.exit("place_macros: the band grid does not give four macro columns")

    width = master.getHeight() * to_um   # quarter turn
    height = master.getWidth() * to_um

    # PIN GRID
    # The router enters the 0.38 um met4 pins on the long sides with a via3 at
    # a met4 half track. Both long sides sit 0.12 um outside a half track, so
    # that the via clears the met3 obstruction 0.62 um inside the edge, and the
    # pin centres sit on met3 tracks, so that the via needs no jog.
    half = step / 2
    inset = on_grid((width - math.floor(width / half + 1e-9) * half) / 2, grid)
    met3_grid = block.findTrackGrid(tech.getDB().getTech().findLayer("met3"))
    met3_origin, _, met3_step = met3_grid.getGridPatternY(0)
    met3_origin, met3_step = met3_origin * to_um, met3_step * to_um

    # A macro edge 0.8 um above a multiple of 6.9 um routed cleanly on this kit.
    def row_friendly(bottom):
        top = round((bottom + height - 0.8) / 6.9) * 6.9 + 0.8
        return on_grid(top - height, grid)

    south = row_friendly(core_y0 + float(os.environ["SOUTH_CHANNEL"]))
    north = row_friendly(south + height + float(os.environ["ROW_CHANNEL"]))
    rows = [north, south]

    # Bank b goes to row b // 4 (north row first) and column b % 4 from west.
    places = []
    for bank in range(8):
        inst = banks[bank]
        column = bank % 4
        left, right = columns[column]
        x = on_grid(origin + on_grid((left + right - width) / 2 - origin, half) - inset, grid)
        y = rows[bank // 4]
        orient = facing["E"] if column < 2 else facing["W"]
        inst.setOrient(orient)
        inst.setLocation(round(x * dbu), round(y * dbu))
        pin = inst.findITerm("dout1[0]").getBBox()
        centre = (pin.yMin() + pin.yMax()) / 2 * to_um
        y = on_grid(y + met3_origin + round((centre - met3_origin) / met3_step) * met3_step - centre, grid)
        inst.setLocation(round(x * dbu), round(y * dbu))
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        places.append({
            "bank": bank, "instance": inst.getName(), "orient": orient,
            "x": round(box.xMin() * to_um, 3), "y": round(box.yMin() * to_um, 3),
            "x1": round(box.xMax() * to_um, 3), "y1": round(box.yMax() * to_um, 3),
        })
        print(f"place_macros: bank {bank} {orient:6s} at ({x:.3f}, {y:.3f})  {inst.getName()}")

    # CHANNEL BLOCKAGES
    # Soft blockages keep global placement out of the south channel and the
    # channel between the rows on each side of the spine, where logic would
    # crowd the short-side pins. The strips beside the macros stay open for
    # the read registers, and buffers may still go anywhere.
    halo = float(os.environ["MACRO_HALO"])
    middle_x = (core_x0 + core_x1) / 2
    west_edge = max(p["x1"] for p in places if p["x1"] < middle_x)
    east_edge = min(p["x"] for p in places if p["x"] > middle_x)
    soft = []
    for x0, x1 in ((core_x0, west_edge), (east_edge, core_x1)):
        soft.append((x0, core_y0, x1, south - halo))
        soft.append((x0, south + height + halo, x1, north - halo))
    for x0, y0, x1, y1 in soft:
        blockage = odb.dbBlockage_create(block, round(x0 * dbu), round(y0 * dbu), round(x1 * dbu), round(y1 * dbu))
        blockage.setSoft()

    # EDGE BLOCKAGES
    # Global route blocks every track of a gcell that a macro obstruction
    # touches, so a cell in a gcell that straddles a macro edge has no track
    # out of it (run r03, overflows of capacity 0 above the lower row). Cells are kept
    # out of the straddled gcells, from the edge to the next gcell boundary.
    gcell = GCELL_TRACKS * tech.getDB().getTech().findLayer("met2").getPitch() / dbu
    die = block.getDieArea()
    origin_x = die.xMin() / dbu
    origin_y = die.yMin() / dbu
    hard = []
    for p in places:
        below = origin_y + math.floor((p["y"] - origin_y) / gcell) * gcell
        above = origin_y + math.ceil((p["y1"] - origin_y) / gcell) * gcell
        left = origin_x + math.floor((p["x"] - origin_x) / gcell) * gcell
        right = origin_x + math.ceil((p["x1"] - origin_x) / gcell) * gcell
        strips = (
            (left, below, right, p["y"]),
            (left, p["y1"], right, above),
            (left, below, p["x"], above),
            (p["x1"], below, right, above),
        )
        hard += [strip for strip in strips if strip[2] - strip[0] > 1e-3 and strip[3] - strip[1] > 1e-3]
    for x0, y0, x1, y1 in hard:
        x0, y0 = max(x0, core_x0), max(y0, core_y0)
        x1, y1 = min(x1, core_x1), min(y1, core_y1)
        odb.dbBlockage_create(block, round(x0 * dbu), round(y0 * dbu), round(x1 * dbu), round(y1 * dbu))

    result = {
        "bands_um": [[round(l, 3), round(r, 3)] for l, r in bands],
        "band_pitch_um": round(pitch, 3),
        "band_track_share": round(share, 4),
        "spaces_um": [[round(l, 3), round(r, 3)] for l, r in spaces],
        "spine_um": [round(v, 3) for v in spaces[middle]],
        "macros": places,
        "soft_blockages_um": [[round(v, 3) for v in box] for box in soft],
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=2)
    design.writeDb(args.out)


if __name__ == "__main__":
    main()
