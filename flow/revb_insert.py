import argparse
import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

# The revision B cones end at these registers' D pins: the quantizer's 28
# mantissa bits (the exponent bits are wired straight from their register)
# and the 14 rec_data bits of each lane.
ENDPOINTS = [
    (re.compile(r"^u_quantizer\.word\[(\d+)\]\$"), lambda bit: "quantizer" if bit < 28 else None),
    (re.compile(r"^rec_data\[(\d+)\]\$"), lambda bit: f"lane{bit // 14}"),
]
GROUPS = ["quantizer", "lane0", "lane1", "lane2", "lane3"]
DIODE = "sky130_fd_sc_hd__diode_2"

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="frozen final database")
parser.add_argument("--old", required=True, help="release 1.1's synthesized netlist")
parser.add_argument("--new", required=True, help="revision B's synthesized netlist")
parser.add_argument("--out", required=True, help="database with the new cones, placed, without wires on changed nets")
parser.add_argument("--report", required=True, help="netlist difference per cone")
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


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::revb_result") != "0":
        raise RuntimeError(design.evalTclString("set ::revb_result"))
    return design.evalTclString("set ::revb_result")


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"[ERROR FLW-0120] {message}", file=sys.stderr)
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


def endpoint_group(name):
    for pattern, group in ENDPOINTS:
        match = pattern.match(name)
        if match:
            return group(int(match.group(1)))
    return None


# CONES OF A SYNTHESIZED NETLIST
# Each group's cone is the logic from its endpoints' D pins back to register
# outputs and ports. A cell in the cones of several groups is a shared term.
def netlist_cones(netlist):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if master.startswith("sky130_sram"):
            continue
        out = output_pins(master)
        for pin, net in pins.items():
            if pin in out:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    members = collections.defaultdict(set)
    endpoints = {}
    for name, (master, pins) in netlist.cells.items():
        group = endpoint_group(name)
        if group is None:
            continue
        endpoints[name] = group
        stack = [pins["D"]]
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
            members[cell].add(group)
            stack.extend(value for pin, value in cell_pins.items() if pin not in output_pins(cell_master))
    # A cone cell that also feeds logic outside every cone is built again
    # for the cone; the logic outside keeps its own copy.
    outside = set()
    for cell in members:
        master, pins = netlist.cells[cell]
        for pin, net in pins.items():
            if pin not in output_pins(master):
                continue
            for load, load_pin in loads[net]:
                if load not in members and not (load in endpoints and load_pin == "D"):
                    outside.add(cell)
    return members, endpoints, driver, outside


def group_of(groups):
    return next(iter(groups)) if len(groups) == 1 else "shared"


def count_by_group(members):
    counts = collections.Counter(group_of(groups) for groups in members.values())
    return [counts.get(group, 0) for group in GROUPS + ["shared"]]


old_netlist = Netlist(args.old)
new_netlist = Netlist(args.new)
old_members, _, _, old_outside = netlist_cones(old_netlist)
new_members, new_endpoints, new_driver, new_outside = netlist_cones(new_netlist)

# CONES OF THE FROZEN DATABASE
# Repair buffers, hold buffers and resized cells belong to the cone they sit
# in. A cell leaves only if every load of its outputs leaves too, or is an
# endpoint's D pin; an antenna diode leaves with its net.
insts = {plain(inst.getName()): inst for inst in block.getInsts()}
db_endpoints = {}
for name, inst in insts.items():
    group = endpoint_group(name)
    if group is not None:
        db_endpoints[name] = group
if sorted(db_endpoints) != sorted(new_endpoints):
    fail("the endpoint registers of the database and of revision B's netlist differ")


def db_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


db_members = collections.defaultdict(set)
for name, group in db_endpoints.items():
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
        db_members[plain(inst.getName())].add(group)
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
                if load_name in db_endpoints and load.getMTerm().getName() == "D":
                    continue
                if load.getInst().getMaster().getName() == DIODE:
                    continue
                removed.discard(name)
                changed = True
                break
            if name not in removed:
                break
kept_members = sorted(set(db_members) - removed)
diodes = set()
for name in removed:
    for iterm in insts[name].getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            for load in iterm.getNet().getITerms():
                if load.getInst().getMaster().getName() == DIODE:
                    diodes.add(plain(load.getInst().getName()))
removed_members = {name: db_members[name] for name in removed}

# REPORT
with open(args.report, "w") as handle:
    handle.write("cells per cone: the quantizer's mantissa rounding and each lane's rescale\n\n")
    handle.write(f"{'':44}" + "".join(f"{group:>10}" for group in GROUPS + ["shared"]) + f"{'total':>10}\n")
    rows = [
        ("release 1.1, synthesized", count_by_group(old_members)),
        ("revision B, synthesized", count_by_group(new_members)),
        ("release 1.1 final database, in the cone", count_by_group(db_members)),
        ("  removed", count_by_group(removed_members)),
        ("  kept (also loaded outside the cones)", count_by_group({n: db_members[n] for n in kept_members})),
    ]
    for label, counts in rows:
        handle.write(f"{label:44}" + "".join(f"{count:>10}" for count in counts) + f"{sum(counts):>10}\n")
    handle.write(f"\nantenna diodes removed with their nets: {len(diodes)}\n")
    handle.write(f"cells removed in all: {len(removed) + len(diodes)}\n")
    handle.write(f"cells added (revision B's cones): {len(new_members)}\n")
    handle.write(f"revision B cone cells that also feed logic outside the cones, built again: {len(new_outside)}\n")
    handle.write(f"release 1.1 synthesized cone cells that feed logic outside the cones: {len(old_outside)}\n")
    masters = collections.Counter(new_netlist.cells[name][0] for name in new_members)
    handle.write("\nrevision B's cone cells by master\n")
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        handle.write(f"  {master:40} {count}\n")
print(open(args.report).read())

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
removed_names = sorted(removed | diodes)
for name in removed_names:
    inst = insts.pop(name)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            touched.add(iterm.getNet().getName())
    odb.dbInst_destroy(inst)

# DIODE NAMES
# repair_antennas names a new diode ANTENNA_<count of diodes + 1>, and crashes
# (SIGSEGV in RepairAntennas::setDiodeLoc) when that name exists. With 71 of
# ANTENNA_1 to ANTENNA_1837 removed it took ANTENNA_1767, an existing one, so
# the kept diodes above the count are renamed into the gaps. Diodes are
# physical cells, which the frozen comparison leaves out.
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
renamed_diodes = len(high)

for name in db_endpoints:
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
    return "revb_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# Nets of revision B's cones: a net that a cone cell drives is new, a net
# that a register or port drives is the database's.
nets = {}


def db_net(net):
    if net in nets:
        return nets[net]
    if net in new_driver and new_driver[net][0] in new_members:
        created = odb.dbNet_create(block, new_name(net))
        if created is None:
            fail(f"net {new_name(net)} exists already")
        nets[net] = created
    elif net in new_driver:
        register, pin = new_driver[net]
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
for name in db_endpoints:
    insts[name].findITerm("D").connect(db_net(new_netlist.cells[name][1]["D"]))
boundary = {net.getName() for net in nets.values()} - {net.getName() for key, net in nets.items()
                                                        if key in new_driver and new_driver[key][0] in new_members}
touched |= boundary

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to, the
# registers fixed and the new cells relaxed towards them, and is then
# legalized with every start cell locked, so that no start cell moves.
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


neighbours = collections.defaultdict(list)
anchors = collections.defaultdict(list)
for name, inst in added.items():
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            other_inst = other.getInst()
            if other_inst.getId() == inst.getId():
                continue
            if other_inst.getName().startswith("revb_"):
                neighbours[name].append(other_inst.getName())
            elif other.isOutputSignal() or plain(other_inst.getName()) in db_endpoints:
                anchors[name].append(centre(other_inst))
by_name = {inst.getName(): key for key, inst in added.items()}
position = {}
for name in added:
    group = [a for a in anchors[name]]
    position[name] = None if not group else (sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
for name in added:
    if position[name] is None:
        position[name] = (block.getDieArea().xCenter(), block.getDieArea().yCenter())
for _ in range(40):
    following = {}
    for name in added:
        points = anchors[name] + [position[by_name[other]] for other in neighbours[name]]
        following[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    position = following
locked = []
for inst in block.getInsts():
    if inst.getName().startswith("revb_"):
        continue
    if inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
for name, inst in added.items():
    x, y = position[name]
    inst.setLocation(int(x) - inst.getMaster().getWidth() // 2, int(y) - inst.getMaster().getHeight() // 2)
    inst.setPlacementStatus("PLACED")
# In a trial, legalizing straight from the seeds packed the new cells around
# their registers, and global route then overflowed there (setup -22.9 ns on
# global route estimates against +0.6 ns on placement estimates). A global
# placement from the seeds, with every start cell locked, spreads them over
# the free sites first.
tcl(f"global_placement -skip_initial_place -skip_io -density {os.environ['PLACE_DENSITY']}")
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
tcl("check_placement")

# WIRES
# Every net whose pins changed loses its wire and gets a global route; the
# detailed route after this session routes only those.
rerouted = sorted(touched | {net.getName() for net in nets.values()})
for name in rerouted:
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())


# CONGESTION
# The global placement spreads the new cells by cell density only, and the
# kept wires are not part of it. In a trial on release 1.1's first ECO round
# it put 67 new cells (220 signal pins) on free sites among the rec_data
# registers of lanes 2 and 3, where release 1.1 had no cone cell and the
# kept wires leave 2 to 5 tracks a tile, and the global route overflowed in
# 13 tiles there (16 in all). Each further round puts a placement blockage
# over the tiles that overflow, widened by a tile on each side, legalizes
# the new cells out of it (start cells locked) and routes again, until no
# tile overflows or a round takes nothing away (trial: 15 overflow in 12
# tiles, then 8 in 4, where the new nets cross to the registers' D pins and
# no new cell is left). The blockages are removed before the database is
# written.
def overflow_tiles(path):
    tiles = []
    overflow = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"overflow:(\d+)", line)
            if match:
                overflow = int(match.group(1))
                continue
            match = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                if overflow is None:
                    fail(f"{path}: a bbox without its overflow")
                tiles.append((tuple(float(value) for value in match.groups()), overflow))
                overflow = None
    return tiles


# The incremental route writes no congestion report, so each round ends
# with a global route of every net without wire, around the kept wires, as
# the route stage would see it; the nets of the cells that a round moves
# have no wire.
dbu = block.getDbUnitsPerMicron()
congestion_rounds = int(os.environ["REVB_CONGESTION_ROUNDS"])
blockages = []
congestion = []
tcl("global_route -end_incremental -allow_congestion")
for attempt in range(1, congestion_rounds + 1):
    if attempt > 1:
        for (x0, y0, x1, y1), _ in tiles:
            width, height = x1 - x0, y1 - y0
            blockages.append(odb.dbBlockage_create(block, int((x0 - width) * dbu), int((y0 - height) * dbu),
                                                   int((x1 + width) * dbu), int((y1 + height) * dbu)))
        for inst in locked:
            inst.setPlacementStatus("LOCKED")
        tcl("detailed_placement")
        for inst in locked:
            inst.setPlacementStatus("PLACED")
    path = os.path.join(os.path.dirname(args.report), f"5_revb_0_insert_congestion_{attempt}.rpt")
    if os.path.exists(path):
        os.remove(path)
    tcl(f"global_route -allow_congestion -congestion_iterations 100 -congestion_report_file {path}")
    # The report is written only where tiles overflow. In a trial the
    # router's own flag read not congested while its report listed 4 tiles,
    # so the report decides, and the flag only tells a missing report from
    # a clean route.
    if os.path.exists(path):
        tiles = overflow_tiles(path)
    elif design.getGlobalRouter().isCongested():
        fail(f"global route {attempt} is congested and wrote no {path}")
    else:
        tiles = []
    overflow = sum(value for _, value in tiles)
    congestion.append((attempt, len(tiles), overflow, len(blockages)))
    if not tiles:
        break
    # A round that took no overflow away moved no cell out of it.
    if attempt > 1 and overflow >= congestion[-2][2]:
        break
for blockage in blockages:
    odb.dbBlockage.destroy(blockage)
tcl("check_placement")
moved = [(abs(centre(inst)[0] - position[name][0]) + abs(centre(inst)[1] - position[name][1])) / dbu
         for name, inst in added.items()]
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
kept_cells = sorted(inst.getName() for inst in block.getInsts() if not inst.getName().startswith("revb_"))
kept_nets = sorted(name for name in start_nets - set(rerouted) if block.findNet(name) is not None)
with open(args.kept, "w") as handle:
    handle.writelines(f"cell {name}\n" for name in kept_cells)
    handle.writelines(f"net {name}\n" for name in kept_nets)
with open(args.report, "a") as handle:
    handle.write(f"\nkept antenna diodes renamed into the gaps of ANTENNA_1 to ANTENNA_{count}: {renamed_diodes}\n")
    for attempt, tile_count, overflow, blockage_count in congestion:
        handle.write(f"global route {attempt}: {tile_count} tiles over capacity, overflow {overflow}, "
                     f"after {blockage_count} placement blockages over earlier overflow\n")
    handle.write(f"nets routed again: {len(rerouted)} ({len(boundary)} of them register or port nets at the cones' inputs)\n")
    moved.sort()
    handle.write(f"distance from the seed after global placement and legalization (um): median {moved[len(moved) // 2]:.1f}, "
                 f"95th percentile {moved[int(len(moved) * 0.95)]:.1f}, largest {moved[-1]:.1f}\n")
print(open(args.report).read().split("revision B's cone cells by master")[0])
