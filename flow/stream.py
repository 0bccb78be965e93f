# ============================================================================
# stream.py  GDS of the die with cell layouts and fill
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Fill rules
# ----------------------------------------------------------------------------

FILL_DATATYPE = 22

# Leaf cells of the SRAM layouts that hold no shapes of their own
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|"
                           r"LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# Metal fill: GDS layer, square tile, pitch, clearance to drawn shapes (um).
# Small tiles reach into the gaps between routes. Metal1 and Metal2, which
# the routes use least, get denser tiles (59 and 66 %) than the other layers
# (about 40 %), so that each comes near 35 % over the die.
METAL_FILL = [
    ("Metal1", 8, 1.0, 1.3, 0.45),
    ("Metal2", 10, 1.1, 1.35, 0.45),
    ("Metal3", 30, 1.0, 1.6, 0.5),
    ("Metal4", 50, 1.0, 1.6, 0.5),
    ("Metal5", 67, 1.0, 1.6, 0.5),
    ("TopMetal1", 126, 4.0, 6.5, 2.5),
    ("TopMetal2", 134, 4.0, 6.5, 2.5),
]

ACTIV = 1
GATPOLY = 5

# Activ and GatPoly fill stay outside every cell outline, since no device
# layer may lie over a cell, widened by the largest front-end clearance of
# the fill rules (1.1 um to GatPoly, Cont, NWell and the implants).
FRONT_CLEARANCE = 1.2

# Activ and GatPoly fill take turns in square blocks like a checkerboard, so
# that both reach their density without meeting each other's 1.1 um
# clearance.
FRONT_FILL_BLOCK = 20.0
ACTIV_TILE, ACTIV_PITCH = 3.0, 3.5
GATPOLY_TILE, GATPOLY_PITCH = 2.0, 2.5


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--map", required=True)
    parser.add_argument("--keepout", type=float, nargs=4, default=None,
                        metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--edge", type=float, default=70.0,
                        help="band along the die edge kept free for the seal ring")
    parser.add_argument("--no-fill", action="store_true")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


# Layers are read hierarchically, which keeps sizing and booleans over the
# whole die to seconds
SHAPE_STORE = db.DeepShapeStore()


def region_of(layout, top, layer, datatypes=(0, 2)):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), SHAPE_STORE)
    return region


def fill_cell(layout, name, layer, tile, pitch):
    cell = layout.create_cell(name)
    index = layout.layer(layer, FILL_DATATYPE)
    size = int(round(tile / layout.dbu))
    margin = (int(round(pitch / layout.dbu)) - size) // 2
    cell.shapes(index).insert(db.Box(margin, margin, margin + size, margin + size))
    return cell


def fill(top, cell, area, pitch, dbu):
    """Tiles the area with the cell, in passes on shifted grids until the
    leftover pieces are too small for a tile."""
    step = int(round(pitch / dbu))
    top.fill_region_multi(area, cell.cell_index(), db.Box(0, 0, step, step),
                          db.Vector(step, 0), db.Vector(0, step), db.Vector(0, 0))
    return cell


def report_density(layout, top, name, layer, die):
    """Prints the layer's share of the die, drawn and fill together."""
    area = region_of(layout, top, layer, (0, FILL_DATATYPE)).merged().area()
    print(f"density {name}: {100.0 * area / die.area():.1f} %")


def main():
    args = parse_arguments()

    # ------------------------------------------------------------------------
    # DEF with LEF views, then the cells' own layouts
    # ------------------------------------------------------------------------

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    dbu = layout.dbu

    # The LEF views of the cells are emptied, and the cells' GDS fills them
    # by name. Via cells stay as the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # The libraries bring all their cells, and those the die does not use
    # would stand as extra top cells
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and cell.cell_index() != top.cell_index()
             and not EMPTY_ALLOWED.match(cell.name)]
    if empty:
        sys.exit(f"cells without layout: {', '.join(sorted(empty)[:10])}")

    if args.no_fill:
        layout.write(args.output)
        return

    # ------------------------------------------------------------------------
    # Fill area
    # ------------------------------------------------------------------------

    die = top.bbox()
    edge = int(round(args.edge / dbu))
    inside = db.Region(die.enlarged(-edge, -edge))
    if args.keepout:
        x0, y0, x1, y1 = [int(round(value / dbu)) for value in args.keepout]
        inside -= db.Region(db.Box(x0, y0, x1, y1))

    outlines = db.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA"):
            outlines.insert(instance.bbox())
    outlines.merge()

    # ------------------------------------------------------------------------
    # Metal fill
    # ------------------------------------------------------------------------

    # Metal fill stays off the SRAMs and pads, whose layouts are dense and
    # which are checked as black boxes at their pins.
    blocks = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("RM_IHPSG13") or name.startswith("sg13g2_IOPad") \
                or name.startswith("sg13g2_Corner") or name.startswith("bondpad"):
            blocks.insert(instance.bbox())
    blocks.merge()

    for name, layer, tile, pitch, clearance in METAL_FILL:
        drawn = region_of(layout, top, layer, (0, 2, 4))
        area = inside - blocks - drawn.sized(int(round(clearance / dbu)))
        fill(top, fill_cell(layout, f"fill_{name}", layer, tile, pitch), area, pitch, dbu)
        report_density(layout, top, name, layer, die)

    # ------------------------------------------------------------------------
    # Activ and GatPoly fill
    # ------------------------------------------------------------------------

    area = inside - outlines.sized(int(round(FRONT_CLEARANCE / dbu)))

    block = int(round(FRONT_FILL_BLOCK / dbu))
    activ_blocks = db.Region()
    poly_blocks = db.Region()
    for column in range(die.left // block, die.right // block + 1):
        for row in range(die.bottom // block, die.top // block + 1):
            box = db.Box(column * block, row * block, (column + 1) * block, (row + 1) * block)
            if (column + row) % 2 == 1:
                poly_blocks.insert(box)
            else:
                activ_blocks.insert(box)
    margin = int(round(0.6 / dbu))
    activ_area = area & activ_blocks.sized(-margin)
    poly_area = area & poly_blocks.sized(-margin)

    fill(top, fill_cell(layout, "fill_Activ", ACTIV, ACTIV_TILE, ACTIV_PITCH),
         activ_area, ACTIV_PITCH, dbu)
    report_density(layout, top, "Activ", ACTIV, die)
    fill(top, fill_cell(layout, "fill_GatPoly", GATPOLY, GATPOLY_TILE, GATPOLY_PITCH),
         poly_area, GATPOLY_PITCH, dbu)
    report_density(layout, top, "GatPoly", GATPOLY, die)

    layout.write(args.output)


if __name__ == "__main__":
    main()
