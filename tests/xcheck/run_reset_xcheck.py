#!/usr/bin/env python3
# ===========================================================================
# run_reset_xcheck.py  Four-state reset check of RTL and netlists
# ===========================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TIMEOUT = 600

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

# Netlists in the layout folder
LAYOUT = "build/nufenen_chip"
DESIGN = "design.json"
NETLISTS = {
    "synth":  "synth.v",
    "placed": "placed.v",
    "final":  "final.v",
}

# Cells that pass a net on unchanged, between a register and its pad
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate)\w*$")


def fail(message):
    print(f"XCHECK FAIL {message}")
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


def simulator(netlist):
    command = os.environ.get("SIM") or make_variable("SIM_CMD")
    if not command:
        fail("no simulator command (SIM or SIM_CMD)")
    flags = ""
    if netlist:
        flags = os.environ.get("SIM_NETLIST_FLAGS")
        if flags is None:
            flags = make_variable("SIM_NETLIST_FLAGS")
    return shlex.split(command) + shlex.split(flags)


# ---------------------------------------------------------------------------
# Mutant
# ---------------------------------------------------------------------------

# The register that drives the pad of the given pin gets its reset pin tied
# off, so it keeps its unknown start value. Buffers that the layout put
# between the register and the pad are followed back.
def tie_reset(text, pin):
    pad = re.search(rf"u_pad_{pin}\s*\((?:[^;]*?)\.c2p\(([^()]*)\)", text)
    if pad is None:
        fail(f"no pad for {pin} in the netlist")
    net = pad.group(1).strip()
    while True:
        driver = re.search(rf"\.(Q|X)\(\s*{re.escape(net)}\s*\)", text)
        if driver is None:
            fail(f"no register or buffer drives net {net} of the {pin} pad")
        cell_start = text.rfind(";", 0, driver.start()) + 1
        cell_end = text.find(";", driver.end())
        cell = text[cell_start:cell_end]
        if driver.group(1) == "Q":
            break
        kind = cell.split()[0]
        source = re.search(r"\.A\(([^()]*)\)", cell)
        if not BUFFER_CELL.match(kind) or source is None:
            fail(f"the {pin} pad is driven by {kind}, not by a register through buffers")
        net = source.group(1).strip()
    tied, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", cell)
    if count != 1:
        fail(f"the register of {pin} has no single reset pin")
    print(f"xcheck: mutant with the reset pin of the {pin} register tied high")
    return text[:cell_start] + tied + text[cell_end:]


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def run(design, out, layout, mutant_pin):
    sources = []
    if design == "rtl":
        config = json.loads((ROOT / DESIGN).read_text())
        sources = [str(ROOT / name) for name in config["files"]]
    else:
        netlist = layout / NETLISTS[design]
        if not netlist.is_file():
            return False, f"netlist {netlist} missing"
        if mutant_pin:
            copy = out / f"mutant_{design}.v"
            copy.write_text(tie_reset(netlist.read_text(), mutant_pin))
            netlist = copy
        sources = [str(HERE.parent.parent / "views" / "bondpad_70x70.sv"), str(netlist.resolve())]

    label = f"{design}-mutant" if mutant_pin else design
    files = out / f"{label}.f"
    files.write_text("\n".join(["-DFUNCTIONAL"] + [str(model) for model in CELL_MODELS]
                               + sources + [str(HERE / "reset_xcheck_tb.sv")]) + "\n")
    command = simulator(design != "rtl") + ["-f", str(files), "--top", "reset_xcheck_tb",
                                            f"+label={label}"]
    log = out / f"{label}.log"

    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=out, capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, f"{label}: simulation ran over {TIMEOUT} s"
    elapsed = time.monotonic() - start
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)

    for line in result.stdout.splitlines():
        if line.lower().startswith("xcheck"):
            print(line)
    print(f"xcheck: {label} {elapsed:.1f} s, log {os.path.relpath(log, ROOT)}")

    verdict = re.findall(r"^XCHECK (PASS|FAIL)", result.stdout, re.MULTILINE)
    if not verdict:
        print(result.stderr[-2000:])
        return False, f"{label}: no verdict from the simulation (exit {result.returncode})"
    passed = verdict[-1] == "PASS" and result.returncode == 0
    if mutant_pin:
        if passed:
            return False, f"{label}: the check passes on the mutant"
        return True, f"{label}: mutant caught"
    return passed, label


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check")
    parser.add_argument("designs", nargs="*", metavar="DESIGN",
                        help="rtl, synth, placed or final (default rtl synth)")
    parser.add_argument("--layout", default=os.environ.get("NETSIM_LAYOUT", LAYOUT),
                        help=f"folder of the netlists (default NETSIM_LAYOUT, else {LAYOUT})")
    parser.add_argument("--design", default=os.environ.get("NETSIM_DESIGN", "design.json"),
                        help="design description whose RTL the rtl run takes")
    parser.add_argument("--out", default="build/netsim/xcheck")
    parser.add_argument("--mutant", metavar="PIN", nargs="?", const="spi_miso",
                        help="tie off the reset of the register of PIN (default spi_miso) "
                             "in a netlist copy; passes when the check fails")
    args = parser.parse_args()
    global DESIGN
    DESIGN = args.design

    missing = [str(model) for model in CELL_MODELS if not model.is_file()]
    if missing:
        fail(f"cell models missing: {', '.join(missing)}")
    designs = args.designs or ["rtl", "synth"]
    unknown = [design for design in designs if design != "rtl" and design not in NETLISTS]
    if unknown:
        fail(f"unknown design {', '.join(unknown)}")
    if args.mutant:
        designs = [design for design in designs if design != "rtl"] or ["synth"]
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    layout = ROOT / args.layout

    results = [run(design, out, layout, args.mutant) for design in designs]
    for passed, name in results:
        if not passed:
            print(f"xcheck: failed: {name}")
    passes = sum(passed for passed, _ in results)
    print(f"xcheck: {passes} passed, {len(results) - passes} failed")
    return 0 if passes == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
