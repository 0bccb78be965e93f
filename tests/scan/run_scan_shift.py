#!/usr/bin/env python3
# ===========================================================================
# run_scan_shift.py  Scan shift simulation of the scan netlists
# ===========================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TIMEOUT = 900

# Netlists in the layout folder. The synthesized netlist holds no chain, since
# the scan flops are swapped in and stitched in the layout.
LAYOUT = "build/nufenen_chip"
NETLISTS = {
    "synth":  "synth.v",
    "placed": "placed.v",
    "final":  "final.v",
}

# Cell models of the kit and the project's SRAM models, whose package comes
# first since the models and the bench refer to it
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = ROOT / "tb" / "sram"
CELL_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
    SRAM / "sram_model_pkg.sv",
    SRAM / "sram_model_check.sv",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM / "RM_IHPSG13_1P_64x64_c2_bm_bist.sv",
    SRAM / "RM_IHPSG13_1P_512x32_c2_bm_bist.sv",
]


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


class RunError(Exception):
    pass


# ---------------------------------------------------------------------------
# Simulator command
# ---------------------------------------------------------------------------

# SIM and SIM_NETLIST_FLAGS come from the environment, else from the make
# include that holds the tool command lines.
def make_variable(name):
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk",
         "--eval", f'print-variable: ; @echo "$({name})"', "print-variable"],
        cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {name} from tools/tools.mk: {result.stderr.strip()}")
    return result.stdout.strip()


def simulator():
    command = os.environ.get("SIM") or make_variable("SIM_CMD")
    flags = os.environ.get("SIM_NETLIST_FLAGS")
    if flags is None:
        flags = make_variable("SIM_NETLIST_FLAGS")
    if not command:
        fail("no simulator command (SIM or SIM_CMD)")
    return shlex.split(command) + shlex.split(flags)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w*\s", re.MULTILINE)
OTHER_REGISTER = re.compile(r"^\s*(sg13g2_df\w*|sg13g2_dl[hl]\w*)\s+(\S+)\s*\(([^;]*)\);", re.MULTILINE)
SPARE_NAME = re.compile(r"^spare_\d+_\d+$")
DRIVEN_OUTPUT = re.compile(r"\.(Q|Q_N)\(\s*[^()\s]")
SCAN_DATA = re.compile(r"\.SCD\(([^()]*)\)")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate)\w*$")


def scan_links(text, index):
    links = list(SCAN_DATA.finditer(text))
    if not 0 <= index < len(links):
        raise RunError(f"no scan data pin number {index} ({len(links)} in the netlist)")
    return links, links[index]


def cut_link(text, index):
    links, link = scan_links(text, index)
    print(f"scan: mutant with the SCD pin of link {index} cut (was {link.group(1).strip()})")
    return text[:link.start()] + ".SCD()" + text[link.end():]


# Scan data pins that a net reaches directly or through buffers
def reached_links(text, links, net):
    nets = [net]
    reached = []
    while nets:
        current = nets.pop()
        reached += [other for other in links if other.group(1).strip() == current]
        for load in re.finditer(rf"\.A\(\s*{re.escape(current)}\s*\)", text):
            cell = text[text.rfind(";", 0, load.start()) + 1:text.find(";", load.end())]
            buffered = re.search(r"\.X\(([^()]*)\)", cell)
            if BUFFER_CELL.match(cell.split()[0]) and buffered:
                nets.append(buffered.group(1).strip())
    return reached


# The flop of the chosen link is bypassed: its successor takes the chosen
# link's net, so the chain is one flop shorter.
def skip_link(text, index):
    links, link = scan_links(text, index)
    cell_start = text.rfind(";", 0, link.start())
    cell_end = text.find(";", link.end())
    output = re.search(r"\.Q\(([^()]*)\)", text[cell_start:cell_end])
    if output is None:
        raise RunError(f"no Q pin beside scan link {index}")
    following = reached_links(text, links, output.group(1).strip())
    if len(following) != 1:
        raise RunError(f"link {index} has no single successor in the chain")
    successor = following[0]
    print(f"scan: mutant with flop {output.group(1).strip()} bypassed")
    return text[:successor.start()] + f".SCD({link.group(1)})" + text[successor.end():]


# The gate_en[0] pad takes the core clock, which must show at the pins
def clock_pin(text, index):
    clock = re.search(r"u_pad_clk\s*\((?:[^;]*?)\.p2c\(([^()]*)\)", text)
    pad = re.search(r"u_pad_gate_en_0\s*\((?:[^;]*?)(\.c2p\([^()]*\))", text)
    if clock is None or pad is None:
        raise RunError("no clk or gate_en[0] pad in the netlist")
    print(f"scan: mutant with the gate_en[0] pad on the core clock {clock.group(1).strip()}")
    return text[:pad.start(1)] + f".c2p({clock.group(1)})" + text[pad.end(1):]


# The first scan flop becomes a plain flop, outside the chain
def plain_flop(text, index):
    flop = SCAN_FLOP.search(text)
    kind = flop.group(0).strip()
    print(f"scan: mutant with a {kind} replaced by sg13g2_dfrbpq_1")
    start = flop.start() + flop.group(0).index(kind)
    return text[:start] + "sg13g2_dfrbpq_1" + text[start + len(kind):]


MUTANTS = {"cut": cut_link, "skip": skip_link, "pin": clock_pin, "plain": plain_flop}


def mutant_verdict(mutant, design, failed):
    if failed:
        print(f"SCAN MUTANT CAUGHT: the {mutant} mutant fails the check on {design}")
        return True
    print(f"SCAN MUTANT MISSED: the check passes on the {mutant} mutant of {design}")
    return False


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def run(design, netlist, out, mutant, link):
    label = f"{design}-{mutant}" if mutant else design
    if not netlist.is_file():
        raise RunError(f"netlist {netlist} missing")
    text = netlist.read_text()
    length = len(SCAN_FLOP.findall(text))
    if length == 0:
        raise RunError(f"no scan flops in {netlist}")

    plusargs = [f"+chain_length={length}"]
    if mutant == "pulse":
        plusargs.append("+reset_pulse")
    elif mutant:
        index = length // 2 if link is None else link
        text = MUTANTS[mutant](text, index)
        netlist = out / f"{label}.v"
        netlist.write_text(text)

    # Every register must be a scan flop, so that the chain length is the
    # count of all registers. Spare flops stay outside the chain and are left
    # out, as long as they drive nothing.
    others = [cell for cell in OTHER_REGISTER.finditer(text)
              if not (SPARE_NAME.match(cell.group(2)) and not DRIVEN_OUTPUT.search(cell.group(3)))]
    spares = len(OTHER_REGISTER.findall(text)) - len(others)
    if spares:
        print(f"scan: {label} {spares} spare flops left out of the chain")
    others = len(others)
    if others:
        print(f"SCAN FAIL {label}: registers that are not scan flops: {others}")
        return mutant_verdict(mutant, design, True) if mutant else False

    files = out / f"{label}.f"
    files.write_text("\n".join(["-DFUNCTIONAL"] + [str(model) for model in CELL_MODELS]
                               + [str(ROOT / "views" / "bondpad_70x70.sv"), str(netlist),
                                  str(HERE / "scan_shift_tb.sv")]) + "\n")
    command = simulator() + ["-f", str(files), "--top", "scan_shift_tb"] + plusargs
    log = out / f"{label}.log"

    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=out, capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise RunError(f"simulation ran over {TIMEOUT} s")
    elapsed = time.monotonic() - start
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)

    output = result.stdout + result.stderr
    lines = [line for line in output.splitlines()
             if line.lower().startswith("scan") or "scan: " in line]
    verdict = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    for line in lines:
        print(line)
    print(f"scan: {label} {elapsed:.1f} s, log {os.path.relpath(log, ROOT)}")

    passed = bool(verdict) and verdict[-1].startswith("SCAN PASS") and result.returncode == 0
    failed = bool(verdict) and verdict[-1].startswith("SCAN FAIL") and result.returncode != 0
    if not passed and not failed:
        print(result.stderr[-2000:])
        raise RunError(f"no verdict from the simulation (exit {result.returncode})")

    if not mutant:
        return passed
    # The reset pulse leaves the chain's data intact; only the assertion may catch it
    if mutant == "pulse" and not re.search(r"scan: rst_n 0 in test mode", output):
        failed = False
    return mutant_verdict(mutant, design, failed)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation")
    parser.add_argument("designs", nargs="*", metavar="DESIGN",
                        help="placed or final (default placed); synth holds no chain")
    parser.add_argument("--layout", default=os.environ.get("NETSIM_LAYOUT", LAYOUT),
                        help=f"folder of the netlists (default NETSIM_LAYOUT, else {LAYOUT})")
    parser.add_argument("--out", default="build/netsim/scan")
    parser.add_argument("--mutant", choices=["cut", "skip", "pin", "plain", "pulse"],
                        help="in a copy, cut a scan link, bypass a flop, put the core clock "
                             "on gate_en[0] or make a flop plain; or pulse rst_n mid-shift; "
                             "passes when the check fails")
    parser.add_argument("--link", type=int, default=None,
                        help="scan data pin of the mutant, in netlist order (default the middle one)")
    args = parser.parse_args()

    designs = args.designs or ["placed"]
    unknown = [design for design in designs if design not in NETLISTS]
    if unknown:
        fail(f"unknown design {', '.join(unknown)}")
    missing = [str(model) for model in CELL_MODELS if not model.is_file()]
    if missing:
        fail(f"cell models missing: {', '.join(missing)}")
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    layout = ROOT / args.layout

    results = []
    for design in designs:
        try:
            passed = run(design, (layout / NETLISTS[design]).resolve(), out, args.mutant, args.link)
            results.append((passed, design))
        except RunError as error:
            print(f"SCAN FAIL {design}: {error}")
            results.append((False, f"{design}: {error}"))

    for passed, name in results:
        if not passed:
            print(f"scan: failed: {name}")
    passes = sum(passed for passed, _ in results)
    print(f"scan: {passes} passed, {len(results) - passes} failed")
    return 0 if passes == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
