import argparse
import os
import sys

import odb


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"[ERROR FLW-0096] {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"[ERROR FLW-0097] {path} holds no block")
    return db, chip.getBlock()


def guide_key(guide):
    box = guide.getBox()
    via = guide.getViaLayer()
    return (guide.getLayer().getName(), via.getName() if via else "", box.xMin(), box.yMin(),
            box.xMax(), box.yMax(), guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="routed database whose guides the wires follow")
    parser.add_argument("--db", required=True, help="repaired database, rewritten in place")
    parser.add_argument("--touched", required=True, help="nets that the repair changed, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    _, before = read_block(args.before)
    db, block = read_block(args.db)
    tech = db.getTech()
    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}

    old_guides = {}
    for net in before.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        old_guides[net.getName()] = [guide_key(guide) for guide in net.getGuides()]

    # GUIDES BACK
    # The incremental global route of the repair saves new guides. A net whose
    # pins changed (a hold buffer on one of its loads, a load resized) is
    # routed along them, and where the area is full they go far round: in r12
    # the net of place11617 went from 275 um to 1,481 um that way. Such a net
    # keeps its old guides beside the new ones, so that the detailed router
    # can take the old way where it is still open. Every other net gets its
    # old guides back.
    def add_guides(net, keys):
        for layer_name, via_name, x0, y0, x1, y1, congested, jumper, term in keys:
            layer = tech.findLayer(layer_name)
            via = tech.findLayer(via_name) if via_name else None
            guide = odb.dbGuide.create(net, layer, via, odb.Rect(x0, y0, x1, y1), congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(term)

    kept = changed = widened = 0
    for net in block.getNets():
        name = net.getName()
        if net.getSigType() in ("POWER", "GROUND") or name not in old_guides:
            continue
        new = [guide_key(guide) for guide in net.getGuides()]
        if name in touched:
            extra = [key for key in old_guides[name] if key not in set(new)]
            if extra and new:
                add_guides(net, extra)
                widened += 1
            continue
        if net.getWire() is None:
            continue
        kept += 1
        if sorted(new) == sorted(old_guides[name]):
            continue
        changed += 1
        for guide in list(net.getGuides()):
            odb.dbGuide.destroy(guide)
        add_guides(net, old_guides[name])

    odb.write_db(db, args.db)
    with open(args.report, "w") as handle:
        handle.write(f"nets that kept their wire: {kept}\n")
        handle.write(f"of which given their routed guides back: {changed}\n")
        handle.write(f"nets routed again that keep their old guides beside the new: {widened}\n")
    print(f"eco_guides: {changed} of {kept} untouched nets given their routed guides back, "
          f"{widened} rerouted nets keep their old guides too")


if __name__ == "__main__":
    main()
