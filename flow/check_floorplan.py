import argparse
import csv
import os
import re
import sys
import traceback

import odb
from openroad import Design, Tech

GROUPS = ["outline", "utilization", "bands", "keepouts", "pins", "macros", "layers", "scan", "supply", "abstract"]
SIDES = {"N": (0, 1), "E": (1, 0), "S": (0, -1), "W": (-1, 0)}


def read_settings(path):
    """Plain assignments of flow/config.mk; the environment overrides them."""
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    for key in settings:
        if key in os.environ:
            settings[key] = os.environ[key]
    return settings


class Check:
    def __init__(self, design, settings, pin_order, floorplanning=False, lef=None, tech_lef=None):
        self.floorplanning = floorplanning
        self.lef = lef
        self.tech_lef = tech_lef
        self.design = design
        self.block = design.getBlock()
        self.tech = self.block.getDataBase().getTech()
        self.settings = settings
        self.pin_order = pin_order
        self.dbu = self.block.getDbUnitsPerMicron()
        self.results = []
        core = self.block.getCoreArea()
        die = self.block.getDieArea()
        self.core = [v / self.dbu for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
        self.die = [v / self.dbu for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
        self.macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        self.bands = sorted(
            (box.xMin() / self.dbu, box.yMin() / self.dbu, box.xMax() / self.dbu, box.yMax() / self.dbu)
            for box in (obstruction.getBBox() for obstruction in self.block.getObstructions())
            if box.getTechLayer().getName() == "met4")

    def record(self, group, ok, item):
        self.results.append((group, "pass" if ok else "FAIL", item))

    def note(self, group, item):
        self.results.append((group, "not checked", item))

    def box(self, rect):
        return [rect.xMin() / self.dbu, rect.yMin() / self.dbu, rect.xMax() / self.dbu, rect.yMax() / self.dbu]

    def in_band(self, x0, x1):
        return [band for band in self.bands if x0 < band[2] and x1 > band[0]]

    # OUTLINE
    def outline(self):
        aspect = float(self.settings["ASPECT_RATIO"])
        tolerance = 0.005
        for name, (x0, y0, x1, y1) in (("die", self.die), ("core", self.core)):
            ratio = (x1 - x0) / (y1 - y0)
            self.record("outline", abs(ratio / aspect - 1) <= tolerance,
                        f"{name} {x1 - x0:.2f} x {y1 - y0:.2f} um, ratio {ratio:.4f} "
                        f"(target {aspect}:1 within {tolerance:.1%}, long edge north)")

    # UTILIZATION
    def utilization(self):
        cells = macros = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight() / self.dbu ** 2
            if master.isBlock():
                macros += area
            elif master.getType() != "CORE_SPACER":
                cells += area
        x0, y0, x1, y1 = self.core
        value = (cells + macros) / ((x1 - x0) * (y1 - y0))
        target = float(self.settings["CORE_UTILIZATION"])
        tolerance = float(self.settings["UTILIZATION_TOLERANCE"])
        self.record("utilization", abs(value - target) <= tolerance,
                    f"{value:.2%} (cells with taps and buffers {cells:.0f} um2, macros {macros:.0f} um2; "
                    f"target {target:.0%} +- {tolerance:.0%})")

    # BANDS
    def bands_check(self):
        count = int(self.settings["BAND_COUNT"])
        share = float(self.settings["BAND_SHARE"])
        if len(self.bands) != count + 1:
            self.record("bands", False, f"{len(self.bands)} met4 band obstructions, expected {count + 1}")
            return
        grid = self.block.findTrackGrid(self.tech.findLayer("met4"))
        origin, tracks, step = grid.getGridPatternX(0)
        xs = [(origin + index * step) / self.dbu for index in range(tracks)]
        inside = [x for x in xs if self.core[0] < x < self.core[2]]
        reserved = [x for x in inside if self.in_band(x, x)]
        measured = len(reserved) / len(inside)
        self.record("bands", share <= measured <= share + 0.01,
                    f"met4 band share {measured:.2%} of {len(inside)} core tracks (target {share:.0%}, up to one point over)")

        width = self.core[2] - self.core[0]
        pitch = width / count
        full = [band for band in self.bands[1:-1]]
        centres_ok = all(abs((band[0] + band[2]) / 2 - (self.core[0] + (index + 1) * pitch)) <= step / self.dbu
                         for index, band in enumerate(full))
        widths = {round(band[2] - band[0], 3) for band in full}
        self.record("bands", centres_ok and len(widths) == 1,
                    f"{len(full)} full bands of {sorted(widths)} um centred on a {pitch:.2f} um pitch")
        halves = [min(self.bands[0][2], self.core[2]) - self.core[0], self.core[2] - max(self.bands[-1][0], self.core[0])]
        half_ok = all(abs(h - next(iter(widths)) / 2) <= step / self.dbu for h in halves)
        self.record("bands", half_ok, f"edge half bands {halves[0]:.2f} and {halves[1]:.2f} um inside the core")
        tall = all(band[1] <= self.core[1] and band[3] >= self.core[3] for band in self.bands)
        self.record("bands", tall, "every band spans the full core height")
        on_grid = all(abs(((edge * self.dbu - origin) / step) % 1 - 0.5) < 1e-6
                      for band in self.bands for edge in (band[0], band[2]) if self.die[0] < edge < self.die[2])
        self.record("bands", on_grid, "band edges fall halfway between met4 tracks")

        # Any met4 shape of the block inside a band: supply and signal wires,
        # block pins and macros (whose met4 obstruction covers them).
        offenders = []
        for net in self.block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        layers = {via.getTopLayer().getName(), via.getBottomLayer().getName()}
                        x0, _, x1, _ = self.box(box)
                        if "met4" in layers and self.in_band(x0, x1):
                            offenders.append(f"{net.getName()} via at x {x0:.2f}")
                    elif box.getTechLayer().getName() == "met4":
                        x0, _, x1, _ = self.box(box)
                        if self.in_band(x0, x1):
                            offenders.append(f"{net.getName()} met4 at x {x0:.2f}")
            wire = net.getWire()
            if wire is not None:
                for shape in self._wire_boxes(wire):
                    offenders.append(f"{net.getName()} routed met4 at x {shape:.2f}")
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    x0, _, x1, _ = self.box(box)
                    if box.getTechLayer().getName() == "met4" and self.in_band(x0, x1):
                        offenders.append(f"pin {bterm.getName()} at x {x0:.2f}")
        for inst in self.macros:
            x0, _, x1, _ = self.box(inst.getBBox())
            if self.in_band(x0, x1):
                offenders.append(f"macro {inst.getName()} at x {x0:.2f}..{x1:.2f}")
        self.record("bands", not offenders,
                    "no block met4 shape inside a band" + (": " + "; ".join(offenders[:6]) if offenders else ""))

    def _wire_boxes(self, wire):
        found = []
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if not shape.isVia() and shape.getTechLayer().getName() == "met4":
                    x0 = shape.xMin() / self.dbu
                    if self.in_band(x0, shape.xMax() / self.dbu):
                        found.append(x0)
        return found

    # KEEP-OUTS
    def keepouts(self):
        short = [row for row in self.block.getRows()
                 if (row.getBBox().xMax() - row.getBBox().xMin()) / self.dbu < 14.0]
        self.record("keepouts", not short, f"{len(short)} rows shorter than 14 um (no tap would reach them)")
        halo = float(self.settings["MACRO_HALO"])
        crowded = []
        for inst in self.macros:
            x0, y0, x1, y1 = self.box(inst.getBBox())
            for row in self.block.getRows():
                r0, s0, r1, s1 = self.box(row.getBBox())
                if r0 < x1 + halo - 1e-3 and r1 > x0 - halo + 1e-3 and s0 < y1 + halo - 1e-3 and s1 > y0 - halo + 1e-3:
                    crowded.append(inst.getName())
                    break
        self.record("keepouts", not crowded, f"rows keep a {halo} um halo around every macro"
                    + (f": {crowded[:4]}" if crowded else ""))
        soft = [self.box(b.getBBox()) for b in self.block.getBlockages() if b.isSoft()]
        channels = []
        for inst in self.macros:
            x0, y0, x1, y1 = self.box(inst.getBBox())
            below = [b for b in soft if b[0] <= x0 and b[2] >= x1 and b[3] <= y0 + 1e-3 and b[3] >= y0 - 3 * halo]
            channels.append(bool(below))
        self.record("keepouts", all(channels),
                    f"soft blockages cover the channel below each of {len(channels)} macros")

    # PINS
    def pins(self):
        order = self.pin_order
        ports = {b.getName(): b for b in self.block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
        listed = [row["pin"] for row in order]
        self.record("pins", sorted(listed) == sorted(ports),
                    f"{len(listed)} pins in the pin order, {len(ports)} signal ports in the design")
        edges = {"north": [], "west": []}
        problems = []
        for row in order:
            bterm = ports.get(row["pin"])
            if bterm is None:
                problems.append(f"{row['pin']} missing")
                continue
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if len(boxes) != 1:
                problems.append(f"{row['pin']} has {len(boxes)} shapes")
                continue
            box = boxes[0]
            layer = box.getTechLayer().getName()
            x0, y0, x1, y1 = self.box(box)
            if row["edge"] == "north":
                ok_side = abs(y1 - self.die[3]) < 1e-3 and self.core[0] <= x0 and x1 <= self.core[2]
                ok_layer = layer == "met2" or (layer == "met4" and not self.in_band(x0, x1))
                edges["north"].append(((x0 + x1) / 2, row["pin"]))
            elif row["edge"] == "west":
                ok_side = abs(x0 - self.die[0]) < 1e-3 and self.core[1] <= y0 and y1 <= self.core[3]
                ok_layer = layer == "met3"
                edges["west"].append((-(y0 + y1) / 2, row["pin"]))
            else:
                ok_side = ok_layer = False
            if not ok_side:
                problems.append(f"{row['pin']} not on the {row['edge']} edge")
            if not ok_layer:
                problems.append(f"{row['pin']} on {layer}")
        self.record("pins", not problems, "every pin on its edge and layer (north met2, west met3, met4 never in a band)"
                    + (": " + "; ".join(problems[:6]) if problems else ""))
        for edge, placed in edges.items():
            expected = [row["pin"] for row in order if row["edge"] == edge]
            actual = [name for _, name in sorted(placed)]
            self.record("pins", actual == expected,
                        f"{edge} edge order matches the pin order ({len(actual)} pins"
                        + (", west to east)" if edge == "north" else ", north to south)"))

    # ABSTRACT
    def abstract(self):
        """The hand-off LEF's pins against the pin order and the placed pins."""
        if not self.lef:
            self.record("abstract", False, "no abstract given (--lef)")
            return
        for path in (self.lef, self.tech_lef):
            if not path or not os.path.isfile(path):
                self.record("abstract", False, f"cannot read {path}")
                return
        db = odb.dbDatabase.create()
        odb.read_lef(db, self.tech_lef)
        library = odb.read_lef(db, self.lef)
        master = library.findMaster(self.block.getName()) if library is not None else None
        if master is None:
            self.record("abstract", False, f"{self.lef} holds no macro {self.block.getName()}")
            return
        scale = self.dbu / db.getTech().getDbUnitsPerMicron()
        shapes = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            shapes[mterm.getName()] = [(box.getTechLayer().getName(),
                                        tuple(round(v * scale) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                                       for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        listed = [row["pin"] for row in self.pin_order]
        self.record("abstract", sorted(shapes) == sorted(listed),
                    f"{len(shapes)} signal pins in {self.lef}, {len(listed)} in the pin order")

        placed = {}
        for bterm in self.block.getBTerms():
            placed[bterm.getName()] = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                                       for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        moved = [name for name in listed if name in shapes and sorted(shapes[name]) != sorted(placed.get(name, []))]
        self.record("abstract", not moved, "every abstract pin has the layer and shape of the placed pin"
                    + (f": {len(moved)} differ, first {moved[:4]}" if moved else ""))

        height = master.getHeight() * scale
        edges = {"north": [], "west": []}
        for row in self.pin_order:
            found = shapes.get(row["pin"])
            if not found or len(found) != 1:
                continue
            layer, (x0, y0, x1, y1) = found[0]
            if row["edge"] == "north" and y1 == height:
                edges["north"].append(((x0 + x1) / 2, row["pin"]))
            elif row["edge"] == "west" and x0 == 0:
                edges["west"].append((-(y0 + y1) / 2, row["pin"]))
        for edge, found in edges.items():
            expected = [row["pin"] for row in self.pin_order if row["edge"] == edge]
            actual = [name for _, name in sorted(found)]
            first = next((index for index, (a, b) in enumerate(zip(actual, expected)) if a != b), None)
            self.record("abstract", actual == expected,
                        f"abstract {edge} edge order matches the pin order ({len(actual)} of {len(expected)} pins"
                        + (", west to east)" if edge == "north" else ", north to south)")
                        + (f": first difference at position {first}, {actual[first]} where {expected[first]} "
                           f"is listed" if first is not None else ""))

    # MACROS
    def macros_check(self):
        grid = self.tech.getManufacturingGrid()
        if not self.macros:
            self.record("macros", False, "no macro found")
            return
        middle = (self.core[0] + self.core[2]) / 2
        minimum = float(self.settings.get("CHANNEL_MIN", "20"))
        boxes = {inst.getName(): self.box(inst.getBBox()) for inst in self.macros}
        for inst in self.macros:
            name = inst.getName()
            x0, y0, x1, y1 = boxes[name]
            bbox = inst.getBBox()
            placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
            on_grid = all(v % grid == 0 for v in (bbox.xMin(), bbox.yMin()))
            inside = self.core[0] <= x0 and self.core[1] <= y0 and x1 <= self.core[2] and y1 <= self.core[3]
            overlaps = [other for other, (a0, b0, a1, b1) in boxes.items()
                        if other != name and a0 < x1 and a1 > x0 and b0 < y1 and b1 > y0]
            self.record("macros", placed and on_grid and inside and not overlaps,
                        f"{name} {inst.getOrient()} at ({x0:.3f}, {y0:.3f}): fixed {placed}, on grid {on_grid}, "
                        f"inside core {inside}, overlaps {overlaps or 'none'}")
            sides = self._pin_sides(inst)
            toward = "E" if (x0 + x1) / 2 < middle else "W"
            self.record("macros", sides.get("dout1") == {toward},
                        f"{name} read data (dout1) faces {sorted(sides.get('dout1', []))}, spine lies {toward}")
            facing = []
            for side in sorted(set().union(*sides.values())):
                gap = self._gap(side, boxes[name], boxes, name)
                if gap < minimum:
                    facing.append(f"{side} side has {gap:.1f} um to the next macro or the core edge")
            self.record("macros", not facing,
                        f"{name} every pin side faces a channel of at least {minimum:.0f} um"
                        + (": " + "; ".join(facing) if facing else ""))

    def _pin_sides(self, inst):
        sides = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            bus = re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName())
            x0, y0, x1, y1 = self.box(inst.getBBox())
            a0, b0, a1, b1 = self.box(iterm.getBBox())
            if abs(b1 - y1) < 1e-3:
                side = "N"
            elif abs(b0 - y0) < 1e-3:
                side = "S"
            elif abs(a0 - x0) < 1e-3:
                side = "W"
            elif abs(a1 - x1) < 1e-3:
                side = "E"
            else:
                continue
            sides.setdefault(bus, set()).add(side)
        return sides

    def _gap(self, side, box, boxes, name):
        x0, y0, x1, y1 = box
        if side == "N":
            limit = min([b[1] for n, b in boxes.items() if n != name and b[1] >= y1 and b[0] < x1 and b[2] > x0]
                        + [self.core[3]])
            return limit - y1
        if side == "S":
            limit = max([b[3] for n, b in boxes.items() if n != name and b[3] <= y0 and b[0] < x1 and b[2] > x0]
                        + [self.core[1]])
            return y0 - limit
        if side == "E":
            limit = min([b[0] for n, b in boxes.items() if n != name and b[0] >= x1 and b[1] < y1 and b[3] > y0]
                        + [self.core[2]])
            return limit - x1
        limit = max([b[2] for n, b in boxes.items() if n != name and b[2] <= x0 and b[1] < y1 and b[3] > y0]
                    + [self.core[0]])
        return x0 - limit

    # ROUTING LAYERS
    def layers(self):
        def level(name):
            return self.tech.findLayer(name).getRoutingLevel()

        signal = self.settings["SIGNAL_LAYERS"].split("-")
        clock = self.settings["CLOCK_LAYERS"].split("-")
        self.record("layers", signal == ["met1", "met4"] and clock[1] in ("met3", "met4") and clock[0] in ("met3",),
                    f"flow settings: signal {'-'.join(signal)}, clock {'-'.join(clock)}")
        stored = (self.block.getMinRoutingLayer(), self.block.getMaxRoutingLayer())
        self.record("layers", stored == (level(signal[0]), level(signal[1])),
                    f"database signal routing levels {stored}, expected {(level(signal[0]), level(signal[1]))}")
        stored = (self.block.getMinLayerForClock(), self.block.getMaxLayerForClock())
        self.record("layers", stored == (level(clock[0]), level(clock[1])),
                    f"database clock routing levels {stored}, expected {(level(clock[0]), level(clock[1]))}")
        signal_met5 = []
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() == "met5" and bterm.getSigType() not in ("POWER", "GROUND"):
                        signal_met5.append(bterm.getName())
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() == "met5":
                        signal_met5.append(net.getName())
        self.record("layers", not signal_met5, "met5 carries supply only" + (f": {signal_met5[:4]}" if signal_met5 else ""))
        supply_pins = {b.getName(): {box.getTechLayer().getName() for p in b.getBPins() for box in p.getBoxes()}
                       for b in self.block.getBTerms() if b.getSigType() in ("POWER", "GROUND")}
        self.record("layers", set(supply_pins) == {"VPWR", "VGND"} and all(v == {"met5"} for v in supply_pins.values()),
                    f"supply pins {supply_pins}")

    # SCAN
    def scan(self):
        flops = [inst for inst in self.block.getInsts()
                 if re.search(r"__(s?df|edf|sedf|dl[rx])", inst.getMaster().getName())]
        plain = [inst.getName() for inst in flops if not re.search(r"__s(df|edf)", inst.getMaster().getName())]
        self.record("scan", bool(flops) and not plain,
                    f"{len(flops)} flip-flops, {len(plain)} without scan" + (f": {plain[:4]}" if plain else ""))
        enable = self.block.findBTerm("scan_en")
        loose = [inst.getName() for inst in flops if inst.findITerm("SCE") is not None
                 and self._source(inst.findITerm("SCE").getNet()) != enable]
        self.record("scan", enable is not None and not loose,
                    "every scan enable driven from scan_en" + (f", {len(loose)} elsewhere" if loose else ""))
        looped = sum(1 for inst in flops if inst.findITerm("SCD") is not None
                     and self._source(inst.findITerm("SCD").getNet(), True) == inst)
        if looped:
            self.note("scan", f"scan chains are not stitched yet ({looped} flops hold SCD on their own Q); "
                              "chain count, balance, order and domains not checked")
            return
        self._chains([inst for inst in flops if inst.findITerm("SCD") is not None])

    def _chains(self, flops):
        count = 8
        successors = {}
        for inst in flops:
            source = self._source(inst.findITerm("SCD").getNet(), True)
            successors.setdefault(source.getName() if source else None, []).append(inst)
        chains = []
        problems = []
        seen = set()
        for index in range(count):
            port = self.block.findBTerm(f"scan_in[{index}]")
            out = self.block.findBTerm(f"scan_out[{index}]")
            if port is None or out is None:
                problems.append(f"scan_in[{index}] or scan_out[{index}] missing")
                continue
            chain = []
            key = port.getName()
            while key in successors:
                following = successors[key]
                if len(following) != 1:
                    problems.append(f"chain {index} forks after {key}")
                    break
                inst = following[0]
                if inst.getName() in seen:
                    problems.append(f"chain {index} loops at {inst.getName()}")
                    break
                seen.add(inst.getName())
                chain.append(inst)
                key = inst.getName()
            last = self._source(out.getNet(), True)
            if not chain or last is None or last.getName() != chain[-1].getName():
                problems.append(f"scan_out[{index}] is not driven by the last flop of chain {index}")
            chains.append(chain)
        missing = len(flops) - len(seen)
        self.record("scan", not problems and missing == 0 and len(chains) == count,
                    f"{len(chains)} chains from scan_in to scan_out hold {len(seen)} of {len(flops)} scan flops"
                    + (": " + "; ".join(problems[:4]) if problems else ""))
        if len(chains) != count:
            return
        domains = [{self._clock(inst) for inst in chain} for chain in chains]
        expected = ["clk_fabric"] + ["clk_sample"] * (count - 1)
        self.record("scan", all(domain == {clock} for domain, clock in zip(domains, expected)),
                    "chain 0 holds clk_fabric flops only and chains 1 to 7 clk_sample flops only "
                    f"(found {[sorted(d) for d in domains]})")
        sizes = [len(chain) for chain in chains[1:]]
        self.record("scan", max(sizes) - min(sizes) <= 1,
                    f"sample chains balanced: lengths {sizes}, chain 0 {len(chains[0])}")
        ends = [chain[-1].getName() for chain in chains if chain and re.search(r"sync.*stage1", chain[-1].getName())]
        self.record("scan", not ends, "no chain ends on a synchronizer's first stage" + (f": {ends}" if ends else ""))

    def _clock(self, inst):
        """The clock port behind a flop, through buffers, inverters and clock gates."""
        net = inst.findITerm("CLK").getNet()
        for _ in range(64):
            if net is None:
                return None
            bterms = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
            if bterms:
                return bterms[0].getName()
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if not drivers:
                return None
            driver = drivers[0].getInst()
            name = driver.getMaster().getName()
            if re.search(r"__s?dlclkp_", name):
                net = driver.findITerm("CLK").getNet()
            elif re.search(r"__(clk)?(buf|inv|dlybuf)\w*_\d+$|__dly", name):
                net = next(i.getNet() for i in driver.getITerms() if i.isInputSignal())
            else:
                return None
        return None

    def _source(self, net, inverters=False):
        """The port or instance that drives a net, looking through buffers
        (and inverters, for scan data)."""
        for _ in range(64):
            if net is None:
                return None
            bterms = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
            if bterms:
                return bterms[0]
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if not drivers:
                return None
            inst = drivers[0].getInst()
            # Hold repair puts clkdlybuf4s cells on scan links too.
            repeater = r"__(clk)?(dly)?(buf|inv)\w*_\d+$|__dly" if inverters else r"__(clk)?(dly)?buf(\d+s\d+)?_\d+$|__dly"
            if not re.search(repeater, inst.getMaster().getName()):
                return inst
            net = next(i.getNet() for i in inst.getITerms() if i.isInputSignal())
        return None

    # SUPPLY
    def supply(self):
        loose = []
        for inst in self.block.getInsts():
            for iterm in inst.getITerms():
                kind = iterm.getSigType()
                if kind not in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                wanted = "VPWR" if kind == "POWER" else "VGND"
                if net is None or net.getName() != wanted:
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        self.record("supply", not loose, f"every supply pin on VPWR or VGND" + (f": {len(loose)} not, {loose[:4]}" if loose else ""))
        option = " -floorplanning" if self.floorplanning else ""
        for net in ("VPWR", "VGND"):
            result = self.design.evalTclString(
                f"expr {{[catch {{check_power_grid -net {net}{option}}} message] ? \"$message\" : \"connected\"}}")
            self.record("supply", result == "connected", f"check_power_grid -net {net}{option}: {result}")

    def run(self, groups):
        table = {"outline": self.outline, "utilization": self.utilization, "bands": self.bands_check,
                 "keepouts": self.keepouts, "pins": self.pins, "macros": self.macros_check,
                 "layers": self.layers, "scan": self.scan, "supply": self.supply, "abstract": self.abstract}
        for group in groups:
            try:
                table[group]()
            except Exception as error:
                self.results.append((group, "FAIL", f"check could not run: {error!r}"))
                traceback.print_exc()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/flow/2_place.odb")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pin-order", default=os.environ.get("PIN_ORDER", "doc/pin_order.csv"))
    parser.add_argument("--only", default=None,
                        help="groups to run; abstract runs by default only with --lef")
    parser.add_argument("--lef", default=None, help="hand-off abstract whose pins are checked")
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF") or os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"))
    parser.add_argument("--floorplanning", action="store_true",
                        help="cells are not legalized yet: check the grid as at floorplan")
    args = parser.parse_args()

    groups = args.only.split(",") if args.only else [g for g in GROUPS if g != "abstract" or args.lef]
    unknown = set(groups) - set(GROUPS)
    if unknown:
        sys.exit(f"check_floorplan: unknown groups {sorted(unknown)}")
    for path in (args.db, args.config, args.pin_order):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: cannot read {path}")

    settings = read_settings(args.config)
    with open(args.pin_order, newline="") as handle:
        pin_order = list(csv.DictReader(handle))
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)

    check = Check(design, settings, pin_order, args.floorplanning, args.lef, args.tech_lef)
    check.run(groups)
    failed = [r for r in check.results if r[1] == "FAIL"]
    print(f"check_floorplan: {args.db}")
    for group, verdict, item in check.results:
        print(f"  {verdict:12s} {group:12s} {item}")
    print(f"check_floorplan: {len(check.results)} items, {len(failed)} failed, "
          f"{sum(1 for r in check.results if r[1] == 'not checked')} not checked")
    # openroad -python reports any SystemExit as a failure, so leave directly.
    sys.stdout.flush()
    os._exit(1 if failed or not check.results else 0)


if __name__ == "__main__":
    main()
