#!/usr/bin/env python3
# ===========================================================================
# run_probe.py  Internal checks of the RTL on the simulator
# ===========================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tb" / "nufenen_probe_tb.sv"
TIMEOUT = 900

PROBES = ["shift", "bist_start", "bist_requests", "pulse_access", "held_read", "frame_in_pulse",
          "unused_states"]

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
    print(f"PROBE FAIL {message}")
    sys.exit(1)


# The simulator command comes from the environment, else from the make
# include that holds the tool command lines, with one thread a simulation
# since the probes run side by side
def simulator():
    command = os.environ.get("SIM")
    if not command:
        result = subprocess.run(
            ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "SIM_THREADS=1",
             "--eval", 'print-variable: ; @echo "$(SIM_CMD)"', "print-variable"],
            cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"cannot read SIM_CMD from tools/tools.mk: {result.stderr.strip()}")
        command = result.stdout.strip()
    if not command:
        fail("no simulator command (SIM or SIM_CMD)")
    return shlex.split(command)


# The bench names every clock gate cell of the elaborated one-lane design, so
# a gate that the RTL gains, also one inside a module with several
# instances, must be added to it
LIBERTY = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
]


def gate_names(sources, pdk, out):
    listing = out / "gates.txt"
    reads = " ".join(f"read_liberty -lib {pdk / lib};" for lib in LIBERTY)
    script = (f"{reads} read_slang {' '.join(str(source) for source in sources)}; "
              f"hierarchy -top nufenen_chip; flatten; tee -q -o {listing} select -list t:sg13g2_slgcp_1")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0 or not listing.is_file():
        fail(f"the design could not be elaborated to count its clock gates: {result.stderr.strip()[-300:]}")
    cells = set()
    for line in listing.read_text().splitlines():
        name = line.strip().split("/", 1)[-1].replace("\\", "")
        if name:
            cells.add(re.sub(r"\.u_icg$", "", name))
    block = re.search(r"string gate_names \[GATES\] = '\{(.*?)\};", BENCH.read_text(), re.DOTALL)
    if not block:
        fail("the bench does not name its clock gates")
    named = set(re.findall(r'"([^"]+)"', block[1]))
    return cells, named


# The bench names every state register whose type leaves codes unused and
# whose case statement has a branch for them, so such a register that the
# RTL gains must be added to it
def recovering_states(sources):
    names = []
    for source in sources:
        text = Path(source).read_text()
        types = re.findall(r"typedef\s+enum\s+logic\s*\[(\d+):0\]\s*\{([^}]*)\}\s*(\w+)\s*;", text)
        for width, members, kind in types:
            if len([member for member in members.split(",") if member.strip()]) == 2 ** (int(width) + 1):
                continue
            for variable in re.findall(rf"^\s*{kind}\s+(\w+)\s*;", text, re.MULTILINE):
                if re.search(rf"default\s*:\s*(begin\s*)?{variable}\s*<=", text):
                    names.append(f"u_{Path(source).stem}.{variable}")
    bench = BENCH.read_text()
    named = re.search(r"localparam int RECOVERING = (\d+);", bench)
    if not named:
        fail("the bench does not state its number of state registers with unused codes")
    missing = [name for name in names if f'"{name}"' not in bench]
    return names, int(named[1]), missing


def main():
    parser = argparse.ArgumentParser(description="Internal checks of the RTL")
    parser.add_argument("probes", nargs="*", metavar="PROBE", help=f"any of {', '.join(PROBES)} (default all)")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="RTL file that stands in for the one of the same name (repeatable)")
    parser.add_argument("--period", action="append", type=float, default=[], metavar="NS",
                        help="functional clk period as +period_ns (repeatable; default 8.5106)")
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side (default 4)")
    parser.add_argument("--out", default="build/probe")
    args = parser.parse_args()

    probes = args.probes or PROBES
    unknown = [probe for probe in probes if probe not in PROBES]
    if unknown:
        fail(f"unknown probe {', '.join(unknown)}")
    missing = [str(model) for model in CELL_MODELS + [KIT / lib for lib in LIBERTY] if not model.is_file()]
    if missing:
        fail(f"cell models missing: {', '.join(missing)}")

    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    for text in args.replace:
        stand_in = Path(text).resolve()
        matches = [index for index, source in enumerate(sources) if source.name == stand_in.name]
        if not matches:
            fail(f"{stand_in.name} is not an RTL file of the design")
        sources[matches[0]] = stand_in
        print(f"probe: {stand_in.name} replaced by {stand_in}")

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    gates, named = gate_names(sources, KIT, out)
    if not gates:
        fail("no clock gate cell found in the elaborated design")
    if gates != named:
        fail(f"the RTL holds {len(gates)} clock gates and the bench checks {len(named)}: "
             f"unchecked {sorted(gates - named)}, unknown {sorted(named - gates)}")
    states, named, missing = recovering_states(sources)
    if len(states) != named or missing:
        fail(f"the RTL holds {len(states)} state registers with unused codes ({', '.join(states)}) "
             f"and the bench checks {named}{', not ' + ', '.join(missing) if missing else ''}")

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    files = out / "probe.f"
    files.write_text("\n".join(["-DFUNCTIONAL"] + [str(model) for model in CELL_MODELS]
                               + [str(source) for source in sources] + [str(ROOT / "model" / "nufenen_model.sv"),
                                                                       str(BENCH)]) + "\n")

    periods = args.period or [8.5106]
    cases = [(probe, period) for period in periods for probe in probes]

    def simulate(probe, period):
        name = f"{probe}@{period}" if len(periods) > 1 else probe
        command = simulator() + ["-f", str(files), "--top", "nufenen_probe_tb", f"+probe={probe}",
                                 f"+period_ns={period}"]
        log = out / f"{name}.log"
        start = time.monotonic()
        try:
            result = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            return False, name, [f"probe: {name}: simulation ran over {TIMEOUT} s"]
        log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
        lines = [line for line in (result.stdout + result.stderr).splitlines()
                 if "PROBE" in line or line.startswith("NOTE")]
        verdict = re.findall(r"^PROBE (PASS|FAIL)", result.stdout, re.MULTILINE)
        passed = bool(verdict) and verdict[-1] == "PASS" and result.returncode == 0 \
            and "PROBE FAIL" not in result.stdout + result.stderr
        if not verdict:
            lines.append(result.stderr[-2000:])
        lines.append(f"probe: {name} {time.monotonic() - start:.1f} s, log {os.path.relpath(log, ROOT)}")
        return passed, name, lines

    results = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for passed, name, lines in pool.map(lambda case: simulate(*case), cases):
            print("\n".join(lines))
            results.append((passed, name))

    for passed, name in results:
        if not passed:
            print(f"probe: failed: {name}")
    passes = sum(passed for passed, _ in results)
    print(f"probe: {passes} passed, {len(results) - passes} failed")
    return 0 if passes == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
