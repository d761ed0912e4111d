import argparse
import json
import os
import sys
import traceback

import odb
from openroad import Design, Tech

SUPPLY = ("POWER", "GROUND")
OBSTRUCTED = ("li1", "met1", "met2", "met3", "met4")
BAND_LAYER = "met4"
POWER_LAYER = "met5"
GENERATOR = "flow/handoff_abstract.py"


def finish(code):
    # openroad -python prints a traceback for SystemExit, so leave through
    # os._exit once the output is flushed.
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def fail(message):
    print(f"handoff_abstract: {message}", file=sys.stderr)
    finish(1)


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def subtract(area, holes, axis):
    """Rectangles that cover area less the holes, cut into slabs along one axis."""
    along = (1, 3) if axis == "y" else (0, 2)
    across = (0, 2) if axis == "y" else (1, 3)
    low, high = area[along[0]], area[along[1]]
    cuts = sorted({low, high} | {h[i] for h in holes for i in along if low < h[i] < high})
    slabs = []
    for start, end in zip(cuts, cuts[1:]):
        spans = sorted((h[across[0]], h[across[1]]) for h in holes if h[along[0]] < end and h[along[1]] > start)
        free = []
        position = area[across[0]]
        for first, last in spans:
            if first > position:
                free.append((position, first))
            position = max(position, last)
        if position < area[across[1]]:
            free.append((position, area[across[1]]))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == start:
            slabs[-1][1] = end
        else:
            slabs.append([start, end, free])
    rects = []
    for start, end, free in slabs:
        for first, last in free:
            rects.append((first, start, last, end) if axis == "y" else (start, first, end, last))
    return rects


def fewest(area, holes):
    return min((subtract(area, holes, axis) for axis in ("x", "y")), key=len)


def via_boxes(via, origin):
    x, y = origin
    return [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]


def net_shapes(net):
    """Routing-layer shapes of a net's wire and special wires, as (layer, rect)."""
    wire = net.getWire()
    if wire is not None:
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    yield from via_boxes(shape.getTechVia() or shape.getVia(), shape.getViaXY())
                else:
                    yield shape.getTechLayer().getName(), rect(shape)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                yield from via_boxes(box.getTechVia() or box.getBlockVia(), box.getViaXY())
            else:
                yield box.getTechLayer().getName(), rect(box)


def antenna(net):
    """Gate and diffusion area on a port's net, um2."""
    gate = diff = 0.0
    if net is None:
        return gate, diff
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
            gate += max(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        areas = mterm.getDiffArea()
        if areas:
            diff += max(area for area, _ in areas)
    return gate, diff


class Abstract:
    def __init__(self, block, bands, database):
        self.block = block
        self.database = database
        self.dbu = block.getDbUnitsPerMicron()
        self.tech = block.getDataBase().getTech()
        self.die = rect(block.getDieArea())
        self.bands = [(round(low * self.dbu), self.die[1], round(high * self.dbu), self.die[3]) for low, high in bands]
        self.pins = []
        self.cutouts = {name: [] for name in OBSTRUCTED}
        self.obstructions = {}

    def um(self, value):
        return f"{value / self.dbu:.3f}".rstrip("0").rstrip(".")

    # PINS
    def collect_pins(self):
        for bterm in sorted(self.block.getBTerms(), key=lambda b: b.getName()):
            shapes = [(box.getTechLayer().getName(), rect(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not shapes:
                fail(f"port {bterm.getName()} has no pin shape")
            supply = bterm.getSigType() in SUPPLY
            for layer, box in shapes:
                if supply and layer != POWER_LAYER:
                    fail(f"supply pin {bterm.getName()} has a shape on {layer}")
                if not supply and layer in OBSTRUCTED:
                    self.cutouts[layer].append((self.cutout(layer, box), bterm))
            self.pins.append((bterm, shapes, (0.0, 0.0) if supply else antenna(bterm.getNet())))

    def cutout(self, layer, box):
        """A pin's shape grown by one spacing, except past the die edge."""
        space = self.tech.findLayer(layer).getSpacing()
        grown = (box[0] - space, box[1] - space, box[2] + space, box[3] + space)
        return (max(grown[0], self.die[0]), max(grown[1], self.die[1]),
                min(grown[2], self.die[2]), min(grown[3], self.die[3]))

    # OBSTRUCTIONS
    def build_obstructions(self):
        for layer in OBSTRUCTED:
            holes = [box for box, _ in self.cutouts[layer]]
            if layer == BAND_LAYER:
                holes += self.bands
            self.obstructions[layer] = fewest(self.die, holes)
        self.extra_power = []
        pin_boxes = {box for bterm, shapes, _ in self.pins for layer, box in shapes if layer == POWER_LAYER}
        for net in self.block.getNets():
            if net.getSigType() not in SUPPLY:
                continue
            for layer, box in net_shapes(net):
                if layer == POWER_LAYER and not any(contains(pin, box) for pin in pin_boxes):
                    self.extra_power.append(box)

    def verify(self):
        """Every block shape inside an opening belongs to that opening's pin."""
        openings = {layer: [(box, bterm.getNet()) for box, bterm in self.cutouts[layer]] for layer in OBSTRUCTED}
        openings[BAND_LAYER] += [(band, None) for band in self.bands]
        envelopes = {}
        for layer, boxes in openings.items():
            if boxes:
                envelopes[layer] = (min(b[0] for b, _ in boxes), min(b[1] for b, _ in boxes),
                                    max(b[2] for b, _ in boxes), max(b[3] for b, _ in boxes))
        found = []
        for net in self.block.getNets():
            for layer, box in net_shapes(net):
                if layer not in envelopes or not overlaps(box, envelopes[layer]):
                    continue
                for hole, owner in openings[layer]:
                    if overlaps(box, hole) and (owner is None or owner.getId() != net.getId()):
                        found.append(f"{net.getName()} on {layer} at ({self.um(box[0])}, {self.um(box[1])})")
        layers_of = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getName() not in layers_of:
                layers_of[master.getName()] = self.master_boxes(master)
            box = rect(inst.getBBox())
            for layer, boxes in layers_of[master.getName()].items():
                if layer not in envelopes or not overlaps(box, envelopes[layer]):
                    continue
                transform = inst.getTransform()
                for shape in boxes:
                    corners = [odb.Point(shape[0], shape[1]), odb.Point(shape[2], shape[3])]
                    for point in corners:
                        transform.apply(point)
                    xs = [point.x() for point in corners]
                    ys = [point.y() for point in corners]
                    placed = (min(xs), min(ys), max(xs), max(ys))
                    if any(overlaps(placed, hole) for hole, _ in openings[layer]):
                        found.append(f"{inst.getName()} on {layer} at ({self.um(box[0])}, {self.um(box[1])})")
                        break
        return found

    @staticmethod
    def master_boxes(master):
        shapes = {}
        boxes = list(master.getObstructions()) + [box for mterm in master.getMTerms()
                                                  for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        for box in boxes:
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in OBSTRUCTED:
                shapes.setdefault(layer.getName(), []).append(rect(box))
        return shapes

    # LEF
    def write(self, path):
        lines = [f"# Generated by {GENERATOR} (make handoff) from {self.database}.",
                 "# Obstructions on li1 to met3 over the block and on met4 outside the reserved bands.",
                 "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
                 "UNITS", f"  DATABASE MICRONS {self.dbu} ;", "END UNITS", "",
                 f"MACRO {self.block.getName()}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
                 f"  FOREIGN {self.block.getName()} 0 0 ;",
                 f"  SIZE {self.um(self.die[2] - self.die[0])} BY {self.um(self.die[3] - self.die[1])} ;"]
        for bterm, shapes, (gate, diff) in self.pins:
            use = bterm.getSigType() if bterm.getSigType() in SUPPLY + ("CLOCK",) else "SIGNAL"
            lines += [f"  PIN {bterm.getName()}", f"    DIRECTION {bterm.getIoType()} ;", f"    USE {use} ;"]
            if bterm.getSigType() in SUPPLY:
                lines.append("    SHAPE ABUTMENT ;")
            if gate:
                lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
            if diff:
                lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
            lines.append("    PORT")
            for layer in sorted({layer for layer, _ in shapes}):
                lines.append(f"      LAYER {layer} ;")
                lines += [f"        RECT {' '.join(self.um(v) for v in box)} ;"
                          for name, box in sorted(shapes) if name == layer]
            lines += ["    END", f"  END {bterm.getName()}"]
        lines.append("  OBS")
        for layer in OBSTRUCTED:
            lines.append(f"    LAYER {layer} ;")
            lines += [f"      RECT {' '.join(self.um(v) for v in box)} ;" for box in self.obstructions[layer]]
        if self.extra_power:
            lines.append(f"    LAYER {POWER_LAYER} ;")
            lines += [f"      RECT {' '.join(self.um(v) for v in box)} ;" for box in sorted(self.extra_power)]
        lines += ["  END", f"END {self.block.getName()}", "", "END LIBRARY", ""]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--macros", required=True, help="macros.json of the floorplan, for bands_um")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-pg", required=True)
    parser.add_argument("--remove-cells", default="")
    args = parser.parse_args()

    for path in (args.db, args.macros):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    with open(args.macros) as handle:
        bands = json.load(handle).get("bands_um")
    if not bands:
        fail(f"{args.macros} holds no bands_um")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()

    # NETLISTS
    # The plain netlist leaves out fill and taps, which hold no logic. The
    # one with supply pins keeps every cell, for LVS and power-aware simulation.
    removed = " ".join(args.remove_cells.split())
    design.evalTclString(f"write_verilog -remove_cells {{{removed}}} {{{args.netlist}}}")
    design.evalTclString(f"write_verilog -include_pwr_gnd {{{args.netlist_pg}}}")
    for path in (args.netlist, args.netlist_pg):
        if not os.path.isfile(path) or not os.path.getsize(path):
            fail(f"{path} is empty")

    # ABSTRACT
    abstract = Abstract(block, bands, args.db)
    abstract.collect_pins()
    abstract.build_obstructions()
    inside = abstract.verify()
    if inside:
        fail(f"{len(inside)} block shapes lie in a pin opening or a met4 band, first: {'; '.join(inside[:4])}")
    abstract.write(args.lef)

    counts = ", ".join(f"{layer} {len(rects)}" for layer, rects in abstract.obstructions.items())
    supply = sum(len(shapes) for bterm, shapes, _ in abstract.pins if bterm.getSigType() in SUPPLY)
    print(f"handoff_abstract: {args.lef}, {len(abstract.pins)} pins ({supply} supply shapes on {POWER_LAYER}), "
          f"{len(abstract.bands)} met4 bands open")
    print(f"handoff_abstract: obstruction rectangles {counts}; {len(abstract.extra_power)} more {POWER_LAYER} "
          f"supply shapes outside the pins")
    print(f"handoff_abstract: netlists {args.netlist} (without {removed or 'nothing'}) and {args.netlist_pg}")
    finish(0)


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        finish(1)
