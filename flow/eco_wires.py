import argparse
import os
import sys

import odb


def wire_key(wire):
    shapes = []
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName() if via else "via"
            else:
                name = shape.getTechLayer().getName()
            shapes.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return tuple(sorted(shapes))


def signal_wires(path):
    if not os.path.isfile(path):
        sys.exit(f"[ERROR FLW-0094] {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"[ERROR FLW-0095] {path} holds no block")
    wires = {}
    for net in chip.getBlock().getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        wire = net.getWire()
        wires[net.getName()] = wire_key(wire) if wire else None
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--touched", nargs="+", required=True, help="lists of nets whose wire the ECO dropped")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    touched = set()
    for path in args.touched:
        with open(path) as handle:
            touched |= {line.split()[0] for line in handle if line.strip()}
    before = signal_wires(args.before)
    after = signal_wires(args.after)

    unrouted = sorted(name for name, key in after.items() if key is None)
    new = sorted(set(after) - set(before))
    changed = sorted(name for name, key in after.items() if name in before and key != before[name])
    ripped = [name for name in changed if name not in touched]

    lines = [
        f"signal nets after the ECO: {len(after)}",
        f"nets new in the ECO: {len(new)}",
        f"nets with a different wire: {len(changed)}",
        f"  of which the ECO dropped: {len(changed) - len(ripped)}",
        f"  of which the router moved around the new wires: {len(ripped)}",
        f"nets without wire: {len(unrouted)}",
    ]
    lines += [f"  {name}" for name in unrouted[:20]]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
