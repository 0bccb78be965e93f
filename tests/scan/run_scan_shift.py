#!/usr/bin/env python3
# ===========================================================================
# run_scan_shift.py  Scan shift simulation of the scan netlist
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

CELL_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
]


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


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

SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbp\w*\s", re.MULTILINE)
SCAN_DATA = re.compile(r"\.SCD\(([^()]*)\)")


def scan_links(text, index):
    links = list(SCAN_DATA.finditer(text))
    if not 0 <= index < len(links):
        fail(f"no scan data pin number {index} ({len(links)} in the netlist)")
    return links, links[index]


def cut_link(text, index):
    links, link = scan_links(text, index)
    print(f"scan: mutant with the SCD pin of link {index} cut (was {link.group(1).strip()})")
    return text[:link.start()] + ".SCD()" + text[link.end():]


# The flop of the chosen link is bypassed: its successor takes the chosen
# link's net, so the chain is one flop shorter.
def skip_link(text, index):
    links, link = scan_links(text, index)
    cell_start = text.rfind(";", 0, link.start())
    cell_end = text.find(";", link.end())
    output = re.search(r"\.Q\(([^()]*)\)", text[cell_start:cell_end])
    if output is None:
        fail(f"no Q pin beside scan link {index}")
    following = [other for other in links if other.group(1).strip() == output.group(1).strip()]
    if len(following) != 1:
        fail(f"link {index} has no single successor in the chain")
    successor = following[0]
    print(f"scan: mutant with flop {output.group(1).strip()} bypassed")
    return text[:successor.start()] + f".SCD({link.group(1)})" + text[successor.end():]


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation")
    parser.add_argument("--netlist", default="build/nufenen_chip/placed.v")
    parser.add_argument("--out", default="build/netsim/scan")
    parser.add_argument("--mutant", choices=["cut", "skip"],
                        help="cut a scan link or bypass a flop in a copy; passes when the check fails")
    parser.add_argument("--link", type=int, default=None,
                        help="scan data pin of the mutant, in netlist order (default the middle one)")
    args = parser.parse_args()

    netlist = (ROOT / args.netlist).resolve()
    out = ROOT / args.out
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    if not netlist.is_file():
        fail(f"netlist {args.netlist} missing")
    missing = [model for model in CELL_MODELS if not (pdk / model).is_file()]
    if missing:
        fail(f"cell models missing under {pdk}: {', '.join(missing)}")
    out.mkdir(parents=True, exist_ok=True)

    text = netlist.read_text()
    length = len(SCAN_FLOP.findall(text))
    if length == 0:
        fail(f"no scan flops in {args.netlist}")

    if args.mutant:
        link = length // 2 if args.link is None else args.link
        netlist = out / f"mutant_{args.mutant}.v"
        edit = cut_link if args.mutant == "cut" else skip_link
        netlist.write_text(edit(text, link))

    files = out / "files.f"
    files.write_text("\n".join(["-DFUNCTIONAL"] + [str(pdk / model) for model in CELL_MODELS]
                               + [str(HERE.parent.parent / "views" / "bondpad_70x70.sv"), str(netlist),
                                  str(HERE / "scan_shift_tb.sv")]) + "\n")
    command = simulator() + ["-f", str(files), "--top", "scan_shift_tb",
                             f"+chain_length={length}"]
    log = out / (f"mutant_{args.mutant}.log" if args.mutant else "scan.log")

    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=out, capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran over {TIMEOUT} s")
    elapsed = time.monotonic() - start
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)

    lines = [line for line in result.stdout.splitlines() if line.lower().startswith("scan")]
    verdict = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    for line in lines:
        print(line)
    print(f"scan: {elapsed:.1f} s, log {os.path.relpath(log, ROOT)}")

    passed = bool(verdict) and verdict[-1].startswith("SCAN PASS") and result.returncode == 0
    failed = bool(verdict) and verdict[-1].startswith("SCAN FAIL") and result.returncode != 0
    if not passed and not failed:
        print(result.stderr[-2000:])
        fail(f"no verdict from the simulation (exit {result.returncode})")

    if args.mutant:
        if failed:
            print(f"SCAN MUTANT CAUGHT: the {args.mutant} mutant fails the check")
            return 0
        print(f"SCAN MUTANT MISSED: the check passes on the {args.mutant} mutant")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
