import os
import re
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

from dfm_table import CLOCK_LOW_LAYERS, PIN_ACCESS_UM, Table, finish

# The detailed router has one layer range for all nets, and with met1 in it a
# hop between two trunk cells a few um apart stays on met1 or met2. The trunk
# nets without a wire are therefore routed alone, with the clock layers as the
# only routing layers, so that each pin is reached by a via stack, and get
# their antenna diodes in the same way. Their wires are then made FIXED,
# which the router neither rips up nor writes back, so that later routes work
# round them. The stage serves the main route (no net has a wire yet) and
# each ECO round (the trunk nets that the repair changed).
flow = os.path.dirname(os.path.abspath(__file__))
flow_dir = os.environ["FLOW_DIR"]
reports = os.path.join(flow_dir, "reports")
source = os.path.join(flow_dir, sys.argv[1])
target = os.path.join(flow_dir, sys.argv[2])
# --lguide NET: the second session, see MARKERS below
lguide = sys.argv[4] if len(sys.argv) > 4 and sys.argv[3] == "--lguide" else None
stage = os.path.splitext(sys.argv[2])[0] + ("_lguide" if lguide else "")
drc_report = os.path.join(reports, f"{stage}_drc.rpt")
antenna_report = os.path.join(reports, f"{stage}_antenna.rpt")
summary = os.path.join(reports, f"{stage}.rpt")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


# evalTclString prints a Tcl error and returns, so each command is caught in
# Tcl and its error raised here.
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::route_trunks_result") != "0":
        raise RuntimeError(design.evalTclString("set ::route_trunks_result"))
    return design.evalTclString("set ::route_trunks_result")


tcl(f"source {flow}/wire_type.tcl")
tcl(f"source {flow}/padding.tcl")


def set_types(nets, wire_type):
    if nets:
        tcl(f"set_wire_types {{{' '.join(str(net.getId()) for net in nets)}}} {wire_type}")


def wire_type(net):
    return tcl(f"wire_type [odb::dbNet_getNet [ord::get_db_block] {net.getId()}]")


# TRUNK NETS
table = Table(block, True)
table.trace_clocks()
trunks = table.trunks
if not trunks:
    print("route_trunks: no trunk nets found")
    finish(1)


def signal_nets():
    return [net for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()]


# Nets on which an earlier session stopped with DRT-1231 lose their wire.
if os.path.isfile(os.path.join(reports, f"{stage}_dropped.txt")) and not lguide:
    with open(os.path.join(reports, f"{stage}_dropped.txt")) as handle:
        for line in handle:
            net = block.findNet(line.split()[0])
            if net is None:
                print(f"route_trunks: {line.split()[0]} of the dropped list is not in the design", file=sys.stderr)
                finish(1)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())


# TRUNKS ON LOW LAYERS
# In an ECO round a trunk that an earlier round's route laid with met1 or
# met2 beyond pin access (a trunk left in a marker of its trunk route: 30
# segments on two such nets after r20t's first round) loses its wire and is
# routed here again. The main stage's trunks have no wire yet.
def low_segments(net):
    count = 0
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            count += not shape.isVia() and shape.getTechLayer().getName() in CLOCK_LOW_LAYERS \
                and shape.getLength() > PIN_ACCESS_UM * block.getDbUnitsPerMicron()
    return count


low = []
if not lguide:
    for net in signal_nets():
        if net.getId() in trunks and net.getWire() is not None and low_segments(net):
            low.append(net.getName())
            odb.dbWire_destroy(net.getWire())
to_route = [net for net in signal_nets() if net.getId() in trunks and net.getWire() is None]
lines = [f"trunk nets: {len(trunks)}", f"trunk nets without wire, routed here: {len(to_route)}",
         f"of which laid on met1 or met2 before, wire taken off: {len(low)}"] + [f"  {name}" for name in low]
if lguide:
    net = block.findNet(lguide)
    if net is None or net.getId() not in trunks:
        print(f"route_trunks: {lguide} is no trunk net", file=sys.stderr)
        finish(1)
    to_route = [net]
    lines = [f"trunk net laid again on L-shaped guides: {lguide}"]

# OTHER NETS HELD BACK
# A net without wire is made special, which the router does not route, and
# its guides, which would be read as guides of a routed net, are set aside.
# A net with a ROUTED wire is made FIXED. Both are put back after the route.
held = {}
fixed_here = {}


def hold_others():
    routed_here = {net.getId() for net in to_route}
    for net in signal_nets():
        if net.getId() in routed_here:
            continue
        if net.getWire() is None:
            held[net.getId()] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                                  guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
            net.clearGuides()
            net.setSpecial()
        elif wire_type(net) == "ROUTED":
            fixed_here[net.getId()] = net
    set_types(list(fixed_here.values()), "FIXED")


def restore_others():
    for net_id, guides in held.items():
        net = odb.dbNet_getNet(block, net_id)
        net.clearSpecial()
        for layer, via, box, congested, to_term, jumper in guides:
            guide = odb.dbGuide.create(net, layer, via, box, congested)
            guide.setIsConnectedToTerm(to_term)
            guide.setIsJumper(jumper)
    set_types([net for net in fixed_here.values() if net.getWire() is not None], "ROUTED")


# A pin without access point (DRT-1231) stops the router after it has taken
# the wires out of the database, so nothing is written and the stage exits
# with code 3. Where the pin is on a net that is not routed here, the net is
# added to DROPPED, and the next session takes its wire off and holds it
# back, as the ECO route does (in r19's first ECO round the reset pin of
# staging_weights[452] stopped the trunk route); eco.sh then runs the stage
# again. Markers between held nets cannot be mended here, so the route has
# TRUNK_DRT_END_ITERATION iterations.
dropped_file = os.path.join(reports, f"{stage}_dropped.txt")


def route():
    start = time.time()
    tcl("utl::teeStringBegin")
    try:
        tcl(f"detailed_route -droute_end_iter {os.environ['TRUNK_DRT_END_ITERATION']} -output_drc {drc_report} "
            "-verbose 1")
    except RuntimeError as error:
        text = tcl("utl::teeStringEnd")
        print(f"route_trunks: detailed route stopped: {error}", file=sys.stderr)
        found = re.search(r"Pin (\S+)/(\S+) does not have access point", text)
        inst = block.findInst(found.group(1)) if found else None
        if inst is None and found:
            inst = block.findInst(found.group(1).replace("\\", ""))
        iterm = inst.findITerm(found.group(2)) if inst else None
        net = iterm.getNet() if iterm else None
        if net is not None and net.getId() not in {other.getId() for other in to_route}:
            with open(dropped_file, "a") as handle:
                handle.write(f"{net.getName()} {inst.getName()}/{found.group(2)}\n")
            print(f"route_trunks: no access point at {inst.getName()}/{found.group(2)}, "
                  f"net {net.getName()} is held back next time")
        finish(3)
    tcl("utl::teeStringEnd")
    print(f"route_trunks: detailed route {time.time() - start:.0f} s")


def lay_l_guides(net):
    """Guides of a two-pin net: its pin cells as the global route left them,
    met3 along the first pin's row and met4 up a pin's column outside the bands."""
    odb_tech = block.getDb().getTech()
    met3, met4 = (odb_tech.findLayer(name) for name in os.environ["CLOCK_LAYERS"].split("-"))
    bands = [box.getBBox() for box in block.getObstructions()
             if box.getBBox().getTechLayer().getName() == met4.getName()]
    pins = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        pins.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    cells = []
    kept = []
    for x, y in pins:
        cell = None
        for guide in net.getGuides():
            box = guide.getBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() \
                    and box.dx() == box.dy() and guide.getLayer().getName() != met4.getName():
                cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                kept.append((guide.getLayer(), guide.getViaLayer(), cell))
        if cell is None:
            raise RuntimeError(f"{net.getName()}: no guide holds the pin at {x}, {y}")
        cells.append(cell)
    # Of the two L shapes, the one whose upright leg is outside every band
    # and whose legs cross no macro.
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    def legs(row, column):
        return (min(row[0], column[0]), row[1], max(row[2], column[2]), row[3]), \
               (column[0], min(row[1], column[1]), column[2], max(row[3], column[3]))

    def crosses(box, others):
        return any(other.xMin() < box[2] and box[0] < other.xMax()
                   and other.yMin() < box[3] and box[1] < other.yMax() for other in others)

    shapes = [(row, column) for row, column in ((cells[0], cells[1]), (cells[1], cells[0]))
              if not crosses((column[0], 0, column[2], 1), [odb.Rect(b.xMin(), 0, b.xMax(), 1) for b in bands])
              and not any(crosses(leg, macros) for leg in legs(row, column))]
    if not shapes:
        return False
    row, column = shapes[0]
    net.clearGuides()
    for layer, via, (x1, y1, x2, y2) in kept:
        odb.dbGuide.create(net, layer, via, odb.Rect(x1, y1, x2, y2), False)
    # Each pin cell gets every layer from its lowest guide up to met3, so
    # that the L joins the pins.
    levels = [layer for layer in odb_tech.getLayers() if layer.getType() == "ROUTING"]
    for cell in cells:
        lowest = min(layer.getRoutingLevel() for layer, _, box in kept if box == cell)
        for layer in levels:
            if lowest <= layer.getRoutingLevel() < met3.getRoutingLevel():
                odb.dbGuide.create(net, layer, layer, odb.Rect(*cell), False)
    across, upright = legs(row, column)
    for layer, (x1, y1, x2, y2) in ((met3, across), (met4, upright), (met3, column), (met3, row)):
        odb.dbGuide.create(net, layer, layer, odb.Rect(x1, y1, x2, y2), False)
    return True


if to_route:
    if lguide:
        if not lay_l_guides(to_route[0]):
            lines.append("no L clear of bands and macros; the net keeps its wire")
            with open(summary, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            finish(4)
        if to_route[0].getWire() is not None:
            odb.dbWire_destroy(to_route[0].getWire())
    hold_others()
    print(f"route_trunks: {len(to_route)} trunk nets to route, {len(held)} nets without wire held back, "
          f"{len(fixed_here)} routed nets held fixed")
    # A session started with -python leaves the router on one thread.
    tcl(f"set_thread_count {os.environ['THREADS']}")
    tcl("reset_pin_access")
    layers = os.environ["CLOCK_LAYERS"]
    tcl(f"set_routing_layers -signal {layers} -clock {layers}")
    route()

    # ANTENNAS
    # A trunk on met3 and met4 into a small clock input can break the ratio.
    # Its diodes go in here, with the repair's margin, in up to
    # TRUNK_ANTENNA_ROUNDS rounds, since the later routes leave FIXED nets
    # out of their repair. Held and FIXED nets are left out of it here too,
    # so only the nets routed in this session lose their wire to it, and
    # the router, which routed them in this session, lays them again.
    # On an ECO's database the nets that the round's route repairs are in
    # the report too (12 in r19's 4_route.odb); only the nets routed here
    # count.
    def antenna_nets():
        if os.path.exists(antenna_report):
            os.remove(antenna_report)
        if not int(tcl(f"check_antennas -report_file {antenna_report}")):
            return []
        with open(antenna_report) as handle:
            names = set(re.findall(r"^Net: (\S+)", handle.read(), re.M))
        return sorted(names & {net.getName() for net in to_route})

    antennas = len(antenna_nets())
    lines.append(f"antenna nets after the trunk route: {antennas}")
    for round_number in range(1, int(os.environ["TRUNK_ANTENNA_ROUNDS"]) + 1):
        if not antennas:
            break
        tcl("set ::before [instance_names]")
        tcl(f"repair_antennas_beside_fixed {os.environ['ANTENNA_DIODE']} "
            f"-iterations {os.environ['ANTENNA_ITERATIONS']} -ratio_margin {os.environ['ANTENNA_MARGIN']}")
        tcl("legalize_new_cells $::before")
        again = [net for net in to_route if net.getWire() is None]
        routed_here = {net.getId() for net in to_route}
        lost = [net.getName() for net in signal_nets() if net.getWire() is None
                and net.getId() not in routed_here and net.getId() not in held]
        if lost:
            print(f"route_trunks: the antenna repair took the wire of nets not routed here: {lost[:10]}",
                  file=sys.stderr)
            finish(1)
        route()
        antennas = len(antenna_nets())
        lines.append(f"antenna round {round_number}: {len(again)} trunk nets routed again after their diodes, "
                     f"{antennas} antenna nets left")
    restore_others()

    # FIXED TRUNKS
    # A trunk net with a ROUTED wire in no marker of this route is made
    # FIXED; one in a marker stays ROUTED, so that the next route can move
    # it. The report keeps the escapes of the names, as the database does.
    with open(drc_report) as handle:
        markers = [set(re.findall(r"net:(\S+)", text)) for text in handle.read().split("violation type:")[1:]]
    marked = set().union(*markers) if markers else set()
    # A trunk still over the antenna ratio is left to the next route's repair.
    left = antenna_nets() if antennas else []
    marked |= set(left)
    laid = [net for net in to_route if net.getWire() is not None]
    # BLOCKING WIRES
    # In an ECO round every other routed net is held FIXED, and a trunk whose
    # via stack or path finds such a wire in the way ends in a marker with it
    # (a trial on r19b's first repaired database: 16 markers, most of them
    # shorts at trunk pins). The wire of each such net that is no trunk is
    # taken off, so that the round's route lays it again round the trunk,
    # which stays ROUTED there.
    laid_names = {net.getName() for net in laid}
    blockers = {}
    for names in markers:
        if names & laid_names:
            for name in names - laid_names:
                net = block.findNet(name)
                if net is not None and net.getId() in fixed_here and net.getId() not in trunks \
                        and net.getWire() is not None:
                    blockers[net.getName()] = net
    for net in blockers.values():
        odb.dbWire_destroy(net.getWire())
    kept = [net for net in signal_nets() if net.getId() in trunks and net.getName() not in marked
            and wire_type(net) == "ROUTED"]
    set_types(kept, "FIXED")
    lines += [f"trunk nets routed on {layers}: {len(laid)}",
              f"trunk nets in a marker of this route, left ROUTED: {len(marked & {net.getName() for net in laid})}"]
    lines += [f"  {net.getName()}" for net in laid if net.getName() in marked]
    lines += [f"nets in a marker with a trunk routed here, wire taken off: {len(blockers)}"]
    lines += [f"  {name}" for name in sorted(blockers)]
    lines += [f"trunk nets left without wire: {len(to_route) - len(laid)}",
              f"trunk nets over the antenna ratio, left ROUTED: {len(left)}"]

fixed = sum(1 for net in signal_nets() if net.getId() in trunks and wire_type(net) == "FIXED")
lines.append(f"trunk nets with a FIXED wire: {fixed}")
with open(summary, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
design.writeDb(target)

# MARKERS
# A trunk whose global route runs upright inside a band, on met2 where met4
# is kept out, finds no room there on met3 alone: in r17 and its trials
# clktrunk_clk_sample_1_net13000 (two pins 735 um apart, across band 2) ended
# in 3 met3 shorts with three other trunks. The two-pin net in most markers
# is laid again in a session of its own (a second route in one session still
# reported the old wire's markers), on guides of an L: met3 along one pin's
# row and met4 up the other pin's column, outside every band and clear of
# the macros, with every other net held. Its result stands if it routes
# clean.
if to_route and not lguide and markers:
    counts = {}
    for names in markers:
        for name in names:
            counts[name] = counts.get(name, 0) + 1
    candidates = [name for name in sorted(counts, key=lambda name: (-counts[name], name))
                  if (net := block.findNet(name)) is not None and net.getId() in trunks
                  and len(net.getITerms()) + len(net.getBTerms()) == 2]
    if candidates:
        command = ["openroad", "-python", "-no_init", "-no_splash", "-threads", os.environ["THREADS"],
                   os.path.abspath(__file__), sys.argv[2], sys.argv[2], "--lguide", candidates[0]]
        print(f"route_trunks: {candidates[0]} in {counts[candidates[0]]} markers, laid again on an L")
        sys.stdout.flush()
        status = subprocess.run(command).returncode
        with open(os.path.join(reports, f"{stage}_lguide.rpt")) as handle:
            lines += handle.read().splitlines()
        if status not in (0, 4):
            print(f"route_trunks: the L route of {candidates[0]} failed with code {status}", file=sys.stderr)
            finish(status)
        with open(summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
finish(0 if not to_route or fixed else 1)
