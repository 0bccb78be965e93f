# ============================================================================
# picture_routed.py  Picture of the routed die, signal layers only
# ============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay

# Layers drawn: cell outlines from Metal1 would bury the picture, and the
# top metals carry only supply, so the signal layers Metal2 to Metal5 are
# shown over the macro and pad outlines.
SHOWN = [
    ("Metal2", 10, 0, "#2060ff"),
    ("Metal3", 30, 0, "#20c040"),
    ("Metal4", 50, 0, "#ff9020"),
    ("Metal5", 67, 0, "#e02020"),
]


def main():
    parser = argparse.ArgumentParser(description="picture of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    view = lay.LayoutView()
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.clear_layers()

    outline = lay.LayerPropertiesNode()
    outline.source = "189/0@1"
    outline.frame_color = 0x909090
    outline.fill_color = 0x202020
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)

    for name, layer, datatype, color in SHOWN:
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)

    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
