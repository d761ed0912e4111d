import argparse
import os
import re
import sys
import traceback

import odb
from openroad import Design, Tech

BAND_LAYER = "met4"


def finish(code):
    # openroad -python prints a traceback for SystemExit, so leave through
    # os._exit once the output is flushed.
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def fail(message):
    print(f"handoff_abstract: {message}", file=sys.stderr)
    finish(1)


def shapes_in_bands(text, bands):
    """met4 rectangles of the LEF, pins and obstructions, that reach into a band."""
    found = []
    layer = None
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("LAYER "):
            layer = stripped.split()[1]
        elif stripped.startswith("RECT ") and layer == BAND_LAYER:
            x0, _, x1, _ = (float(value) for value in stripped.split()[1:5])
            if any(x0 < high and x1 > low for low, high in bands):
                found.append(stripped)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-pg", required=True)
    parser.add_argument("--remove-cells", default="")
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        fail(f"cannot read {args.db}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # NETLISTS
    # The plain netlist leaves out fill and taps, which hold no logic. The
    # one with supply pins keeps every cell, for LVS and power-aware simulation.
    removed = " ".join(args.remove_cells.split())
    design.evalTclString(f"write_verilog -remove_cells {{{removed}}} {{{args.netlist}}}")
    design.evalTclString(f"write_verilog -include_pwr_gnd {{{args.netlist_pg}}}")

    # BANDS
    # The met4 band obstructions keep the block's own router out of the
    # bands. They are taken out of this session's copy before the abstract is
    # written, so that the chip may route in the bands.
    bands = []
    for obstruction in list(block.getObstructions()):
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == BAND_LAYER:
            bands.append((box.xMin() / dbu, box.xMax() / dbu))
            odb.dbObstruction_destroy(obstruction)
    if not bands:
        fail(f"{args.db} has no {BAND_LAYER} band obstruction")
    bands.sort()

    # ABSTRACT
    # A block shape inside a band would reach the abstract as an obstruction
    # there, and stops the hand-off.
    design.evalTclString(f"write_abstract_lef {{{args.lef}}}")
    with open(args.lef) as handle:
        text = handle.read()
    inside = shapes_in_bands(text, bands)
    if inside:
        fail(f"{len(inside)} met4 shapes of the abstract lie in a band, first: {inside[0]}")

    # CHECKS
    die = block.getDieArea()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size or abs(float(size.group(1)) - die.dx() / dbu) > 0.001 \
            or abs(float(size.group(2)) - die.dy() / dbu) > 0.001:
        fail(f"abstract SIZE {size.group(0).strip() if size else 'missing'} differs from the die")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", text, re.M))
    ports = {bterm.getName() for bterm in block.getBTerms()}
    if pins != ports:
        fail(f"abstract pins differ from the block's ports: missing {sorted(ports - pins)[:5]}, "
             f"extra {sorted(pins - ports)[:5]}")
    print(f"handoff_abstract: {args.lef}, {len(pins)} pins, SIZE {size.group(1)} BY {size.group(2)}, "
          f"{len(bands)} met4 bands open")
    for path in (args.netlist, args.netlist_pg):
        if not os.path.getsize(path):
            fail(f"{path} is empty")
    print(f"handoff_abstract: netlists {args.netlist} (without {removed or 'nothing'}) and {args.netlist_pg}")
    finish(0)


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        finish(1)
