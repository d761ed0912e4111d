import os
import re
import sys

import pya

VIA_PREFIX = "VIA_"
# GDS datatype of drawn routing on met1 to met5 in the kit's map
ROUTING_LAYERS = [(68, 20), (69, 20), (70, 20), (71, 20), (72, 20)]


def fail(message):
    print(f"finish_gds: {message}")
    sys.stdout.flush()
    os._exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def placed_components(path):
    """Instances that the DEF places, by master."""
    masters = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+).*\+\s+(PLACED|FIXED|COVER)\b", line)
                if match:
                    masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def main():
    def_path = globals().get("def")
    out_path = globals().get("out")
    report_path = globals().get("report")
    if not def_path or not out_path or not report_path:
        fail("needs -rd def=... -rd out=... -rd report=...")

    # LEF AND LAYER MAP
    # The LEFs are named with their full paths. A LEF path in a .lyt counts
    # from the DEF's folder, and a miss only warns, leaving the GDS without
    # its vias.
    lefs = [setting("TECH_LEF"), setting("SC_LEF"), setting("SRAM_LEF_VIEW")]
    gds_files = [setting("SC_GDS"), setting("SRAM_GDS")]
    for path in lefs + gds_files + [setting("KLAYOUT_MAP"), def_path]:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    config = pya.LEFDEFReaderConfiguration()
    config.map_file = os.path.abspath(setting("KLAYOUT_MAP"))
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.via_cellname_prefix = VIA_PREFIX
    config.dbu = 0.001
    config.produce_blockages = False
    config.produce_obstructions = False
    options = pya.LoadLayoutOptions()
    options.lefdef_config = config

    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    design = top.name

    # CELL LAYOUTS
    # Cells from the LEF hold only their abstracts. They are emptied and
    # filled from the kit's GDS of the standard cells and of the SRAM.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(VIA_PREFIX):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    streamed = pya.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(design).copy_tree(layout.cell(design))
    top = streamed.top_cell()

    # CHECKS
    empty = sorted(cell.name for cell in streamed.each_cell() if cell.is_empty())
    if empty:
        fail(f"{len(empty)} cells have no layout: {', '.join(empty[:10])}")

    instances = {}
    for instance in top.each_inst():
        name = instance.cell.name
        instances[name] = instances.get(name, 0) + instance.size()
    vias = {name: count for name, count in instances.items() if name.startswith(VIA_PREFIX)}
    cells = {name: count for name, count in instances.items() if not name.startswith(VIA_PREFIX)}

    wanted = placed_components(def_path)
    missing = {name: count - cells.get(name, 0) for name, count in wanted.items()
               if cells.get(name, 0) < count}
    if missing:
        fail(f"{sum(missing.values())} placed instances are not in the GDS, masters "
             f"{', '.join(sorted(missing)[:10])}")

    wire_shapes = 0
    for layer, datatype in ROUTING_LAYERS:
        index = streamed.find_layer(layer, datatype)
        if index is not None:
            wire_shapes += top.shapes(index).size()
    if wire_shapes and not vias:
        fail(f"{wire_shapes} wire shapes in {design} but no via cell")

    streamed.write(out_path)

    # REPORT
    # Shapes per layer are counted in the top cell (routing, pins) and over
    # all cells once each, not flattened.
    counts = {}
    for index in streamed.layer_indexes():
        info = streamed.get_info(index)
        own = top.shapes(index).size()
        everywhere = sum(cell.shapes(index).size() for cell in streamed.each_cell())
        if everywhere:
            counts[(info.layer, info.datatype)] = (own, everywhere)
    srams = cells.get(setting("SRAM_MASTER"), 0)
    lines = [
        f"finish_gds: {out_path} from {def_path}",
        f"top cell {design}, {streamed.cells()} cells, no empty cell",
        f"placed instances {sum(cells.values())} of {len(cells)} masters, all placed DEF components present "
        f"({sum(wanted.values())}), SRAM instances {srams}",
        f"via cells {len(vias)}, via instances {sum(vias.values())}, wire shapes in the top cell {wire_shapes}",
        f"file size {os.path.getsize(out_path) / 1e6:.1f} MB",
        f"bounding box {top.dbbox()}",
        "",
        f"{'layer':>8s} {'top cell':>12s} {'all cells':>12s}",
    ]
    lines += [f"{layer:>4d}/{datatype:<3d} {own:12d} {everywhere:12d}"
              for (layer, datatype), (own, everywhere) in sorted(counts.items())]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


try:
    main()
except Exception as error:
    fail(f"{type(error).__name__}: {error}")
sys.stdout.flush()
os._exit(0)
