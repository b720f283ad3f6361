"""Draw a placed or routed level from its DEF and LEF files into a PNG."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

# instance classes: name test, fill colour, stipple (0 solid, 1 hollow)
CLASSES = [
    ("slice", lambda name: name == "lcu_slice", 0x8fb3d9, 0),
    ("bank", lambda name: name.startswith("fakeram_"), 0xd98f3f, 0),
    ("staging", lambda name: name.startswith("fakeram7_"), 0xb04040, 0),
    ("tap", lambda name: name.startswith(("TAPCELL", "FILLER", "DECAP")), 0xffffff, 1),
    ("cells", lambda name: True, 0x707070, 0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    options.lefdef_config = config
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    # one layer a class, filled with the instances' outlines
    drawing = db.Layout()
    drawing.dbu = source.dbu
    canvas = drawing.create_cell("floorplan")
    layers = {}
    for number, (label, _, _, _) in enumerate(CLASSES):
        layers[label] = drawing.layer(number + 1, 0)
    outline = drawing.layer(100, 0)
    canvas.shapes(outline).insert(top.bbox())
    for instance in top.each_inst():
        name = source.cell(instance.cell_index).name
        if name.startswith("VIA"):
            continue
        for label, matches, _, _ in CLASSES:
            if matches(name):
                if label != "tap":
                    canvas.shapes(layers[label]).insert(instance.bbox())
                break

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(drawing)
    view.cellview(index).cell_name = "floorplan"
    for number, (label, _, colour, stipple) in enumerate(CLASSES):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = stipple
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = f"100/0@{index + 1}"
    node.frame_color = 0x000000
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
