import argparse
import collections
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

# ENDPOINTS
# The registers whose next state changes in revision C: the FREE and SETTLE2
# bits of the one-hot load step, bit 0 of the sample-side state and the new
# abandoned-load flag. cap_ready and req_ready read the flag in the new
# netlist too, but only where release 1.2's logic gives the same value, so
# their cones stay as they are; the sign-off's equiv check compares them.
ENDPOINTS = re.compile(r"^(u_control\.step\[[01]\]|u_config\.g_state_sync\[0\]\.u_state_sync\.d|u_control\.abandoned)\$")
PREFIX = "revc_"
DIODE = "sky130_fd_sc_hd__diode_2"
SCAN_PINS = ("SCD", "SCE")

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="release 1.2's final database")
parser.add_argument("--old", required=True, help="release 1.2's synthesized netlist")
parser.add_argument("--new", required=True, help="revision C's synthesized netlist")
parser.add_argument("--chains", required=True, help="scan chains of the start")
parser.add_argument("--chains-out", required=True, help="scan chains with the new registers")
parser.add_argument("--out", required=True, help="database with the new cones, placed, without wires on changed nets")
parser.add_argument("--report", required=True, help="netlist difference")
parser.add_argument("--removed", required=True, help="names of the removed logic cells")
parser.add_argument("--nets", required=True, help="nets to route again")
parser.add_argument("--kept", required=True, help="start cells and unchanged nets, which the repair must not touch")
parser.add_argument("--renamed", required=True, help="kept antenna diodes renamed into gaps, old and new name a line")
args = parser.parse_args()

flow = os.path.dirname(os.path.abspath(__file__))
tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::revc_result") != "0":
        raise RuntimeError(design.evalTclString("set ::revc_result"))
    return design.evalTclString("set ::revc_result")


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"[ERROR FLW-0140] {message}", file=sys.stderr)
    sys.exit(1)


# PIN DIRECTIONS
outputs = {}


def output_pins(master_name):
    if master_name not in outputs:
        master = db.findMaster(master_name)
        if master is None:
            fail(f"master {master_name} of the netlist is not in the database's libraries")
        outputs[master_name] = {mterm.getName() for mterm in master.getMTerms()
                                if mterm.getIoType() == "OUTPUT"}
    return outputs[master_name]


def sequential(master_name):
    master = db.findMaster(master_name)
    return master.isBlock() or any(mterm.getName() in ("CLK", "GATE") for mterm in master.getMTerms())


# CONES OF THE NEW NETLIST
def netlist_cones(netlist):
    driver = {}
    for name, (master, pins) in netlist.cells.items():
        if master.startswith("sky130_sram"):
            continue
        for pin, net in pins.items():
            if pin in output_pins(master):
                driver[net] = (name, pin)
    endpoints = [name for name in netlist.cells if ENDPOINTS.match(name)]
    members = set()
    for name in endpoints:
        stack = [netlist.cells[name][1]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            cell = driver[net][0]
            cell_master, cell_pins = netlist.cells[cell]
            if sequential(cell_master):
                continue
            members.add(cell)
            stack.extend(value for pin, value in cell_pins.items() if pin not in output_pins(cell_master))
    return sorted(endpoints), members, driver


old_netlist = Netlist(args.old)
new_netlist = Netlist(args.new)
old_endpoints, old_members, _ = netlist_cones(old_netlist)
new_endpoints, new_members, new_driver = netlist_cones(new_netlist)
insts = {plain(inst.getName()): inst for inst in block.getInsts()}
new_registers = [name for name in new_endpoints if name not in insts]
if sorted(set(new_endpoints) - set(new_registers)) != old_endpoints:
    fail(f"endpoints of the database {old_endpoints} and of the new netlist {new_endpoints} differ")
if not new_registers:
    fail("the new netlist adds no register; this insertion places the new registers and the logic that reads them")

# CONES OF THE FROZEN DATABASE
# Repair and hold buffers belong to the cone they sit in. A cell leaves only
# if every load of its outputs leaves too, or is an endpoint's D pin; an
# antenna diode leaves with its net.
def db_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


db_members = set()
for name in old_endpoints:
    stack = [insts[name].findITerm("D").getNet()]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        iterm = db_driver(net)
        if iterm is None:
            continue
        inst = iterm.getInst()
        if sequential(inst.getMaster().getName()):
            continue
        db_members.add(plain(inst.getName()))
        stack.extend(other.getNet() for other in inst.getITerms()
                     if other.isInputSignal() and other.getNet() is not None)
removed = set(db_members)
changed = True
while changed:
    changed = False
    for name in sorted(removed):
        for iterm in insts[name].getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            for load in iterm.getNet().getITerms():
                load_name = plain(load.getInst().getName())
                if load.isOutputSignal() or load_name in removed:
                    continue
                if load_name in old_endpoints and load.getMTerm().getName() == "D":
                    continue
                if load.getInst().getMaster().getName() == DIODE:
                    continue
                removed.discard(name)
                changed = True
                break
            if name not in removed:
                break
diodes = set()
for name in removed:
    for iterm in insts[name].getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            for load in iterm.getNet().getITerms():
                if load.getInst().getMaster().getName() == DIODE:
                    diodes.add(plain(load.getInst().getName()))

# EDIT
# The routed database's state is kept for the incremental global route, and
# fill comes out so that the new cells find free sites.
tcl(f"source {flow}/corners.tcl")
tcl(f"source {flow}/read_sdc.tcl")
tcl(f"source {flow}/setup.tcl")
for layer, adjustment in zip(*[iter(os.environ["GRT_ADJUSTMENT"].split())] * 2):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("remove_fillers")
tcl("global_route -start_incremental")

start_nets = {net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")}
touched = set()
for name in sorted(removed | diodes):
    inst = insts.pop(name)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            touched.add(iterm.getNet().getName())
    odb.dbInst_destroy(inst)

# DIODE NAMES
# repair_antennas names a new diode ANTENNA_<count of diodes + 1> and crashes
# when that name exists, so kept diodes above the count are renamed into the
# gaps that the removed ones left.
diode_names = {}
for inst in block.getInsts():
    match = re.match(r"^ANTENNA_(\d+)$", inst.getName())
    if match and inst.getMaster().getName() == DIODE:
        diode_names[int(match.group(1))] = inst
count = len(diode_names)
gaps = sorted(set(range(1, count + 1)) - set(diode_names))
high = sorted(index for index in diode_names if index > count)
renames = []
for gap, index in zip(gaps, high):
    diode_names[index].rename(f"ANTENNA_{gap}")
    renames.append(f"ANTENNA_{index} ANTENNA_{gap}\n")

for name in old_endpoints:
    iterm = insts[name].findITerm("D")
    if iterm.getNet() is not None:
        touched.add(iterm.getNet().getName())
        iterm.disconnect()
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and not net.getITerms() and not net.getBTerms():
        touched.discard(name)
        odb.dbNet_destroy(net)


def new_name(name):
    return PREFIX + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# NEW REGISTERS
# Each takes the scan twin of its synthesized flop. Clock, reset and scan
# enable come from the database's net on the same pin of a kept endpoint
# register that shares the netlist's net, so the new flop hangs on an
# existing clock leaf and reset branch. Its scan input is stitched below.
registers = {}
for name in new_registers:
    master_name, pins = new_netlist.cells[name]
    match = re.match(r"^(sky130_fd_sc_hd__)(df[rsx]tp_\d)$", master_name)
    if match is None:
        fail(f"new register {name} is a {master_name}, which has no scan twin here")
    twin = db.findMaster(match.group(1) + "s" + match.group(2))
    if twin is None:
        fail(f"no scan twin for {master_name}")
    inst = odb.dbInst_create(block, twin, name)
    if inst is None:
        fail(f"instance {name} exists already")
    registers[name] = inst
    for pin in [pin for pin in pins if pin not in ("D", "Q")]:
        reference = next((other for other in old_endpoints
                          if new_netlist.resolve(new_netlist.cells[other][1].get(pin, "")) == new_netlist.resolve(pins[pin])
                          and insts[other].findITerm(pin) is not None
                          and insts[other].findITerm(pin).getNet() is not None), None)
        if reference is None:
            fail(f"no kept endpoint register shares {name}/{pin} ({pins[pin]})")
        net = insts[reference].findITerm(pin).getNet()
        inst.findITerm(pin).connect(net)
        touched.add(net.getName())
    reference = insts[old_endpoints[0]]
    inst.findITerm("SCE").connect(reference.findITerm("SCE").getNet())
    touched.add(reference.findITerm("SCE").getNet().getName())

# Nets of the cones: a net that a cone cell or new register drives is new, a
# net that a kept register or port drives is the database's.
nets = {}


def db_net(net):
    if net in nets:
        return nets[net]
    source = new_driver.get(net)
    if source is not None and (source[0] in new_members or source[0] in registers):
        created = odb.dbNet_create(block, new_name(net))
        if created is None:
            fail(f"net {new_name(net)} exists already")
        nets[net] = created
    elif source is not None:
        register, pin = source
        inst = insts.get(register)
        if inst is None or inst.findITerm(pin) is None or inst.findITerm(pin).getNet() is None:
            fail(f"{register}/{pin}, which drives {net} into a cone, has no net in the database")
        nets[net] = inst.findITerm(pin).getNet()
    else:
        bterm = block.findBTerm(net)
        if bterm is None or bterm.getNet() is None:
            fail(f"{net} drives a cone but is neither a cell output nor a port")
        nets[net] = bterm.getNet()
    return nets[net]


added = {}
for name in sorted(new_members):
    master_name, pins = new_netlist.cells[name]
    inst = odb.dbInst_create(block, db.findMaster(master_name), new_name(name))
    if inst is None:
        fail(f"instance {new_name(name)} exists already")
    added[name] = inst
    for pin, net in pins.items():
        inst.findITerm(pin).connect(db_net(net))
for name, inst in registers.items():
    pins = new_netlist.cells[name][1]
    inst.findITerm("Q").connect(db_net(pins["Q"]))
    added[name] = inst
for name in new_endpoints:
    register = registers[name] if name in registers else insts[name]
    register.findITerm("D").connect(db_net(new_netlist.cells[name][1]["D"]))
new_nets = {key for key, source in new_driver.items()
            if source[0] in new_members or source[0] in registers}
boundary = {net.getName() for key, net in nets.items() if key not in new_nets}
touched |= boundary


# PLACEMENT
# Each new cell starts at the mean of the kept cells it connects to, the new
# cells relaxed towards each other, and is then legalized with every start
# cell locked, so that no start cell moves.
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


new_ids = {inst.getId() for inst in added.values()}
neighbours = collections.defaultdict(list)
anchors = collections.defaultdict(list)
for name, inst in added.items():
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or iterm.getMTerm().getName() in SCAN_PINS:
            continue
        if iterm.getMTerm().getName() in ("CLK", "RESET_B", "SET_B"):
            continue
        for other in net.getITerms():
            other_inst = other.getInst()
            if other_inst.getId() == inst.getId():
                continue
            if other_inst.getId() in new_ids:
                neighbours[name].append(other_inst.getName())
            elif other.isOutputSignal() or plain(other_inst.getName()) in old_endpoints:
                anchors[name].append(centre(other_inst))
by_name = {inst.getName(): key for key, inst in added.items()}
position = {}
for name in added:
    group = anchors[name]
    position[name] = (block.getDieArea().xCenter(), block.getDieArea().yCenter()) if not group else \
        (sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
for _ in range(40):
    following = {}
    for name in added:
        points = anchors[name] + [position[by_name[other]] for other in neighbours[name]]
        if points:
            following[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        else:
            following[name] = position[name]
    position = following
locked = []
for inst in block.getInsts():
    if inst.getId() in new_ids:
        continue
    if inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
for name, inst in added.items():
    x, y = position[name]
    inst.setLocation(int(x) - inst.getMaster().getWidth() // 2, int(y) - inst.getMaster().getHeight() // 2)
    inst.setPlacementStatus("PLACED")
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
tcl("check_placement")
moved = sorted((abs(centre(inst)[0] - position[name][0]) + abs(centre(inst)[1] - position[name][1])) / dbu
               for name, inst in added.items())

# SCAN
# A new flop joins the shortest sample-side chain, between the two linked
# flops whose detour through it is least, so the chains stay balanced. The
# link's scan data net then feeds the new flop, and its Q the next flop's SCD.
with open(args.chains) as handle:
    chains = json.load(handle)
links = []
for name, inst in registers.items():
    clock = "clk_sample"
    candidates = [chain for chain in chains["chains"] if chain["clock"] == clock]
    shortest = min(chain["length"] for chain in candidates)
    best = None
    for chain in candidates:
        if chain["length"] != shortest:
            continue
        for index in range(1, len(chain["flops"])):
            before = block.findInst(chain["flops"][index - 1])
            after = block.findInst(chain["flops"][index])
            if before is None or after is None:
                fail(f"chain {chain['chain']} names {chain['flops'][index - 1]} or {chain['flops'][index]}, "
                     "which the database does not hold")
            (x0, y0), (x1, y1), (x, y) = centre(before), centre(after), centre(inst)
            detour = abs(x - x0) + abs(y - y0) + abs(x1 - x) + abs(y1 - y) - abs(x1 - x0) - abs(y1 - y0)
            if best is None or detour < best[0]:
                best = (detour, chain, index, after)
    if best is None:
        fail(f"no {clock} chain for {name}")
    detour, chain, index, after = best
    scd = after.findITerm("SCD")
    link = scd.getNet()
    scd.disconnect()
    inst.findITerm("SCD").connect(link)
    scd.connect(inst.findITerm("Q").getNet())
    touched.add(link.getName())
    chain["flops"].insert(index, inst.getName())
    chain["length"] += 1
    links.append(f"{name}: chain {chain['chain']} between {chain['flops'][index - 1]} and "
                 f"{chain['flops'][index + 1]}, detour {detour / dbu:.1f} um, length {chain['length']}")
chains["generator"] = "flow/revc_insert.py"
chains["database"] = args.out
with open(args.chains_out, "w") as handle:
    json.dump(chains, handle, indent=1)
    handle.write("\n")

# WIRES
# Every net whose pins changed loses its wire and gets a global route; the
# detailed route after this session routes only those.
rerouted = sorted(touched | {net.getName() for net in nets.values()}
                  | {inst.findITerm("Q").getNet().getName() for inst in registers.values()})
for name in rerouted:
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl("global_route -end_incremental -allow_congestion")

# CONGESTION
# The incremental route writes no congestion report, so a global route of
# every net without wire follows, around the kept wires, as the route stage
# will see it. The report is written only where tiles overflow.
congestion = os.path.join(os.path.dirname(args.report), "5_revb_0_insert_congestion.rpt")
if os.path.exists(congestion):
    os.remove(congestion)
tcl(f"global_route -allow_congestion -congestion_iterations 100 -congestion_report_file {congestion}")
overflow_tiles = sum(1 for line in open(congestion) if "bbox" in line) if os.path.exists(congestion) else 0
if not os.path.exists(congestion) and design.getGlobalRouter().isCongested():
    fail(f"the global route is congested and wrote no {congestion}")
design.writeDb(args.out)

# OUTPUTS
# Antenna diodes are physical cells, which the frozen comparison leaves out,
# so only the logic cells are listed.
with open(args.renamed, "w") as handle:
    handle.writelines(renames)
with open(args.removed, "w") as handle:
    handle.write("\n".join(sorted(removed)) + "\n")
with open(args.nets, "w") as handle:
    handle.write("\n".join(rerouted) + "\n")
new_names = {inst.getName() for inst in added.values()}
kept_cells = sorted(inst.getName() for inst in block.getInsts() if inst.getName() not in new_names)
kept_nets = sorted(name for name in start_nets - set(rerouted) if block.findNet(name) is not None)
with open(args.kept, "w") as handle:
    handle.writelines(f"cell {name}\n" for name in kept_cells)
    handle.writelines(f"net {name}\n" for name in kept_nets)
with open(args.report, "w") as handle:
    handle.write("revision C's load control cones against release 1.2's\n\n")
    handle.write(f"endpoint registers: {', '.join(new_endpoints)}\n")
    handle.write(f"new registers: {', '.join(new_registers)}\n")
    handle.write(f"release 1.2 synthesized cone cells: {len(old_members)}\n")
    handle.write(f"revision C synthesized cone cells: {len(new_members)}\n")
    handle.write(f"release 1.2 final database cone cells: {len(db_members)}\n")
    handle.write(f"  removed: {len(removed)}\n")
    handle.write(f"  kept (also loaded outside the cones): {len(db_members - removed)}\n")
    handle.write(f"antenna diodes removed with their nets: {len(diodes)}\n")
    handle.write(f"cells removed in all: {len(removed) + len(diodes)}\n")
    handle.write(f"cells added (revision C's cones and new registers): {len(added)}\n")
    handle.write(f"kept antenna diodes renamed into the gaps of ANTENNA_1 to ANTENNA_{count}: {len(renames)}\n")
    handle.write(f"global route: {overflow_tiles} tiles over capacity\n")
    for line in links:
        handle.write(f"scan: {line}\n")
    handle.write(f"nets routed again: {len(rerouted)} ({len(boundary)} of them register or port nets at the cones' inputs)\n")
    handle.write(f"distance from the seed after legalization (um): median {moved[len(moved) // 2]:.1f}, "
                 f"largest {moved[-1]:.1f}\n")
    masters = collections.Counter(inst.getMaster().getName() for inst in added.values())
    handle.write("\nrevision C's cells by master\n")
    for master, number in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        handle.write(f"  {master:40} {number}\n")
print(open(args.report).read())
