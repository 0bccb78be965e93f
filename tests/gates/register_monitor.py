#!/usr/bin/env python3
# ===========================================================================
# register_monitor.py  Load and clock-gate monitor for the flat RTL
# ===========================================================================

# Reads the design as elaborated and flattened from the RTL (one always
# block per register or memory write port) and writes a copy whose top
# module also holds, for every register:
#   - a load term, true at a clock edge where the register would take a
#     value other than its own (plain and reset registers: next value
#     differs; memories: a write enable with data that differs),
#   - a count of those edges inside the window that the plusargs give,
#   - for a register behind a clock gate, an error at every edge of the
#     gate's source clock where the gate is closed and the register would
#     have loaded had its clock run.

import argparse
import fnmatch
import re
import sys
from collections import OrderedDict
from pathlib import Path

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


DECLARED = set()


def fail(message):
    print(f"MONITOR FAIL {message}")
    sys.exit(1)


def base_name(target):
    name = re.match(NAME, target.strip()).group(0)
    return name


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ---------------------------------------------------------------------------
# Parse
# ---------------------------------------------------------------------------

def parse(text):
    lines = text.split("\n")
    top_start = None
    top_end = None
    for index, line in enumerate(lines):
        if line.startswith("module nufenen_chip("):
            top_start = index
        elif top_start is not None and top_end is None and line.startswith("endmodule"):
            top_end = index
    if top_start is None or top_end is None:
        fail("no module nufenen_chip in the flat design")

    widths = {}
    for line in lines[top_start:top_end]:
        match = re.match(rf"\s*reg\s+(?:\[(\d+):(\d+)\]\s+)?({NAME})\s*(?:\[(\d+):(\d+)\])?\s*;", line)
        if match:
            width = abs(int(match[1]) - int(match[2])) + 1 if match[1] else 1
            depth = abs(int(match[4]) - int(match[5])) + 1 if match[4] else 1
            widths[match[3]] = width * depth
        match = re.match(rf"\s*(?:reg|wire)\s+(?:signed\s+)?(?:\[\d+:\d+\]\s+)?({NAME})", line)
        if match:
            DECLARED.add(match[1])

    gates = {}
    text_top = "\n".join(lines[top_start:top_end])
    for match in re.finditer(rf"sg13g2_slgcp_1\s+({NAME})\s*\((.*?)\);", text_top, re.DOTALL):
        pins = dict(re.findall(rf"\.(\w+)\(\s*([^()]*?)\s*\)", match[2]))
        for pin in ("CLK", "GATE", "GCLK", "SCE"):
            if pin not in pins:
                fail(f"clock gate {match[1]} has no {pin} connection")
        gates[pins["GCLK"].strip()] = {"name": match[1], "clk": pins["CLK"].strip(),
                                       "gate": pins["GATE"].strip(), "sce": pins["SCE"].strip()}

    registers = OrderedDict()
    index = top_start
    unread = 0
    while index < top_end:
        line = lines[index].strip()
        header = re.match(rf"always @\(posedge ({NAME})\s*(?:,\s*negedge ({NAME})\s*)?\)\s*(begin)?$", line)
        if not header:
            if line.startswith("always"):
                unread += 1
            index += 1
            continue
        clock = header[1]
        body = []
        index += 1
        if header[3]:
            while lines[index].strip() != "end":
                body.append(lines[index].strip())
                index += 1
            index += 1
        else:
            body.append(lines[index].strip())
            index += 1
            if lines[index].strip().startswith("else"):
                body.append(lines[index].strip())
                index += 1

        terms = []
        condition = None
        for statement in body:
            if statement.startswith("assert") or statement in ("begin", "end") \
                    or re.match(r"if \(.*\) begin$", statement):
                continue
            guard = re.match(r"if \((.*)\)$", statement)
            reset = re.match(r"if \(!.*\)\s*(.*)<=.*;$", statement)
            otherwise = re.match(r"else\s+(.*)<=\s*(.*);$", statement)
            assignment = re.match(r"(.*)<=\s*(.*);$", statement)
            if guard and not header[2]:
                condition = guard[1]
            elif header[2] and reset and len(body) == 2:
                continue
            elif otherwise:
                terms.append((otherwise[1].strip(), f"(({otherwise[1].strip()} ) != ({otherwise[2].strip()} ))"))
            elif assignment and condition is not None:
                terms.append((assignment[1].strip(),
                              f"(({condition} ) && (({assignment[1].strip()} ) != ({assignment[2].strip()} )))"))
                condition = None
            elif assignment and not header[2] and not header[3]:
                terms.append((assignment[1].strip(), f"(({assignment[1].strip()} ) != ({assignment[2].strip()} ))"))
            else:
                print(f"MONITOR unread statement: {statement}")
                unread += 1
        for target, term in terms:
            name = base_name(target)
            entry = registers.setdefault(name, {"clock": clock, "terms": []})
            if entry["clock"] != clock:
                fail(f"register {plain(name)} is written on two clocks")
            entry["terms"].append(term)
    if unread:
        fail(f"{unread} always blocks or statements of the flat design could not be read")
    return lines, top_end, widths, gates, registers


# ---------------------------------------------------------------------------
# Write
# ---------------------------------------------------------------------------

def read_qualifiers(path):
    qualifiers = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3:
            fail(f"{path}:{number}: a row needs a register, a qualifier and a reason")
        qualifiers.append({"pattern": fields[0], "qualifier": fields[1], "reason": fields[2], "used": 0})
    return qualifiers


def flat_signal(instance, local):
    match = re.match(r"([A-Za-z_]\w*)(\[\d+\])?$", local)
    if not match:
        fail(f"qualifier {local} is not a register name with an optional bit")
    return f"\\{instance}.{match[1]} {match[2] or ''}"


def qualifier_of(name, qualifiers, widths):
    for entry in qualifiers:
        if fnmatch.fnmatchcase(plain(name), entry["pattern"]):
            entry["used"] += 1
            instance = plain(name).rsplit(".", 1)[0]
            signal = flat_signal(instance, entry["qualifier"])
            if signal.split(" ")[0] not in DECLARED:
                fail(f"qualifier {entry['qualifier']} of {plain(name)} is no register of its instance")
            return signal
    return None


def monitor(widths, gates, registers, qualifiers):
    out = ["", "  // Register load monitor"]
    out.append("  real monitor_from_ns;")
    out.append("  real monitor_to_ns;")
    out.append("  initial begin")
    out.append("    if (!$value$plusargs(\"window_from_ns=%f\", monitor_from_ns)) monitor_from_ns = 0.0;")
    out.append("    if (!$value$plusargs(\"window_to_ns=%f\", monitor_to_ns)) monitor_to_ns = 1.0e12;")
    out.append("  end")
    out.append("  integer gate_misses = 0;")

    clocks = OrderedDict()
    for name, entry in registers.items():
        clocks.setdefault(entry["clock"], [])
        clocks[entry["clock"]].append(name)

    finals = []
    for number, (clock, names) in enumerate(clocks.items()):
        out.append(f"  integer clock_edges_{number} = 0;")
        out.append(f"  always @(posedge {clock} ) if (($realtime >= monitor_from_ns) && ($realtime < monitor_to_ns)) clock_edges_{number} = clock_edges_{number} + 1;")
        gate = gates.get(clock)
        for item, name in enumerate(names):
            signal = f"monitor_load_{number}_{item}"
            counter = f"monitor_count_{number}_{item}"
            out.append(f"  wire {signal} = " + " || ".join(registers[name]["terms"]) + ";")
            out.append(f"  integer {counter} = 0;")
            out.append(f"  always @(posedge {clock} ) if (($realtime >= monitor_from_ns) && ($realtime < monitor_to_ns) && ({signal} === 1'b1)) {counter} = {counter} + 1;")
            finals.append(f"    $display(\"LOADS %0s %0d %0s %0d %0d\", \"{plain(name)}\", {widths.get(name, 0)}, "
                          f"\"{plain(clock)}\", {counter}, clock_edges_{number});")
            if gate:
                # The gate latch holds GATE | SCE from the low phase, so these
                # values at the rising edge of its source clock are the ones
                # that it passed or stopped.
                misses = f"monitor_miss_{number}_{item}"
                first = f"monitor_first_{number}_{item}"
                out.append(f"  integer {misses} = 0;")
                out.append(f"  realtime {first} = 0.0;")
                qualifier = qualifier_of(name, qualifiers, widths)
                valid = f" && ({qualifier} ) === 1'b1" if qualifier else ""
                out.append(f"  always @(posedge {gate['clk']} ) if ((({gate['gate']} ) | ({gate['sce']} )) === 1'b0 "
                           f"&& {signal} === 1'b1{valid}) begin")
                out.append(f"    if ({misses} == 0) {first} = $realtime;")
                out.append(f"    {misses} = {misses} + 1;")
                out.append("    gate_misses = gate_misses + 1;")
                out.append("  end")
                finals.append(f"    if ({misses} != 0) $display(\"GATE MISS %0s closed while %0s loads: %0d edges, "
                              f"the first at %0.1f ns\", \"{plain(gate['name'])}\", \"{plain(name)}\", {misses}, {first});")
    out.append("  final begin")
    out.extend(finals)
    gated = sum(1 for entry in registers.values() if entry["clock"] in gates)
    for clock, gate in gates.items():
        bits = sum(widths[name] for name, entry in registers.items() if entry["clock"] == clock)
        out.append(f"    $display(\"GATE {plain(gate['name'])} {bits} bits\");")
    out.append(f"    $display(\"GATED REGISTERS {gated} GATES {len(gates)}\");")
    out.append("    if (gate_misses == 0) $display(\"GATE CHECK PASS\");")
    out.append("    else $display(\"GATE CHECK FAIL %0d edges\", gate_misses);")
    out.append("  end")
    return out


def main():
    parser = argparse.ArgumentParser(description="Load and clock-gate monitor for the flat RTL")
    parser.add_argument("flat", help="flat design written from the elaborated RTL")
    parser.add_argument("output", help="the design with the monitor inside its top module")
    parser.add_argument("--qualifiers", help="data registers checked only while a valid register is set")
    args = parser.parse_args()
    qualifiers = read_qualifiers(args.qualifiers) if args.qualifiers else []

    text = Path(args.flat).read_text()
    lines, top_end, widths, gates, registers = parse(text)
    if not registers:
        fail("no register found")
    missing = [plain(name) for name in registers if name not in widths]
    if missing:
        fail(f"no declaration for {', '.join(missing[:5])}")
    for clock, gate in gates.items():
        if not any(entry["clock"] == clock for entry in registers.values()):
            fail(f"clock gate {plain(gate['name'])} drives no register")
    lines[top_end:top_end] = monitor(widths, gates, registers, qualifiers)
    unused = [entry["pattern"] for entry in qualifiers if not entry["used"]]
    if unused:
        fail(f"qualifier rows match no gated register: {', '.join(unused)}")
    Path(args.output).write_text("\n".join(lines))
    print(f"MONITOR {len(registers)} registers, {sum(widths[name] for name in registers)} bits, "
          f"{len(gates)} clock gates")


if __name__ == "__main__":
    main()
