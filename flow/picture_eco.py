# ============================================================================
# picture_eco.py  Picture of an ECO: rerouted nets and used spares
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Routing layers of the map, as layer and datatype
ROUTING = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0)]
NET_LAYER = (1000, 0)
SPARE_LAYER = (1001, 0)
REGISTER_LAYER = (1002, 0)

# Marks around cells, in microns, so that a cell stays visible at 3 um a pixel
SPARE_MARK = 12.0
REGISTER_MARK = 5.0


def changes(path):
    nets, spares, registers = set(), set(), set()
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "net":
            nets.add(words[1])
        elif words[0] in ("feeder", "trunk", "leaf", "pulse", "mask"):
            spares.add(next(word for word in words if re.match(r"spare_\d+_\d+$", word)))
        elif words[0] == "register":
            registers.add(words[1])
    return nets, spares, registers


def main():
    parser = argparse.ArgumentParser(description="picture of an ECO on its routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    nets, spares, registers = changes(args.changes)
    if not nets or not spares:
        raise SystemExit(f"no rerouted nets or used spares in {args.changes}")

    options = db.LoadLayoutOptions()
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.net_property_name = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    dbu = layout.dbu

    # Wires of the rerouted nets, vias aside
    net_layer = layout.layer(*NET_LAYER)
    found = set()
    for layer, datatype in ROUTING:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            name = shape.property(1)
            if name is not None and str(name) in nets:
                top.shapes(net_layer).insert(shape)
                found.add(str(name))

    # Used spares and moved registers as marks at their DEF origins, since
    # the cells' own outlines are not read
    spare_layer = layout.layer(*SPARE_LAYER)
    register_layer = layout.layer(*REGISTER_LAYER)
    marked = set()
    placed = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    for line in open(args.def_file):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = placed.match(line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        for wanted, layer, size in ((spares, spare_layer, SPARE_MARK), (registers, register_layer, REGISTER_MARK)):
            if name in wanted:
                x = int(match.group(2)) / units
                y = int(match.group(3)) / units
                top.shapes(layer).insert(db.DBox(x - size, y - size, x + size, y + size).to_itype(dbu))
                marked.add(name)
    missing = (spares | registers) - marked
    if missing or not found:
        raise SystemExit(f"not found in the DEF: {len(missing)} cells, {len(nets) - len(found)} nets")

    view = lay.LayoutView()
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "false")
    cellview = view.create_layout(True)
    view.cellview(cellview).layout().assign(layout)
    view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
    view.max_hier()
    view.clear_layers()

    def show(source, color, dither, frame=None):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = color
        node.frame_color = color if frame is None else frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    # Die and macros dim, routing dimmer, the change bright
    show("189/0@1", 0x303030, 1, 0x707070)
    for layer, datatype in ROUTING[1:]:
        show(f"{layer}/{datatype}@1", 0x282828, 0)
    show(f"{NET_LAYER[0]}/{NET_LAYER[1]}@1", 0xffe000, 0)
    show(f"{REGISTER_LAYER[0]}/{REGISTER_LAYER[1]}@1", 0x20c0ff, 0)
    show(f"{SPARE_LAYER[0]}/{SPARE_LAYER[1]}@1", 0xff2020, 0)

    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.output, args.width, height)
    print(f"picture: {len(found)} nets, {len(spares)} spares, {len(registers)} registers")


if __name__ == "__main__":
    main()
