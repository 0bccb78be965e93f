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

# Metal fill: GDS layer, fill space, clearance to drawn shapes and square
# tile sizes, largest first (um). Each tile is centred in a box one space
# wider, so that tiles of every pass and size keep the fill space, and the
# drawn shapes see the clearance plus half the space. Metal1 and Metal2,
# which the routes leave least room on, take a large tile where it fits and
# a 1 um tile in the gaps left over, to stay above 35 % over the die.
# Metal3 and Metal5 are denser than Metal4, because 800 um windows over the
# SRAMs and the keep-out fell short of 25 % with the wider spacing (Metal5
# twice, over the west column and over the table island). Both also take
# a 1.6 um tile where it fits, since with 1 um tiles alone the window over
# the table island fell short on Metal3 once the clock-gated banks moved
# its routes (run r14), and the window over u_calib and u_loop1 on Metal5
# (24.986 %) once the area recovery took out repair buffers (run r21).
METAL_FILL = [
    # name        layer  space  clearance  tiles
    ("Metal1",        8, 0.42,  0.45,      (1.6, 1.0)),
    ("Metal2",       10, 0.42,  0.45,      (2.4, 1.0)),
    ("Metal3",       30, 0.44,  0.45,      (1.6, 1.0)),
    ("Metal4",       50, 0.6,   0.5,       (1.0,)),
    ("Metal5",       67, 0.44,  0.45,      (1.6, 1.0)),
    ("TopMetal1",   126, 3.0,   2.5,       (5.0,)),
    ("TopMetal2",   134, 3.0,   2.5,       (5.0,)),
]

ACTIV = 1
GATPOLY = 5

# Activ and GatPoly fill stay outside every cell outline, since no device
# layer may lie over a cell, widened by the largest front-end clearance of
# the fill rules (1.1 um to GatPoly, Cont, NWell and the implants).
FRONT_CLEARANCE = 1.2

# Activ and GatPoly fill share one tile, a GatPoly square over an Activ
# square, as the kit's own fill does. GatPoly overhangs Activ by 0.3 um on
# every side (end cap of at least 0.18 um) and both keep their own spacing
# (0.42 um and 0.8 um) at the tile pitch.
FRONT_PITCH = 5.0
ACTIV_TILE = 3.6
GATPOLY_TILE = 4.2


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


def fill_cell(layout, name, layer, size, space):
    """Makes a cell of one square tile, centred in the box that the fill
    places, which is one space larger."""
    cell = layout.create_cell(name)
    margin = int(round(space / layout.dbu / 2))
    size = int(round(size / layout.dbu))
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(
        db.Box(margin, margin, margin + size, margin + size))
    return cell, db.Box(0, 0, size + 2 * margin, size + 2 * margin)


def fill(top, cell, box, area):
    """Tiles the area with the cell, in passes on shifted grids until the
    leftover pieces are too small for a tile, and returns the leftover."""
    remaining = db.Region()
    top.fill_region_multi(area, cell.cell_index(), box, db.Vector(box.width(), 0),
                          db.Vector(0, box.height()), db.Vector(0, 0), remaining)
    return remaining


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

    for name, layer, space, clearance, tiles in METAL_FILL:
        drawn = region_of(layout, top, layer, (0, 2, 4))
        area = inside - blocks - drawn.sized(int(round(clearance / dbu)))
        for size in tiles:
            cell, box = fill_cell(layout, f"fill_{name}_{size:g}", layer, size, space)
            area = fill(top, cell, box, area)
        report_density(layout, top, name, layer, die)

    # ------------------------------------------------------------------------
    # Activ and GatPoly fill
    # ------------------------------------------------------------------------

    area = inside - outlines.sized(int(round(FRONT_CLEARANCE / dbu)))

    cell = layout.create_cell("fill_ActivGatPoly")
    for layer, tile in ((ACTIV, ACTIV_TILE), (GATPOLY, GATPOLY_TILE)):
        size = int(round(tile / dbu))
        margin = (int(round(FRONT_PITCH / dbu)) - size) // 2
        cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(
            db.Box(margin, margin, margin + size, margin + size))
    pitch = int(round(FRONT_PITCH / dbu))
    fill(top, cell, db.Box(0, 0, pitch, pitch), area)
    report_density(layout, top, "Activ", ACTIV, die)
    report_density(layout, top, "GatPoly", GATPOLY, die)

    layout.write(args.output)


if __name__ == "__main__":
    main()
