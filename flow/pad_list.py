# ============================================================================
# pad_list.py  Pad list of the die from the final DEF
# ============================================================================

import argparse
import re
import subprocess
import sys

EDGES = ["north", "west", "south", "east"]
EXPECTED_PADS = 60

# Sites kept for the current-sense front end of the next revision, counted
# from the southeast corner along each edge
RESERVED = {"south": 3, "east": 3}

# Net, supply and direction of each supply pad
SUPPLY_NETS = {
    "sg13g2_IOPadVdd": ("VDD", "core", "power"),
    "sg13g2_IOPadVss": ("VSS", "core", "ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "IO", "power"),
    "sg13g2_IOPadIOVss": ("IOVSS", "IO", "ground"),
}

BEGIN_MARK = ".. pad-list begin"
END_MARK = ".. pad-list end"


class PadListError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    """Pad sites and ring depth as the layout settings give them."""
    script = (
        f"source {{{path}}}\n"
        "puts \"row_start [expr {$seal_ring_room + $bond_pad_room + $pad_depth}]\"\n"
        "foreach edge {north west south east} {\n"
        "  foreach name $pad_sites($edge) { puts \"site $edge $name\" }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise PadListError(f"settings {path}: {result.stderr.strip()}")

    row_start = None
    sites = {edge: [] for edge in EDGES}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "row_start":
            row_start = float(words[1])
        elif words[0] == "site":
            sites[words[1]].append(words[2])
        else:
            raise PadListError(f"settings {path}: unexpected line '{line}'")
    if row_start is None or any(not sites[edge] for edge in EDGES):
        raise PadListError(f"settings {path}: pad sites or ring depth missing")
    return row_start, sites


def read_lefs(paths):
    """Class and size of every macro."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    """Die area, placed components and the nets of special net headers."""
    units = None
    die = None
    components = {}
    net_of = {}
    section = None
    statement = ""
    in_head = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None

            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)"
                                     r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[plain(name)] = (master, float(x), float(y), orient)
                    statement = ""

            elif section == "SPECIALNETS":
                # The connections of a net come ahead of its first option
                if words[0] == "-":
                    net = plain(words[1])
                    head = line.split(None, 2)[2] if len(words) > 2 else ""
                    in_head = True
                elif in_head:
                    head = line
                else:
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"[+;]", head)[0]):
                    net_of[(plain(instance), pin)] = net
                in_head = not re.search(r"[+;]", head)

    if units is None or die is None:
        raise PadListError(f"DEF {path}: UNITS or DIEAREA missing")
    components = {name: (master, x / units, y / units, orient)
                  for name, (master, x, y, orient) in components.items()}
    return (die[0] / units, die[1] / units), components, net_of


# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

def outline(macros, master, x, y, orient):
    width, height = macros[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def edge_of(box, die):
    x0, y0, x1, y1 = box
    gaps = {"south": y0, "north": die[1] - y1, "west": x0, "east": die[0] - x1}
    return min(gaps, key=gaps.get)


def pad_list(settings, lefs, def_file):
    row_start, sites = read_settings(settings)
    macros = read_lefs(lefs)
    die, components, net_of = read_def(def_file)

    expected = [name for edge in EDGES for name in sites[edge] if name != "-"]
    if len(expected) != EXPECTED_PADS or len(set(expected)) != EXPECTED_PADS:
        raise PadListError(f"settings name {len(set(expected))} pads, expected {EXPECTED_PADS}")

    for edge, count in RESERVED.items():
        nearest = sites[edge][-count:] if edge == "south" else sites[edge][:count]
        if any(name != "-" for name in nearest):
            raise PadListError(f"reserved {edge} sites hold pads: {nearest}")

    pads = {name: entry for name, entry in components.items()
            if entry[0] in macros and macros[entry[0]]["class"].startswith("PAD")
            and not macros[entry[0]]["class"].startswith("PAD SPACER")}
    missing = [name for name in expected if name not in pads]
    if missing:
        raise PadListError(f"pads missing from the DEF: {' '.join(missing)}")
    extra = sorted(set(pads) - set(expected))
    if extra:
        raise PadListError(f"pads in the DEF on no site: {' '.join(extra)}")

    rows = {edge: [] for edge in EDGES}
    pitches = {}
    for edge in EDGES:
        along = die[0] if edge in ("north", "south") else die[1]
        pitch = (along - 2 * row_start) / len(sites[edge])
        pitches[edge] = pitch
        depth = set()
        for index, name in enumerate(sites[edge]):
            centre = row_start + (index + 0.5) * pitch
            if name == "-":
                rows[edge].append({"index": index, "name": None, "centre": centre})
                continue

            master, x, y, orient = pads[name]
            box = outline(macros, master, x, y, orient)
            if edge_of(box, die) != edge:
                raise PadListError(f"pad {name} lies on the {edge_of(box, die)} edge, "
                                   f"expected {edge}")
            middle = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
            if abs(middle - centre) > 1.0:
                raise PadListError(f"pad {name} at {middle:.2f} um, site {index} of {edge} "
                                   f"centred at {centre:.2f} um: site count or pitch is off")

            bond = "IO_BOND_" + name
            if bond not in components:
                raise PadListError(f"bond pad of {name} missing")
            bond_box = outline(macros, *components[bond])
            bond_centre = ((bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2)
            depth.add(round(bond_centre[1] if edge in ("north", "south") else bond_centre[0], 3))

            signal = net_of.get((bond, "pad"))
            if signal is None:
                raise PadListError(f"bond pad of {name} is on no net")
            if master in SUPPLY_NETS:
                net, supply, direction = SUPPLY_NETS[master]
                if signal != net:
                    raise PadListError(f"supply pad {name} ({master}) on net {signal}")
                drive = ""
            else:
                if net_of.get((name, "pad")) != signal:
                    raise PadListError(f"pad {name} and its bond pad are on different nets")
                supply = "IO"
                direction = macros[master]["class"].split()[-1].lower()
                strength = re.search(r"(\d+)mA$", master)
                drive = f"{strength.group(1)} mA" if strength else ""
            rows[edge].append({"index": index, "name": name, "signal": signal, "cell": master,
                               "direction": direction, "drive": drive, "supply": supply,
                               "centre": bond_centre})

        if len(depth) != 1:
            raise PadListError(f"bond pads of the {edge} edge stand at depths {sorted(depth)}")
        depth = depth.pop()
        for row in rows[edge]:
            if row["name"] is None:
                row["centre"] = ((row["centre"], depth) if edge in ("north", "south")
                                 else (depth, row["centre"]))
    return rows, pitches, pads


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def site_name(edge, index):
    return f"{edge[0].upper()}{index + 1}"


def is_reserved(edge, index, count):
    if edge not in RESERVED:
        return False
    return index >= count - RESERVED[edge] if edge == "south" else index < RESERVED[edge]


def render(rows, pitches, pads):
    order = {"north": "west to east", "south": "west to east",
             "west": "south to north", "east": "south to north"}
    kinds = {}
    for edge in EDGES:
        for row in rows[edge]:
            if row["name"] is not None:
                key = (row["cell"], row["direction"], row["drive"], row["supply"])
                kinds[key] = kinds.get(key, 0) + 1
    summary = [[cell, str(count), direction, drive, supply]
               for (cell, direction, drive, supply), count in sorted(kinds.items())]

    text = [
        BEGIN_MARK,
        "",
        ".. Generated by make pad-list from the final DEF. Do not edit by hand.",
        "",
        "The pad list of this section is generated from the final DEF by",
        f"``make pad-list``. The ring holds {len(pads)} pads of the cells below. The core",
        "supply is VDD and VSS, the IO supply IOVDD and IOVSS, and every signal",
        "pad switches on the IO supply.",
        "",
    ]
    text.extend(table(["Pad cell", "Pads", "Direction", "Drive", "Supply"], summary))
    text.extend([
        "",
        "Each edge is listed below. Coordinates are the bond-pad centre in",
        "microns from the die origin. For an empty site they are the centre of",
        "the site at the depth of that edge's bond pads.",
        "",
    ])
    header = ["Site", "Signal", "Pad cell", "Direction", "Drive", "Supply", "x (um)", "y (um)"]
    for edge in EDGES:
        body = []
        for row in rows[edge]:
            x, y = row["centre"]
            if row["name"] is None:
                state = "(reserved)" if is_reserved(edge, row["index"], len(rows[edge])) else "(empty)"
                body.append([site_name(edge, row["index"]), state, "I/O filler", "", "", "",
                             f"{x:.2f}", f"{y:.2f}"])
            else:
                body.append([site_name(edge, row["index"]), row["signal"], row["cell"],
                             row["direction"], row["drive"], row["supply"], f"{x:.2f}", f"{y:.2f}"])
        text.append(f"The {edge} edge has {len(rows[edge])} sites at a pitch of "
                    f"{pitches[edge]:.2f} um, listed {order[edge]}.")
        text.append("")
        text.extend(table(header, body))
        text.append("")

    reserved = []
    for edge in ("south", "east"):
        for row in rows[edge]:
            if row["name"] is None and is_reserved(edge, row["index"], len(rows[edge])):
                x, y = row["centre"]
                reserved.append([site_name(edge, row["index"]), edge, f"{x:.2f}", f"{y:.2f}"])
    text.append("The six sites kept for the current-sense front end of the next")
    text.append("revision are listed below. They face the keep-out and hold I/O filler.")
    text.append("")
    text.extend(table(["Site", "Edge", "x (um)", "y (um)"], reserved))
    text.append("")
    text.append(END_MARK)
    return text


def write_between_marks(path, text):
    with open(path) as doc:
        lines = doc.read().split("\n")
    try:
        begin = lines.index(BEGIN_MARK)
        end = lines.index(END_MARK, begin)
    except ValueError:
        raise PadListError(f"{path}: marks '{BEGIN_MARK}' and '{END_MARK}' not found")
    lines[begin:end + 1] = text
    with open(path, "w") as doc:
        doc.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="pad list of the die from the final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--doc", help="document whose marked part takes the list; "
                                      "standard output without it")
    args = parser.parse_args()

    try:
        rows, pitches, pads = pad_list(args.settings, args.lef, args.def_file)
        text = render(rows, pitches, pads)
        if args.doc:
            write_between_marks(args.doc, text)
            print(f"pad list: {len(pads)} pads, "
                  f"{sum(len(rows[edge]) for edge in EDGES)} sites, written to {args.doc}")
        else:
            print("\n".join(text))
    except (OSError, PadListError) as error:
        print(f"pad list: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
