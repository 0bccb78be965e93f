#!/usr/bin/env python3
# ===========================================================================
# run_gate_check.py  Clock-gate check and register loads on the bench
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
TIMEOUT = 900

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

LIBERTY = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
]


def fail(message):
    print(f"GATE CHECK FAIL {message}")
    sys.exit(1)


def simulator():
    command = os.environ.get("SIM_BENCH")
    if not command:
        result = subprocess.run(
            ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk",
             "--eval", 'print-variable: ; @echo "$(SIM_BENCH_CMD)"', "print-variable"],
            cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"cannot read SIM_BENCH_CMD from tools/tools.mk: {result.stderr.strip()}")
        command = result.stdout.strip()
    if not command:
        fail("no simulator command (SIM_BENCH or SIM_BENCH_CMD)")
    return shlex.split(command)


# ---------------------------------------------------------------------------
# Flat design with the monitor
# ---------------------------------------------------------------------------

def elaborate(out, sources, pdk):
    reads = " ".join(f"read_liberty -lib {pdk / lib};" for lib in LIBERTY)
    script = (f"{reads} read_slang {' '.join(str(source) for source in sources)}; "
              "hierarchy -top nufenen_chip; proc; flatten; bwmuxmap; demuxmap; opt_clean; "
              f"write_verilog -noattr {out / 'flat.v'}")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=out, capture_output=True, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    (out / "elaborate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (out / "flat.v").is_file():
        fail(f"elaboration failed, see {out / 'elaborate.log'}")

    result = subprocess.run([sys.executable, str(HERE / "register_monitor.py"), str(out / "flat.v"),
                             str(out / "monitor.v"), "--qualifiers", str(HERE / "qualified.txt")],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail("the monitor could not be built")


def run(out, files, test, extra=()):
    command = simulator() + ["-f", str(files), "--top", "nufenen_chip_tb", f"+test={test}",
                             "+period_ns=8.5106", *extra]
    log = out / f"{test}.log"
    try:
        result = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, f"{test}: simulation ran over {TIMEOUT} s"
    text = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n" + text)
    return text, result.returncode


def main():
    parser = argparse.ArgumentParser(description="Clock-gate check and register loads on the bench")
    parser.add_argument("--loads", action="store_true",
                        help="write the share of clock edges at which each register loads, over the peak span")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="RTL file that stands in for the one of the same name (repeatable)")
    parser.add_argument("--out", default="build/gates")
    args = parser.parse_args()

    missing = [str(model) for model in CELL_MODELS + [KIT / lib for lib in LIBERTY] if not model.is_file()]
    if missing:
        fail(f"model files missing: {', '.join(missing)}")

    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    for text in args.replace:
        stand_in = Path(text).resolve()
        matches = [index for index, source in enumerate(sources) if source.name == stand_in.name]
        if not matches:
            fail(f"{stand_in.name} is not an RTL file of the design")
        sources[matches[0]] = stand_in
        print(f"gates: {stand_in.name} replaced by {stand_in}")

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    elaborate(out, sources, KIT)
    files = out / "bench.f"
    files.write_text("\n".join(["-DFUNCTIONAL"] + [str(model) for model in CELL_MODELS]
                               + [str(out / "monitor.v")]
                               + [str(ROOT / name) for name in design["bench"]["files"]]) + "\n")

    if args.loads:
        text, code = run(out, files, "workload")
        window = dict(re.findall(r"^FIGURE (peak_(?:from|to)_ns) (\S+)", text or "", re.MULTILINE))
        if code != 0 or len(window) != 2:
            fail("the workload run gave no peak span")
        text, code = run(out, files, "workload",
                         [f"+window_from_ns={window['peak_from_ns']}", f"+window_to_ns={window['peak_to_ns']}"])
        rows = re.findall(r"^LOADS (\S+) (\d+) (\S+) (\d+) (\d+)$", text or "", re.MULTILINE)
        if code != 0 or not rows:
            fail("the workload run printed no register loads")
        table = out / "loads.tsv"
        table.write_text("register\tbits\tclock\tloads\tedges\n"
                         + "".join("\t".join(row) + "\n" for row in rows))
        print(f"gates: loads of {len(rows)} registers over {window['peak_from_ns']} to "
              f"{window['peak_to_ns']} ns in {table}")
        return

    tests = [entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]]
    failed = 0
    for test in tests:
        start = time.monotonic()
        text, code = run(out, files, test)
        if text is None:
            print(f"GATE CHECK FAIL {code}")
            failed += 1
            continue
        for line in text.splitlines():
            if line.startswith(("GATE MISS", "GATED REGISTERS")) or (test == tests[0] and line.startswith("GATE u_")):
                print(f"{test}: {line}")
        bench = bool(re.search(r"^BENCH PASS", text, re.MULTILINE)) and "BENCH FAIL" not in text
        gates = bool(re.search(r"^GATE CHECK PASS", text, re.MULTILINE))
        verdict = "pass" if bench and gates and code == 0 else "FAIL"
        if verdict != "pass":
            failed += 1
        print(f"gates: {test}: bench {'pass' if bench else 'FAIL'}, gates {'pass' if gates else 'FAIL'}, "
              f"{time.monotonic() - start:.0f} s")
    if failed:
        fail(f"{failed} of {len(tests)} runs")
    print(f"GATE CHECK PASS {len(tests)} runs")


if __name__ == "__main__":
    main()
