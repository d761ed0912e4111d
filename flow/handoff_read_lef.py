import argparse
import csv
import json
import os
import sys
import traceback

import odb

SUPPLY = ("POWER", "GROUND")
EDGE_LAYERS = {"north": "met2", "west": "met3"}
BLOCK_LAYERS = ("met1", "met2", "met3")
BAND_LAYER = "met4"
POWER_LAYER = "met5"

results = []


def finish(code):
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def record(ok, item):
    results.append(("pass" if ok else "FAIL", item))


def union_area(rects):
    """Area covered by a set of rectangles, in dbu squared."""
    xs = sorted({v for r in rects for v in (r[0], r[2])})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] < x1 and r[2] > x0)
        covered = 0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        total += covered * (x1 - x0)
    return total


def overlap(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--outline", required=True, help="outline.json of the floorplan")
    parser.add_argument("--macros", required=True, help="macros.json of the floorplan")
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()

    for path in (args.tech_lef, args.lef, args.outline, args.macros, args.pin_order):
        if not os.path.isfile(path):
            print(f"handoff_read_lef: cannot read {path}", file=sys.stderr)
            finish(1)
    with open(args.outline) as handle:
        die = json.load(handle)["die_um"]
    with open(args.macros) as handle:
        bands = json.load(handle)["bands_um"]
    with open(args.pin_order, newline="") as handle:
        order = list(csv.DictReader(handle))

    # READ
    db = odb.dbDatabase.create()
    if odb.read_lef(db, args.tech_lef) is None:
        print(f"handoff_read_lef: {args.tech_lef} could not be read", file=sys.stderr)
        finish(1)
    library = odb.read_lef(db, args.lef)
    master = library.findMaster(args.design) if library is not None else None
    if master is None:
        print(f"handoff_read_lef: no macro {args.design} in {args.lef}", file=sys.stderr)
        finish(1)
    dbu = db.getTech().getDbUnitsPerMicron()
    width, height = master.getWidth(), master.getHeight()
    box = (0, 0, width, height)

    # OUTLINE
    wanted = (round((die[2] - die[0]) * dbu), round((die[3] - die[1]) * dbu))
    record(master.getType() == "BLOCK", f"{args.design} is CLASS {master.getType()}")
    record((width, height) == wanted,
           f"size {width / dbu:.2f} x {height / dbu:.2f} um, die {wanted[0] / dbu:.2f} x {wanted[1] / dbu:.2f} um")

    # PINS
    mterms = {mterm.getName(): mterm for mterm in master.getMTerms()}
    listed = {row["pin"]: row["edge"] for row in order}
    signal = {name for name, mterm in mterms.items() if mterm.getSigType() not in SUPPLY}
    record(signal == set(listed), f"{len(signal)} signal pins, {len(listed)} in the pin order"
           + (f", missing {sorted(set(listed) - signal)[:4]}, extra {sorted(signal - set(listed))[:4]}"
              if signal != set(listed) else ""))
    problems = []
    for name, edge in listed.items():
        mterm = mterms.get(name)
        if mterm is None:
            continue
        shapes = [(shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                  for mpin in mterm.getMPins() for shape in mpin.getGeometry()]
        if len(shapes) != 1:
            problems.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        on_edge = y1 == height if edge == "north" else x0 == 0
        if layer != EDGE_LAYERS[edge] or not on_edge:
            problems.append(f"{name} on {layer} at ({x0 / dbu}, {y0 / dbu}), expected the {edge} edge on "
                            f"{EDGE_LAYERS[edge]}")
    record(not problems, "every signal pin is one shape on its edge, north on met2 and west on met3"
           + (": " + "; ".join(problems[:4]) if problems else ""))

    supply = {name: mterm for name, mterm in mterms.items() if mterm.getSigType() in SUPPLY}
    layers = {name: {shape.getTechLayer().getName() for mpin in mterm.getMPins() for shape in mpin.getGeometry()}
              for name, mterm in supply.items()}
    counts = {name: sum(len(list(mpin.getGeometry())) for mpin in mterm.getMPins()) for name, mterm in supply.items()}
    record(set(supply) == {"VPWR", "VGND"} and all(value == {POWER_LAYER} for value in layers.values()),
           f"supply pins {', '.join(f'{name} {counts[name]} shapes on {sorted(layers[name])}' for name in sorted(supply))}")

    # OBSTRUCTIONS
    obstructions = {}
    for shape in master.getObstructions():
        name = shape.getTechLayer().getName()
        obstructions.setdefault(name, []).append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    full = width * height
    for layer in BLOCK_LAYERS:
        covered = union_area(obstructions.get(layer, []))
        record(covered >= 0.99 * full, f"{layer} obstruction covers {covered / full:.3%} of the block")
    band_boxes = [(round(low * dbu), 0, round(high * dbu), height) for low, high in bands]
    band_area = union_area(band_boxes)
    met4 = obstructions.get(BAND_LAYER, [])
    inside = [r for r in met4 if any(overlap(r, band) for band in band_boxes)]
    pins_inside = [name for name, mterm in mterms.items() for mpin in mterm.getMPins() for shape in mpin.getGeometry()
                   if shape.getTechLayer().getName() == BAND_LAYER
                   and any(overlap((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), band)
                           for band in band_boxes)]
    record(not inside and not pins_inside,
           f"{len(bands)} met4 bands ({band_area / full:.2%} of the block) hold no met4 obstruction or pin"
           + (f": {len(inside)} obstructions, pins {pins_inside[:4]}" if inside or pins_inside else ""))
    covered = union_area(met4)
    record(abs(covered - (full - band_area)) <= 0.001 * full,
           f"met4 obstruction covers {covered / full:.2%} of the block, everything outside the bands")
    above = [name for name in obstructions if name not in BLOCK_LAYERS + (BAND_LAYER, "li1")
             and db.getTech().findLayer(name).getType() == "ROUTING"]
    record(not above, f"no obstruction above met4{': ' + ', '.join(above) if above else ''}")

    failed = [item for verdict, item in results if verdict == "FAIL"]
    print(f"handoff_read_lef: {args.lef} read by odb.read_lef with {args.tech_lef}")
    for verdict, item in results:
        print(f"  {verdict:5s} {item}")
    print(f"handoff_read_lef: {len(results)} items, {len(failed)} failed")
    finish(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        finish(1)
