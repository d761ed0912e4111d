import os
import sys

import pya

# LAYERS
# Obstructions on met1 to met3 cover the whole block and would hide the
# bands, so only met4 obstructions, pins and the outline are drawn.
DRAWN = [
    ("OUTLINE", "#000000", "#000000", 1),
    ("met4.OBS", "#9aa5b1", "#5d6d7e", 0),
    ("met5.PIN", "#d35400", "#d35400", 0),
    ("met2.PIN", "#1f618d", "#1f618d", 0),
    ("met3.PIN", "#1e8449", "#1e8449", 0),
]
WIDTH = 1600
HEIGHT = 860


def fail(message):
    print(f"handoff_picture: {message}")
    sys.stdout.flush()
    os._exit(1)


def main():
    lef = globals().get("lef")
    out = globals().get("out")
    if not lef or not out:
        fail("needs -rd lef=... -rd out=...")
    if not os.path.isfile(lef):
        fail(f"cannot read {lef}")

    options = pya.LoadLayoutOptions()
    options.lefdef_config = pya.LEFDEFReaderConfiguration()
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(lef, options, False)
    layout = view.cellview(index).layout()
    names = {layout.get_info(i).name: layout.get_info(i) for i in layout.layer_indexes()}
    missing = [name for name, *_ in DRAWN if name not in names]
    if missing:
        fail(f"{lef} has no layer {', '.join(missing)}")

    view.clear_layers()
    for name, fill, frame, hollow in DRAWN:
        node = pya.LayerPropertiesNode()
        info = names[name]
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.name = name
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 1 if hollow else 0
        node.width = 2 if hollow else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, WIDTH, HEIGHT)
    if not os.path.isfile(out) or os.path.getsize(out) == 0:
        fail(f"no image written to {out}")
    top = layout.top_cell()
    print(f"handoff_picture: {out} from {lef}, top cell {top.name} {top.dbbox()}")


try:
    main()
except Exception as error:
    fail(f"{type(error).__name__}: {error}")
sys.stdout.flush()
os._exit(0)
