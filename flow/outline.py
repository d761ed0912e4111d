import argparse
import json
import math
import os

from openroad import Design, Tech


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    to_um = 1.0 / block.getDbUnitsPerMicron()

    site = None
    for lib in tech.getDB().getLibs():
        site = site or lib.findSite("unithd")
    row_height = site.getHeight() * to_um
    site_width = site.getWidth() * to_um
    met4_pitch = tech.getDB().getTech().findLayer("met4").getPitchX() * to_um
    tap = tech.getDB().findMaster(os.environ["TAP_CELL"])
    tap_width = tap.getWidth() * to_um

    # AREA BUDGET
    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() * to_um * to_um
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area

    # Taps sit every two tap distances along each row (checkerboard), over
    # the rows that the macros leave free, so their share is solved with the core.
    utilization = float(os.environ["CORE_UTILIZATION"])
    growth = float(os.environ["CELL_AREA_GROWTH"])
    tap_share = tap_width / (2 * float(os.environ["TAP_DISTANCE"]))
    core_area = (cell_area * (1 + growth) + macro_area * (1 - tap_share)) / (utilization - tap_share)

    # OUTLINE
    # Die and core are both 2:1: the side margins are twice the top and bottom
    # ones. The core's left edge and width sit on the met4 track pitch, its
    # height on whole rows.
    aspect = float(os.environ["ASPECT_RATIO"])
    margin = float(os.environ["DIE_MARGIN"])
    core_height = snap_up(math.sqrt(core_area / aspect), row_height)
    # The outline is fixed since RTL freeze: the sized core is then only a
    # check that the netlist still fits it.
    fixed = os.environ.get("CORE_HEIGHT", "")
    if fixed:
        if core_height > float(fixed) + 1e-6:
            raise SystemExit(f"outline: the cells need a core {core_height:.2f} um high, "
                             f"over the fixed {float(fixed):.2f} um")
        core_height = snap_up(float(fixed), row_height)
    margin_y = snap_up(margin, row_height)
    die_height = core_height + 2 * margin_y
    die_width = aspect * die_height
    core_width = round(aspect * core_height / met4_pitch) * met4_pitch
    margin_left = round((die_width - core_width) / 2 / met4_pitch) * met4_pitch
    if min(margin_left, die_width - core_width - margin_left) < margin:
        raise SystemExit("outline: side margins fall below the die margin")

    die = [0.0, 0.0, die_width, die_height]
    core = [margin_left, margin_y, margin_left + core_width, margin_y + core_height]
    design.evalTclString(
        "initialize_floorplan -site unithd -die_area {%s} -core_area {%s}"
        % (" ".join(f"{v:.3f}" for v in die), " ".join(f"{v:.3f}" for v in core)))
    design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/make_tracks.tcl")

    core_box = block.getCoreArea()
    die_box = block.getDieArea()
    result = {
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "tap_share": round(tap_share, 5),
        "cell_area_growth": growth,
        "fixed_core_height_um": float(fixed) if fixed else None,
        "target_utilization": utilization,
        "die_um": [round(v * to_um, 3) for v in (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())],
        "core_um": [round(v * to_um, 3) for v in (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax())],
        "row_height_um": row_height,
        "site_width_um": site_width,
        "met4_pitch_um": met4_pitch,
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=2)
    print(json.dumps(result, indent=2))
    design.writeDb(args.out)


if __name__ == "__main__":
    main()
