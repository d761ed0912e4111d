import argparse
import os
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech


def layer_range(text):
    bottom, top = text.split("-")
    return bottom, top


def wire_shapes(wire):
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            if not step.shape.isVia():
                yield step.shape


def is_trunk(net):
    # A trunk net feeds only buffers: no flop, latch, clock gate or macro.
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads:
        return False
    for iterm in loads:
        master = iterm.getInst().getMaster()
        if master.isSequential() or master.isBlock():
            return False
    return True


def grown(box, margin):
    return (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def inside(shape, area):
    return (shape.xMin() >= area[0] and shape.yMin() >= area[1]
            and shape.xMax() <= area[2] and shape.yMax() <= area[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pin-access", type=float, default=2.0,
                        help="um around a pin within which lower-layer wire counts as pin access")
    args = parser.parse_args()
    if not os.path.isfile(args.db):
        print(f"route_check: cannot read {args.db}")
        sys.stdout.flush()
        os._exit(1)

    signal_bottom, signal_top = layer_range(os.environ["SIGNAL_LAYERS"])
    clock_bottom, clock_top = layer_range(os.environ["CLOCK_LAYERS"])

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbtech = block.getDataBase().getTech()
    dbu = block.getDbUnitsPerMicron()
    level = {layer.getName(): layer.getRoutingLevel() for layer in dbtech.getLayers()}
    margin = int(args.pin_access * dbu)

    lengths = defaultdict(float)
    trunk_lengths = defaultdict(float)
    trunk_low = {}
    unrouted = []
    above = defaultdict(float)
    trunks = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(net.getName())
            continue
        trunk = net.getSigType() == "CLOCK" and is_trunk(net)
        trunks += trunk
        pins = [grown(iterm.getBBox(), margin) for iterm in net.getITerms()]
        pins += [grown(bterm.getBBox(), margin) for bterm in net.getBTerms()]
        for shape in wire_shapes(wire):
            name = shape.getTechLayer().getName()
            length = max(shape.getDX(), shape.getDY()) / dbu
            lengths[name] += length
            if level[name] > level[signal_top]:
                above[name] += length
            if not trunk:
                continue
            trunk_lengths[name] += length
            if level[name] < level[clock_bottom] or level[name] > level[clock_top]:
                if not any(inside(shape, area) for area in pins):
                    trunk_low[net.getName()] = trunk_low.get(net.getName(), 0.0) + length

    failures = []
    lines = [f"route_check: {args.db}", ""]
    lines.append(f"{'layer':8s} {'all nets um':>14s} {'clock trunk um':>16s}")
    for name in sorted(lengths, key=lambda name: level[name]):
        lines.append(f"{name:8s} {lengths[name]:14.1f} {trunk_lengths[name]:16.1f}")
    lines.append("")
    lines.append(f"{trunks} clock trunk nets (clock nets feeding buffers only)")
    if trunk_low:
        total = sum(trunk_low.values())
        failures.append(f"{len(trunk_low)} trunk nets carry {total:.1f} um outside {clock_bottom}-{clock_top} "
                        f"beyond {args.pin_access} um of their pins")
        for name, length in sorted(trunk_low.items(), key=lambda item: -item[1])[:20]:
            lines.append(f"  trunk wire outside {clock_bottom}-{clock_top}: {name} {length:.1f} um")
    else:
        lines.append(f"trunk wire outside {clock_bottom}-{clock_top} beyond pin access: none")
    if above:
        failures.append("signal wire above " + signal_top + ": "
                        + ", ".join(f"{name} {length:.1f} um" for name, length in above.items()))
    else:
        lines.append(f"signal wire above {signal_top}: none")
    if unrouted:
        failures.append(f"{len(unrouted)} nets with pins have no wire: " + ", ".join(unrouted[:10]))
    else:
        lines.append("nets without wire: none")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"route_check: {len(failures)} failed")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    # openroad -python reports any SystemExit as a failure, so leave directly.
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
