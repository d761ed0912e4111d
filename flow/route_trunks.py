import os
import re
import sys
import time

import odb
from openroad import Design, Tech

from dfm_table import Table, finish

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
stage = os.path.splitext(sys.argv[2])[0]
drc_report = os.path.join(reports, f"{stage}_drc.rpt")
antenna_report = os.path.join(reports, f"{stage}_antenna.rpt")
summary = os.path.join(reports, f"{stage}.rpt")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
tcl = design.evalTclString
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


to_route = [net for net in signal_nets() if net.getId() in trunks and net.getWire() is None]
lines = [f"trunk nets: {len(trunks)}", f"trunk nets without wire, routed here: {len(to_route)}"]

# OTHER NETS HELD BACK
# A net without wire is made special, which the router does not route, and
# its guides, which would be read as guides of a routed net, are set aside.
# A net with a ROUTED wire is made FIXED. Both are put back after the route.
held = {}
fixed_here = {}


def hold_others():
    for net in signal_nets():
        if net.getId() in trunks:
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
# with code 3: an ECO round then routes its trunk nets with the rest.
def route():
    start = time.time()
    try:
        tcl(f"detailed_route -droute_end_iter {os.environ['DRT_END_ITERATION']} -output_drc {drc_report} -verbose 1")
    except Exception as error:
        print(f"route_trunks: detailed route stopped: {error}", file=sys.stderr)
        finish(3)
    print(f"route_trunks: detailed route {time.time() - start:.0f} s")


if to_route:
    hold_others()
    print(f"route_trunks: {len(to_route)} trunk nets to route, {len(held)} nets without wire held back, "
          f"{len(fixed_here)} routed nets held fixed")
    # A session started with -python leaves the router on one thread.
    tcl(f"set_thread_count {os.environ['THREADS']}")
    layers = os.environ["CLOCK_LAYERS"]
    tcl(f"set_routing_layers -signal {layers} -clock {layers}")
    route()

    # ANTENNAS
    # A trunk on met3 and met4 into a small clock input can break the ratio.
    # Its diodes go in here, with the repair's margin, so that the main
    # route's antenna round finds no trunk to take the wire off.
    antennas = int(tcl(f"check_antennas -report_file {antenna_report}"))
    lines.append(f"antenna nets after the trunk route: {antennas}")
    if antennas:
        tcl("set ::before [instance_names]")
        tcl(f"repair_antennas_around_fixed {os.environ['ANTENNA_DIODE']} "
                   f"-iterations {os.environ['ANTENNA_ITERATIONS']} -ratio_margin {os.environ['ANTENNA_MARGIN']}")
        tcl("legalize_new_cells $::before")
        # Other nets whose wire the repair took are held back as well; the
        # main route lays them again.
        for net in signal_nets():
            if net.getId() not in trunks and net.getWire() is None and net.getId() not in held:
                fixed_here.pop(net.getId(), None)
                held[net.getId()] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                                      guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
                net.clearGuides()
                net.setSpecial()
        again = [net for net in signal_nets() if net.getId() in trunks and net.getWire() is None]
        to_route += [net for net in again if net not in to_route]
        route()
        antennas = int(tcl(f"check_antennas -report_file {antenna_report}"))
        lines.append(f"trunk nets routed again after their diodes: {len(again)}")
        lines.append(f"antenna nets after the diodes: {antennas}")
    restore_others()

    # FIXED TRUNKS
    # A trunk net in a marker stays ROUTED, so that the next route can move
    # it. The report keeps the escapes of the names, as the database does.
    with open(drc_report) as handle:
        marked = set(re.findall(r"net:(\S+)", handle.read()))
    laid = [net for net in to_route if net.getWire() is not None]
    kept = [net for net in laid if net.getName() not in marked]
    set_types(kept, "FIXED")
    lines += [f"trunk nets routed on {layers}: {len(laid)}",
              f"trunk nets in a marker of this route, left ROUTED: {len(laid) - len(kept)}"]
    lines += [f"  {net.getName()}" for net in laid if net.getName() in marked]
    lines += [f"trunk nets left without wire: {len(to_route) - len(laid)}"]

fixed = sum(1 for net in signal_nets() if net.getId() in trunks and wire_type(net) == "FIXED")
lines.append(f"trunk nets with a FIXED wire: {fixed}")
with open(summary, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
design.writeDb(target)
finish(0 if not to_route or fixed else 1)
