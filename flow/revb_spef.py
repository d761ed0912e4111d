"""Parasitics of an ECO database before its detailed route, one corner.

The nets that the ECO left alone keep the wires of the start database, so
their parasitics are taken from the start's extraction. The nets that it
routes again have only a global route, so theirs are the estimate that
OpenROAD writes from it (estimate_parasitics -global_routing -spef_file).
The output holds each net once: the extracted one where the net is kept,
the estimated one otherwise, in the extraction's units (ohm, pF) and with
its name map.

On a start that has been through ECO rounds, the global route estimate of
kept nets is not their wire: in a trial on release 1.1's first ECO round
it put 0.37 pF on a clock buffer that the round had added, and read setup
-0.385 ns and hold -0.148 ns on paths that no ECO net touches and that its
extraction passes.

Usage: revb_spef.py --start START.spef --estimate EST.spef --changed NETS.txt --renamed NAMES.txt
                    --out OUT.spef
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="extracted SPEF of the start database")
parser.add_argument("--estimate", required=True, help="global route estimate of the ECO database")
parser.add_argument("--changed", required=True, help="nets routed again, one name a line")
parser.add_argument("--renamed", required=True,
                    help="instances renamed since the start's extraction, old and new name a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"[ERROR FLW-0130] revb_spef.py: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """A net name with SPEF and Verilog escapes taken off, for comparison."""
    return name.replace("\\", "")


def sections(path):
    """Header lines, name map, ports and D_NET blocks of a SPEF file."""
    header, name_map, ports, nets = [], {}, [], []
    state = "header"
    block = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped == "*NAME_MAP":
                state = "map"
                continue
            if stripped == "*PORTS":
                state = "ports"
                continue
            if stripped.startswith("*D_NET"):
                state = "nets"
                block = [line]
                continue
            if state == "header":
                header.append(line)
            elif state == "map":
                if stripped:
                    index, name = stripped.split(None, 1)
                    name_map[index] = name
            elif state == "ports":
                if stripped:
                    ports.append(line)
            elif state == "nets":
                if block is None:
                    if stripped:
                        fail(f"{path}: line outside a D_NET block: {stripped}")
                    continue
                block.append(line)
                if stripped == "*END":
                    nets.append(block)
                    block = None
    if block is not None:
        fail(f"{path}: the last D_NET block has no *END")
    return header, name_map, ports, nets


def unit(header, kind):
    for line in header:
        match = re.match(rf"^\*{kind}_UNIT\s+(\S+)\s+(\S+)", line)
        if match:
            return float(match.group(1)), match.group(2)
    fail(f"no *{kind}_UNIT line")


start_header, start_map, start_ports, start_nets = sections(args.start)
# The insertion renames kept antenna diodes into the gaps that the removed
# ones leave (flow/revb_insert.py), so the start's names of those are
# changed here, in its name map and in pin names written out in full.
renames = dict(line.split() for line in open(args.renamed) if line.strip())
for index, name in start_map.items():
    if name in renames:
        start_map[index] = renames[name]
for block in start_nets:
    for number, line in enumerate(block):
        if "ANTENNA_" not in line:
            continue
        for old, new in renames.items():
            if old + ":" in line:
                block[number] = re.sub(rf"(?<![\w\\]){re.escape(old)}:", new + ":", block[number])
estimate_header, estimate_map, _, estimate_nets = sections(args.estimate)
if estimate_map:
    fail(f"{args.estimate} has a name map, which this script does not read")
scale = {"OHM": 1.0, "KOHM": 1000.0}
for kind, wanted in (("C", "PF"), ("T", "NS")):
    for header in (start_header, estimate_header):
        if unit(header, kind)[1] != wanted:
            fail(f"*{kind}_UNIT is not {wanted}")
start_r = unit(start_header, "R")
estimate_r = unit(estimate_header, "R")
if start_r[1] not in scale or estimate_r[1] not in scale:
    fail("unknown resistance unit")
r_factor = estimate_r[0] * scale[estimate_r[1]] / (start_r[0] * scale[start_r[1]])

changed = {plain(line.strip()) for line in open(args.changed) if line.strip()}


def start_name(token):
    return start_map.get(token, token)


def resolve(node):
    """A node of the start's SPEF with its name map applied: *12:3 or *12."""
    if ":" in node:
        head, tail = node.rsplit(":", 1)
        return f"{start_name(head)}:{tail}"
    return start_name(node)


estimate_names = {}
for block in estimate_nets:
    estimate_names[plain(block[0].split()[1])] = block
start_names = {}
for block in start_nets:
    start_names[plain(start_name(block[0].split()[1]))] = block

missing = changed - set(estimate_names)
if missing:
    fail(f"{len(missing)} changed nets have no estimate, first {sorted(missing)[0]}")

# Coupling capacitors of a kept net whose far node lies on a net that is
# left out or routed again (a removed wire, or an old node of a changed
# net) are put to ground on the near node: the capacitance stays, and
# read_spef finds no node that is not there.
kept_names = {name for name in start_names if name not in changed and name in estimate_names}
pins = set()
for name, block in start_names.items():
    if name in kept_names:
        for line in block:
            if line.startswith("*I ") or line.startswith("*P "):
                pins.add(plain(resolve(line.split()[1])))
for name, block in estimate_names.items():
    if name not in kept_names:
        for line in block:
            if line.startswith("*I ") or line.startswith("*P "):
                pins.add(plain(line.split()[1]))


def node_present(node):
    full = plain(resolve(node))
    if full in pins:
        return True
    prefix = full.rsplit(":", 1)[0]
    return prefix in kept_names and ":" in full and full.rsplit(":", 1)[1].isdigit()


kept = 0
estimated = 0
dropped = 0
grounded = 0
with open(args.out, "w") as out:
    out.writelines(start_header)
    out.write("*NAME_MAP\n")
    for index, name in start_map.items():
        out.write(f"{index} {name}\n")
    out.write("\n*PORTS\n")
    out.writelines(start_ports)
    out.write("\n")
    for name, block in start_names.items():
        if name in changed or name not in estimate_names:
            dropped += 1
            continue
        # A coupling line names this net's node first or second.
        token = block[0].split()[1]
        own_pins = {line.split()[1] for line in block if line.startswith(("*I ", "*P "))}

        def own(node):
            return node in own_pins or node.rsplit(":", 1)[0] == token

        section = None
        for line in block:
            stripped = line.strip()
            if stripped in ("*CONN", "*CAP", "*RES", "*END"):
                section = stripped
            elif section == "*CAP" and len(stripped.split()) == 4:
                index, first, second, value = stripped.split()
                if own(first):
                    near, far = first, second
                elif own(second):
                    near, far = second, first
                else:
                    fail(f"{args.start}: a capacitor of {name} names none of its nodes: {stripped}")
                if not node_present(far):
                    out.write(f"{index} {near} {value}\n")
                    grounded += 1
                    continue
            out.write(line)
        out.write("\n")
        kept += 1
    for name, block in estimate_names.items():
        if name not in changed and name in start_names:
            continue
        section = None
        for line in block:
            stripped = line.strip()
            if stripped in ("*CONN", "*CAP", "*RES", "*END"):
                section = stripped
                out.write(line)
                continue
            if section == "*RES" and stripped:
                fields = stripped.split()
                if len(fields) != 4:
                    fail(f"{args.estimate}: unread resistor line in {name}: {stripped}")
                fields[3] = f"{float(fields[3]) * r_factor:.6g}"
                out.write(" ".join(fields) + "\n")
            else:
                out.write(line)
        out.write("\n")
        estimated += 1

print(f"revb_spef: {kept} nets from {args.start}, {estimated} nets from {args.estimate} "
      f"({len(changed)} routed again), {dropped} nets of the start left out, "
      f"{grounded} coupling capacitors to a left-out node put to ground")
