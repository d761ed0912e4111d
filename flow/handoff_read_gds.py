import json
import os
import sys

import pya


def fail(message):
    print(f"handoff_read_gds: {message}")
    sys.stdout.flush()
    os._exit(1)


def main():
    arguments = {name: globals().get(name) for name in ("gds", "design", "outline", "sram")}
    missing = [name for name, value in arguments.items() if not value]
    if missing:
        fail(f"needs -rd {', '.join(missing)}")
    for path in (arguments["gds"], arguments["outline"]):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    with open(arguments["outline"]) as handle:
        die = json.load(handle)["die_um"]

    layout = pya.Layout()
    layout.read(arguments["gds"])
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments["design"]]:
        fail(f"top cells {tops}, expected only {arguments['design']}")
    top = layout.top_cell()
    box = top.dbbox()
    found = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > 0.0005 for a, b in zip(found, die)):
        fail(f"bounding box {box} differs from the die {die}")

    # The cells must carry the kit's layouts, not abstracts: no empty cell,
    # and the SRAM with its bit cells below it.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        fail(f"{len(empty)} cells hold no shape: {', '.join(empty[:6])}")
    sram = layout.cell(arguments["sram"])
    if sram is None:
        fail(f"no cell {arguments['sram']}")
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == arguments["sram"])
    below = sum(1 for _ in sram.each_child_cell())
    if placed == 0 or below == 0:
        fail(f"{arguments['sram']} placed {placed} times with {below} child cells")
    print(f"handoff_read_gds: {arguments['gds']}, top cell {top.name}, bounding box {box} equals the die, "
          f"{layout.cells()} cells and none empty, {placed} x {arguments['sram']} with {below} child cells")


try:
    main()
except Exception as error:
    fail(f"{type(error).__name__}: {error}")
sys.stdout.flush()
os._exit(0)
