# ============================================================================
# area_classes.py  Standard-cell area by class and by stage
# ============================================================================
import argparse
import re
import sys
from collections import Counter

from picture_units import UNITS, assign_units, read_def, read_lefs

# Classes by master, then by the names that the flow's stages give cells
MASTER_CLASSES = [
    ("fill",          re.compile(r"sg13g2_fill_")),
    ("decap",         re.compile(r"sg13g2_decap_")),
    ("antenna diode", re.compile(r"sg13g2_antenna")),
]
NAME_CLASSES = [
    ("spare",            re.compile(r"spare_")),
    ("clock tree",       re.compile(r"(clkbuf_|port_clkbuf_|port_\d+_rep_|port_\d+_late_|sram_|clock_slew_eco)")),
    ("hold buffer",      re.compile(r"hold\d")),
    ("pad buffer",       re.compile(r"pad_buffer\d")),
    ("fanout tree",      re.compile(r"tree_buffer\d")),
    ("repair buffer",    re.compile(r"(rebuffer|fanout|load_slew|max_length|max_cap|wire|split)\d")),
]
CELL_CLASSES = [
    ("clock gate",  re.compile(r"sg13g2_s?lgcp_")),
    ("flip-flop",   re.compile(r"sg13g2_s?dfrbp")),
    ("tie cell",    re.compile(r"sg13g2_tie(lo|hi)")),
]
# Classes that the sign-off's cell area leaves out
NOT_COUNTED = {"fill", "decap"}


def cell_class(name, master):
    for title, pattern in MASTER_CLASSES:
        if pattern.match(master):
            return title
    for title, pattern in NAME_CLASSES:
        if pattern.match(name):
            return title
    for title, pattern in CELL_CLASSES:
        if pattern.match(master):
            return title
    return "logic"


def component_names(path):
    """Names of the placed components of a DEF, without reading its nets."""
    names = set()
    section = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = re.match(r"\s*-\s+(\S+)\s", line)
                if match:
                    names.add(match.group(1).replace("\\", ""))
    if not names:
        sys.exit(f"area classes: no components in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description="standard-cell area by class and by stage")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", action="append", nargs=2, metavar=("NAME", "DEF"), default=[],
                        help="earlier stages in flow order, for the stage that added each cell")
    args = parser.parse_args()

    sizes, lef_classes = read_lefs(args.lef)
    _, _, _, components, nets = read_def(args.def_file)
    stages = [(name, component_names(path)) for name, path in args.stage]

    area = {}
    kind = {}
    for name, (master, *_) in components.items():
        if not lef_classes.get(master, "").startswith("CORE"):
            continue
        if master not in sizes:
            sys.exit(f"area classes: no LEF size for {master}")
        width, height = sizes[master]
        area[name] = width * height
        kind[name] = cell_class(name, master)

    # Stage that first holds each cell, for the cells that repair added
    first = {}
    for name in area:
        first[name] = "final"
        for stage, names in stages:
            if name in names:
                first[name] = stage
                break

    # Registers keep their unit's path, and logic takes the unit of its
    # neighbours, as in the picture of the units
    labels, _ = assign_units({name for name, title in kind.items() if title not in NOT_COUNTED}, nets)

    totals = Counter()
    counts = Counter()
    for name, title in kind.items():
        if title == "repair buffer":
            key = f"repair buffer, {first[name]}"
        elif title == "logic":
            unit = labels.get(name)
            key = f"logic, {UNITS[unit][0] if unit is not None else 'unassigned'}"
        else:
            key = title
        totals[key] += area[name]
        counts[key] += 1

    counted = sum(value for key, value in totals.items() if key not in NOT_COUNTED)
    print(f"{'Class':<38} {'Cells':>7} {'Area um2':>11} {'Share':>7}")
    for key in sorted(totals, key=lambda key: (key in NOT_COUNTED, key)):
        if key == "fill":
            continue
        share = "" if key in NOT_COUNTED else f"{100.0 * totals[key] / counted:6.1f}%"
        print(f"{key:<38} {counts[key]:7d} {totals[key]:11.1f} {share:>7}")
    cells = sum(counts[key] for key in counts if key not in NOT_COUNTED)
    print(f"{'cell area (no fill or decap)':<38} {cells:7d} {counted:11.1f}")


if __name__ == "__main__":
    main()
