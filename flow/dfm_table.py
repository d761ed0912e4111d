import argparse
import json
import os
import sys
import time
import traceback

import odb
from openroad import Design, Tech

SUPPLY = ("POWER", "GROUND")

# RULES
POWER_LAYER = "met5"
BAND_LAYER = "met4"
BAND_SHARE = 0.25
CLOCK_LOW_LAYERS = ("met1", "met2")
# A met1 or met2 segment up to this length on a clock trunk is taken as pin
# access: the stub from a cell pin to the via up to met3, with one jog.
PIN_ACCESS_UM = 2.0
PAD_SIGNAL_PINS = 5
PAD_SITES = 1
UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.01

RULES = {
    "signal_layers": ("Signal routing on met1 to met4", f"0 um of signal and clock wire on {POWER_LAYER}"),
    "power_fixed": ("met5 carries power only (pins, special wires)", "0 non-supply shapes"),
    "power_routing": ("met5 carries power only (signal routing)", f"0 wires or vias on {POWER_LAYER}"),
    "band_share": ("A quarter of met4 tracks in bands", f"{BAND_SHARE:.0%}, each band within one track of its share"),
    "band_pitch": ("Bands evenly spaced", "centre spacing within one met4 pitch"),
    "band_fixed": ("No block met4 shape inside a band (fixed geometry)", "0 shapes"),
    "band_routing": ("No block met4 shape inside a band (routing)", "0 wires or via landings"),
    "clock_trunks": ("Clock nets above the leaf buffers on met3 and met4",
                     f"0 met1 or met2 segments over {PIN_ACCESS_UM:.0f} um on trunk nets"),
    "padding": (f"One site of padding each side of cells with {PAD_SIGNAL_PINS} or more signal pins",
                f"gap of {PAD_SITES} site"),
    "utilization": ("Utilization", f"{UTILIZATION:.0%} \u00b1 {UTILIZATION_TOLERANCE * 100:.0f} point"),
}

# The flow script and setting that apply each rule at build time
APPLIED = {
    "signal_layers": "``flow/setup.tcl``, ``set_routing_layers`` with ``SIGNAL_LAYERS``",
    "power_fixed": "``flow/pdn.tcl``, grid pins and straps on met5",
    "power_routing": "``flow/setup.tcl``, signal layer range ends at met4",
    "band_share": "``flow/place_macros.py``, met4 obstructions from ``BAND_SHARE`` and ``BAND_COUNT``",
    "band_pitch": "``flow/place_macros.py``, bands on a pitch of a fifth of the core width",
    "band_fixed": "``flow/place_macros.py`` (macros between bands), ``flow/pdn.tcl`` (met4 straps between bands)",
    "band_routing": "``flow/place_macros.py`` band obstructions, ``flow/cts_bands.tcl`` for clock cells",
    "clock_trunks": "``flow/route_trunks.py``, trunk nets routed alone on ``CLOCK_LAYERS`` and then held FIXED",
    "padding": "``flow/setup.tcl``, ``set_placement_padding`` on masters with ``PAD_SIGNAL_PINS`` or more",
    "utilization": "``flow/outline.py``, core from ``CORE_UTILIZATION``",
}


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def rect(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def via_boxes(via, origin):
    """Metal boxes of a via placed at origin, as (layer name, rect)."""
    x, y = origin
    return [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]


def is_buffer(master):
    """One signal input and one signal output: a buffer, inverter or delay cell."""
    inputs = outputs = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in SUPPLY:
            continue
        if mterm.getIoType() == "INPUT":
            inputs += 1
        elif mterm.getIoType() == "OUTPUT":
            outputs += 1
    return not master.isBlock() and inputs == 1 and outputs == 1


def figure(value):
    return f"{value:,.0f}" if abs(value) >= 100 else f"{value:.2f}"


def examples(names):
    names = list(dict.fromkeys(names))[:3]
    return " For example " + ", ".join(f"``{name}``" for name in names) + "." if names else ""


class Table:
    def __init__(self, block, placed):
        self.block = block
        self.placed = placed
        self.dbu = block.getDbUnitsPerMicron()
        self.tech = block.getDataBase().getTech()
        self.core = rect(block.getCoreArea())
        self.rows = []
        self.figures = {}
        self.unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())

    def um(self, value):
        return value / self.dbu

    def row(self, key, measured, passed, note="", figures=None, estimate=False):
        rule, limit = RULES[key]
        if figures is not None:
            self.figures[key] = figures
        self.rows.append({"key": key, "rule": rule, "limit": limit, "measured": measured,
                          "verdict": "pass" if passed else "FAIL", "note": note, "estimate": estimate})

    def not_measured(self, key, reason, routing=False, note="", figures=None):
        rule, limit = RULES[key]
        if figures is not None:
            self.figures[key] = figures
        self.rows.append({"key": key, "rule": rule, "limit": limit, "measured": f"not measured: {reason}",
                          "verdict": "not measured" if routing and self.placed else "FAIL", "note": note,
                          "estimate": False})

    def has_layer(self, name):
        layer = self.tech.findLayer(name)
        return layer is not None and layer.getType() == "ROUTING"

    def routing_missing(self, key, note="", figures=None):
        """Reports a routing row as not measured when there is no wire at all."""
        if self.routed_nets == 0:
            self.not_measured(key, "no routing", routing=True, note=note, figures=figures)
            return True
        return False

    def routing_note(self):
        if self.routed_nets < self.needed_nets:
            return f" Routing incomplete, {self.routed_nets:,} of {self.needed_nets:,} nets have wire."
        return ""

    # CLOCK NETWORK
    def trace_clocks(self):
        """Nets from every clock pin back to the roots, through buffers and gates."""
        clock_nets = set()
        pending = []
        for inst in self.block.getInsts():
            for iterm in inst.getITerms():
                if iterm.getSigType() == "CLOCK" and iterm.isInputSignal() and iterm.getNet() is not None:
                    pending.append(iterm.getNet())
        while pending:
            net = pending.pop()
            if net.getId() in clock_nets:
                continue
            clock_nets.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                buffer = is_buffer(inst.getMaster())
                pending += [i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None
                            and (buffer or i.getSigType() == "CLOCK")]

        # A net is a trunk when one of its loads passes the clock on. CTS dummy
        # loads are buffers that drive nothing, so they make no trunk.
        self.trunks = set()
        self.clock_sinks = self.buffered_sinks = 0
        for net_id in clock_nets:
            net = odb.dbNet_getNet(self.block, net_id)
            driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
            behind_buffer = driver is not None and is_buffer(driver.getInst().getMaster())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                passes_on = any(o.getNet().getId() in clock_nets for o in inst.getITerms()
                                if o.isOutputSignal() and o.getNet() is not None)
                if passes_on and (iterm.getSigType() == "CLOCK" or is_buffer(inst.getMaster())):
                    self.trunks.add(net_id)
                elif iterm.getSigType() == "CLOCK":
                    self.clock_sinks += 1
                    self.buffered_sinks += behind_buffer
        self.clock_nets = clock_nets
        self.has_tree = self.clock_sinks > 0 and self.buffered_sinks >= self.clock_sinks / 2

    # BANDS
    def find_bands(self):
        """Block met4 obstructions that span the core height."""
        self.bands = sorted(
            rect(box) for box in (obstruction.getBBox() for obstruction in self.block.getObstructions())
            if box.getTechLayer() is not None and box.getTechLayer().getName() == BAND_LAYER
            and box.yMin() <= self.core[1] and box.yMax() >= self.core[3])

    def in_band(self, box):
        return any(overlaps(box, band) for band in self.bands)

    # ROUTING
    def scan_routing(self):
        """One pass over every routed net for the lengths and shapes the rules need."""
        self.routed_nets = self.needed_nets = 0
        lengths = {"signal": {}, "clock": {}}
        self.met5_routing = []
        self.band_wires = []
        self.band_vias = []
        trunk = {"nets": 0, "length": 0, "beyond": 0, "segments": 0, "worst": None}
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        for net in self.block.getNets():
            if net.getSigType() in SUPPLY:
                continue
            if len(net.getITerms()) + len(net.getBTerms()) >= 2:
                self.needed_nets += 1
            wire = net.getWire()
            if wire is None:
                continue
            kind = "clock" if net.getId() in self.clock_nets else "signal"
            is_trunk = net.getId() in self.trunks
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            count = 0
            while paths.getNextPath(path):
                while paths.getNextShape(step):
                    count += 1
                    self.measure_shape(step.shape, net, kind, is_trunk, lengths, trunk)
            if count:
                self.routed_nets += 1
                trunk["nets"] += is_trunk
        self.lengths = {kind: {name: self.um(value) for name, value in sorted(layers.items())}
                        for kind, layers in lengths.items()}
        self.trunk = trunk

    def measure_shape(self, shape, net, kind, is_trunk, lengths, trunk):
        if shape.isVia():
            boxes = via_boxes(shape.getTechVia() or shape.getVia(), shape.getViaXY())
            if any(name == POWER_LAYER for name, _ in boxes):
                self.met5_routing.append(net.getName())
            landings = [box for name, box in boxes if name == BAND_LAYER and self.in_band(box)]
            if landings:
                self.band_vias.append((net.getName(), landings[0]))
            return
        name = shape.getTechLayer().getName()
        length = shape.getLength()
        lengths[kind][name] = lengths[kind].get(name, 0) + length
        if name == POWER_LAYER:
            self.met5_routing.append(net.getName())
        elif name == BAND_LAYER and self.in_band(rect(shape)):
            self.band_wires.append((net.getName(), rect(shape)))
        elif is_trunk and name in CLOCK_LOW_LAYERS:
            trunk["length"] += length
            if length > PIN_ACCESS_UM * self.dbu:
                trunk["beyond"] += length
                trunk["segments"] += 1
                trunk["worst"] = max(trunk["worst"] or (0,), (length, net.getName(), name))

    # RULE 1
    def signal_layers(self):
        if not self.has_layer(POWER_LAYER):
            self.not_measured("signal_layers", f"no layer {POWER_LAYER}")
            return
        if self.routing_missing("signal_layers"):
            return
        per_layer = {}
        for layers in self.lengths.values():
            for name, value in layers.items():
                per_layer[name] = per_layer.get(name, 0.0) + value
        on_top = per_layer.get(POWER_LAYER, 0.0)
        note = "Wire per layer " + ", ".join(f"{name} {figure(value)} um" for name, value in sorted(per_layer.items()))
        self.row("signal_layers", f"{figure(on_top)} um", on_top == 0 and not self.routing_note(),
                 note + "." + self.routing_note(),
                 {"met5_um": on_top, "signal_um": self.lengths["signal"], "clock_um": self.lengths["clock"]})

    # RULE 2
    def power_fixed(self):
        if not self.has_layer(POWER_LAYER):
            self.not_measured("power_fixed", f"no layer {POWER_LAYER}")
            return
        found = {"block pins": [], "special wires": [], "macro pins": []}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in SUPPLY:
                continue
            if any(box.getTechLayer().getName() == POWER_LAYER
                   for bpin in bterm.getBPins() for box in bpin.getBoxes()):
                found["block pins"].append(bterm.getName())
        for net in self.block.getNets():
            if net.getSigType() in SUPPLY:
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        layers = {name for name, _ in via_boxes(box.getTechVia() or box.getBlockVia(),
                                                                 box.getViaXY())}
                    else:
                        layers = {box.getTechLayer().getName()}
                    if POWER_LAYER in layers:
                        found["special wires"].append(net.getName())
        for inst, _ in self.instances_on(POWER_LAYER):
            for iterm in inst.getITerms():
                if iterm.getSigType() in SUPPLY:
                    continue
                if any(layer.getName() == POWER_LAYER for layer, _ in iterm.getGeometries()):
                    found["macro pins"].append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        total = sum(len(names) for names in found.values())
        note = ", ".join(f"{len(names)} {kind}" for kind, names in found.items())
        note += ". Macro pins are taken from the SRAM LEF abstract."
        self.row("power_fixed", f"{total}", total == 0,
                 note + examples([name for names in found.values() for name in names]),
                 {kind: len(names) for kind, names in found.items()}, estimate=True)

    def power_routing(self):
        if not self.has_layer(POWER_LAYER):
            self.not_measured("power_routing", f"no layer {POWER_LAYER}")
            return
        if self.routing_missing("power_routing"):
            return
        total = len(self.met5_routing)
        self.row("power_routing", f"{total}", total == 0 and not self.routing_note(),
                 "Wire and via shapes of signal and clock nets." + examples(sorted(set(self.met5_routing)))
                 + self.routing_note(), {"shapes": total})

    def instances_on(self, layer_name):
        """Placed instances whose master has a shape on a layer."""
        found = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getName() not in found:
                boxes = list(master.getObstructions())
                boxes += [box for mterm in master.getMTerms() for mpin in mterm.getMPins()
                          for box in mpin.getGeometry()]
                found[master.getName()] = any(box.getTechLayer() is not None
                                              and box.getTechLayer().getName() == layer_name for box in boxes)
            if found[master.getName()] and inst.isPlaced():
                yield inst, master

    # RULE 3
    def band_share(self):
        if not self.has_layer(BAND_LAYER):
            self.not_measured("band_share", f"no layer {BAND_LAYER}")
            return
        if not self.bands:
            self.not_measured("band_share", f"no {BAND_LAYER} band obstructions")
            return
        grid = self.block.findTrackGrid(self.tech.findLayer(BAND_LAYER))
        if grid is None or grid.getNumGridPatternsX() == 0:
            self.not_measured("band_share", f"no {BAND_LAYER} track grid")
            return
        patterns = [grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX())]
        tracks = {origin + n * step for origin, count, step in patterns for n in range(count)}
        inside = sorted(x for x in tracks if self.core[0] < x < self.core[2])
        per_band = [sum(1 for x in inside if band[0] < x < band[2]) for band in self.bands]
        reserved = sum(per_band)
        share = reserved / len(inside)

        # Bands that reach a core edge are half bands.
        edges = [band[0] <= self.core[0] or band[2] >= self.core[2] for band in self.bands]
        nominal = BAND_SHARE * len(inside) / sum(0.5 if edge else 1.0 for edge in edges)
        offsets = [count - nominal * (0.5 if edge else 1.0) for count, edge in zip(per_band, edges)]
        worst = max(offsets, key=abs)
        self.row("band_share", f"{share:.2%} ({reserved:,} of {len(inside):,} tracks)",
                 all(abs(offset) <= 1.0 for offset in offsets),
                 f"{len(self.bands)} bands, {sum(edges)} of them half bands at the core edges. "
                 f"Worst band {worst:+.1f} tracks from its share of {nominal:.1f}.",
                 {"share": share, "reserved_tracks": reserved, "core_tracks": len(inside),
                  "tracks_per_band": per_band, "full_band_share_tracks": nominal, "worst_offset_tracks": worst})

    def band_pitch(self):
        if len(self.bands) < 3:
            self.not_measured("band_pitch", f"{len(self.bands)} {BAND_LAYER} bands")
            return
        grid = self.block.findTrackGrid(self.tech.findLayer(BAND_LAYER))
        if grid is None or grid.getNumGridPatternsX() == 0:
            self.not_measured("band_pitch", f"no {BAND_LAYER} track grid")
            return
        pitch = min(grid.getGridPatternX(index)[2] for index in range(grid.getNumGridPatternsX()))
        centres = []
        for band in self.bands:
            if band[0] <= self.core[0]:
                centres.append(self.core[0])
            elif band[2] >= self.core[2]:
                centres.append(self.core[2])
            else:
                centres.append((band[0] + band[2]) / 2)
        spacings = [b - a for a, b in zip(centres, centres[1:])]
        mean = sum(spacings) / len(spacings)
        spread = max(abs(spacing - mean) for spacing in spacings)
        self.row("band_pitch", f"{self.um(mean):.2f} um, worst {self.um(spread):.2f} um off", spread <= pitch,
                 f"Met4 pitch {self.um(pitch):.2f} um. Half bands are centred on the core edge.",
                 {"mean_um": self.um(mean), "worst_deviation_um": self.um(spread),
                  "spacings_um": [self.um(spacing) for spacing in spacings]})

    def band_fixed(self):
        if not self.bands:
            self.not_measured("band_fixed", f"no {BAND_LAYER} band obstructions")
            return
        found = {"special wires": [], "special vias": [], "block pins": [], "macro obstructions": [],
                 "macro pins": []}
        for net in self.block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        if any(name == BAND_LAYER and self.in_band(shape) for name, shape
                               in via_boxes(box.getTechVia() or box.getBlockVia(), box.getViaXY())):
                            found["special vias"].append(net.getName())
                    elif box.getTechLayer().getName() == BAND_LAYER and self.in_band(rect(box)):
                        found["special wires"].append(net.getName())
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() == BAND_LAYER and self.in_band(rect(box)):
                        found["block pins"].append(bterm.getName())
        for inst, master in self.instances_on(BAND_LAYER):
            transform = inst.getTransform()
            for box in master.getObstructions():
                if box.getTechLayer() is None or box.getTechLayer().getName() != BAND_LAYER:
                    continue
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for point in corners:
                    transform.apply(point)
                xs = [point.x() for point in corners]
                ys = [point.y() for point in corners]
                if self.in_band((min(xs), min(ys), max(xs), max(ys))):
                    found["macro obstructions"].append(inst.getName())
            for iterm in inst.getITerms():
                if any(layer.getName() == BAND_LAYER and self.in_band(rect(shape))
                       for layer, shape in iterm.getGeometries()):
                    found["macro pins"].append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        total = sum(len(names) for names in found.values())
        note = ", ".join(f"{len(names)} {kind}" for kind, names in found.items())
        note += ". Macro obstructions and pins are taken from the SRAM LEF abstract."
        self.row("band_fixed", f"{total}", total == 0,
                 note + examples([name for names in found.values() for name in names]),
                 {kind: len(names) for kind, names in found.items()}, estimate=True)

    def band_routing(self):
        if not self.bands:
            self.not_measured("band_routing", f"no {BAND_LAYER} band obstructions")
            return
        if self.routing_missing("band_routing"):
            return
        wires, vias = len(self.band_wires), len(self.band_vias)
        note = f"{wires} signal wires, {vias} via landings."
        for name, box in (self.band_wires + self.band_vias)[:1]:
            note += f" For example ``{name}`` at x {self.um(box[0]):.2f} to {self.um(box[2]):.2f} um."
        self.row("band_routing", f"{wires + vias}", wires + vias == 0 and not self.routing_note(),
                 note + self.routing_note(), {"wires": wires, "via_landings": vias})

    # RULE 4
    def clock_trunks(self):
        tree = f"{len(self.trunks)} trunk nets of {len(self.clock_nets)} clock nets."
        figures = {"clock_nets": len(self.clock_nets), "trunk_nets": len(self.trunks),
                   "clock_pins": self.clock_sinks, "clock_pins_behind_buffers": self.buffered_sinks}
        if not self.clock_nets:
            self.not_measured("clock_trunks", "no clock pins found")
            return
        if not self.has_tree:
            self.not_measured("clock_trunks", "no clock tree", routing=True, figures=figures,
                              note=f"{self.buffered_sinks} of {self.clock_sinks} clock pins are driven by a buffer.")
            return
        if self.routing_missing("clock_trunks", tree, figures):
            return
        trunk = self.trunk
        note = (f"{tree} Met1 and met2 on trunks {figure(self.um(trunk['length']))} um, "
                f"{figure(self.um(trunk['beyond']))} um of it beyond pin access. "
                f"Segments up to {PIN_ACCESS_UM:.0f} um count as pin access.")
        if trunk["worst"]:
            length, name, layer = trunk["worst"]
            note += f" Longest ``{name}`` {layer} {self.um(length):.2f} um."
        figures.update({"routed_trunk_nets": trunk["nets"], "met1_met2_um": self.um(trunk["length"]),
                        "beyond_pin_access_um": self.um(trunk["beyond"]), "segments_over_limit": trunk["segments"]})
        self.row("clock_trunks", f"{trunk['segments']}", trunk["segments"] == 0 and not self.routing_note(),
                 note + self.routing_note(), figures)

    # RULE 5
    def padding(self):
        rows = self.block.getRows()
        if not rows:
            self.not_measured("padding", "no rows")
            return
        site = min(row.getSite().getWidth() for row in rows)

        # Filler is no neighbour. Taps, decaps and every other cell are. A
        # cell off the row and site grid is not legalized, so it fails the row.
        origins = {row.getOrigin()[1]: row.getOrigin()[0] for row in rows}
        by_row = {}
        off_grid = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getType() == "CORE_SPACER" or not inst.isPlaced():
                continue
            box = inst.getBBox()
            if box.yMin() not in origins or (box.xMin() - origins[box.yMin()]) % site:
                off_grid += 1
            by_row.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
        padded = {}
        checked = misses = 0
        smallest = worst = None
        for cells in by_row.values():
            cells.sort(key=lambda cell: cell[0])
            for index, (x0, x1, inst) in enumerate(cells):
                master = inst.getMaster()
                if master.getName() not in padded:
                    signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in SUPPLY)
                    padded[master.getName()] = master.isCoreAutoPlaceable() and signals >= PAD_SIGNAL_PINS
                if not padded[master.getName()]:
                    continue
                checked += 1
                gaps = []
                if index > 0:
                    gaps.append(x0 - max(cell[1] for cell in cells[max(0, index - 4):index]))
                if index + 1 < len(cells):
                    gaps.append(cells[index + 1][0] - x1)
                if not gaps:
                    continue
                gap = min(gaps)
                if smallest is None or gap < smallest:
                    smallest, worst = gap, inst.getName()
                misses += gap < site * PAD_SITES
        if smallest is None:
            self.not_measured("padding", f"no placed cell with {PAD_SIGNAL_PINS} or more signal pins")
            return
        note = (f"Site {self.um(site):.2f} um. {checked:,} cells checked, smallest gap at ``{worst}``. "
                f"Filler is ignored, taps count.")
        if self.unplaced:
            note += f" {self.unplaced:,} instances are not placed."
        if off_grid:
            note += f" {off_grid:,} cells are off the row and site grid."
        self.row("padding", f"smallest {self.um(smallest):.2f} um, {misses} {'miss' if misses == 1 else 'misses'}",
                 misses == 0 and not self.unplaced and not off_grid, note,
                 {"cells": checked, "misses": misses, "smallest_gap_um": self.um(smallest),
                  "site_um": self.um(site), "off_grid": off_grid, "unplaced": self.unplaced})

    # RULE 6
    def utilization(self):
        cells = macros = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight()
            if master.isBlock():
                macros += area
            elif master.getType() != "CORE_SPACER":
                cells += area
        x0, y0, x1, y1 = self.core
        core = (x1 - x0) * (y1 - y0)
        if core <= 0:
            self.not_measured("utilization", "no core area")
            return
        value = (cells + macros) / core
        square = self.dbu ** 2
        self.row("utilization", f"{value:.2%}", abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"Cells with taps and buffers {cells / square:,.0f} um2, macros {macros / square:,.0f} um2 "
                 f"(SRAM LEF abstract), core {core / square:,.0f} um2. Filler excluded.",
                 {"value": value, "cells_um2": cells / square, "macros_um2": macros / square,
                  "core_um2": core / square}, estimate=True)


# OUTPUT
def write_rst(path, table, database, state, run):
    source = f"``{database}``" + (f" of run {run}" if run else "")
    lines = [f".. Generated by flow/dfm_table.py from {database}" + (f" of run {run}." if run else "."), "",
             "DFM table", "=========", "",
             f"Each DFM rule is measured on ``{table.block.getName()}`` in {source} ({state}). "
             "Figures marked as estimates rest on the SRAM's LEF abstract, because the macro's own "
             "layout is not read.", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 20 15 15 8 20 22", "",
             "   * - Rule", "     - Limit", "     - Measured", "     - Verdict", "     - Applied by", "     - Note"]
    for row in table.rows:
        measured = row["measured"] + (" (estimate)" if row["estimate"] else "")
        lines += [f"   * - {row['rule']}", f"     - {row['limit']}", f"     - {measured}",
                  f"     - {row['verdict']}", f"     - {APPLIED[row['key']]}", f"     - {row['note'] or '-'}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def finish(code):
    # openroad -python prints a traceback for SystemExit, so leave through
    # os._exit once the output is flushed.
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("--run", default="", help="run name for the header, such as r06")
    parser.add_argument("--record", action="store_true",
                        help="exit 0 when every row was measured, even if some fail")
    args = parser.parse_args()

    start = time.time()
    if not os.path.isfile(args.db):
        print(f"dfm_table: cannot read {args.db}", file=sys.stderr)
        finish(1)
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    if block is None:
        print(f"dfm_table: {args.db} holds no block", file=sys.stderr)
        finish(1)

    table = Table(block, args.placed)
    table.find_bands()
    table.trace_clocks()
    table.scan_routing()
    for key in RULES:
        try:
            getattr(table, key)()
        except Exception as error:
            traceback.print_exc()
            table.not_measured(key, f"error {error!r}")

    state = ["placed" if not table.unplaced else f"{table.unplaced:,} instances not placed",
             "clock tree built" if table.has_tree else "no clock tree",
             "routed" if table.routed_nets else "not routed"]
    skipped = sum(1 for row in table.rows if row["verdict"] == "not measured")
    if skipped:
        state.append("run with --placed, so rows that need routing or a clock tree are not measured")
    state = ", ".join(state)
    for path in (args.out, args.json):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    write_rst(args.out, table, args.db, state, args.run)
    failed = [row["key"] for row in table.rows if row["verdict"] == "FAIL"]
    seconds = time.time() - start
    with open(args.json, "w") as handle:
        json.dump({"generator": "flow/dfm_table.py", "database": args.db, "run": args.run, "design": block.getName(),
                   "state": state, "routed_nets": table.routed_nets, "nets_to_route": table.needed_nets,
                   "rows": table.rows, "figures": table.figures, "failed": failed,
                   "seconds": round(seconds, 1)}, handle, indent=2)
        handle.write("\n")

    print(f"dfm_table: {args.db} ({state})")
    for row in table.rows:
        estimate = " (estimate)" if row["estimate"] else ""
        print(f"  {row['verdict']:13s} {row['rule']}: {row['measured']}{estimate}")
    print(f"dfm_table: {len(table.rows)} rows, {len(failed)} failed, {skipped} not measured, "
          f"{seconds:.1f} s, table in {args.out}")
    unmeasured = [row["key"] for row in table.rows if row["measured"].startswith("not measured")]
    if args.record:
        finish(1 if unmeasured else 0)
    finish(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        finish(1)
