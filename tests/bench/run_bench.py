#!/usr/bin/env python3
# ===========================================================================
# run_bench.py  Sign-off testbench runs by period and SRAM model
# ===========================================================================

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TIMEOUT = 900

# SRAM models: the project's, as sign-off uses them, or the PDK's wrapper
# models. The project's package is compiled with either, because the bench
# refers to it.
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
]
SRAM_MODELS = {
    "project": [
        ROOT / "tb/sram/sram_model_pkg.sv",
        ROOT / "tb/sram/sram_model_check.sv",
        KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        ROOT / "tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv",
        ROOT / "tb/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv",
    ],
    "kit": [
        ROOT / "tb/sram/sram_model_pkg.sv",
        KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
        KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    ],
}
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (\S+)$")

# Errors of the compiler and of $error or $fatal at run time
ERROR_LINE = re.compile(r"^(%?(error|fatal)\b|\S+:\d+: (error|fatal)\b)", re.IGNORECASE)


def fail(message):
    print(f"BENCH RUNS FAIL {message}")
    sys.exit(1)


# One simulator thread a run, so that each run side by side takes one core
def simulator():
    command = os.environ.get("SIM_BENCH")
    if not command:
        result = subprocess.run(
            ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "SIM_THREADS=1",
             "--eval", 'print-variable: ; @echo "$(SIM_BENCH_CMD)"', "print-variable"],
            cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"cannot read SIM_BENCH_CMD from tools/tools.mk: {result.stderr.strip()}")
        command = result.stdout.strip()
    if not command:
        fail("no simulator command (SIM_BENCH or SIM_BENCH_CMD)")
    return shlex.split(command)


# ---------------------------------------------------------------------------
# One run
# ---------------------------------------------------------------------------

# The last line of the bench's own output must be BENCH PASS. The
# simulator's notes come on the error stream and are left out of it.
def verdict(output, messages, code):
    lines = [line for line in output.splitlines() if line.strip()]
    errors = [line for line in lines + messages.splitlines() if ERROR_LINE.match(line)]
    if code < 0:
        return f"simulator crashed (signal {-code})"
    if not any(line.startswith("BENCH ") for line in lines):
        return f"no bench output (exit {code}){': ' + errors[0] if errors else ''}"
    if errors:
        return f"{len(errors)} error lines, the first: {errors[0]}"
    if lines[-1] != "BENCH PASS":
        return f"last line: {lines[-1]}"
    if code != 0:
        return f"simulator exit {code} after BENCH PASS"
    return None


# A run that overstays is stopped with its whole process group, since the
# simulator may leave a child that holds the output open
def run(command, files, top, out, name, plusargs, timeout):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    arguments = command + ["-f", str(files), "--top", top] + plusargs
    log = folder / "run.log"

    start = time.monotonic()
    process = subprocess.Popen(arguments, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                               text=True, start_new_session=True)
    try:
        output, messages = process.communicate(timeout=timeout)
        problem = verdict(output, messages, process.returncode)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, messages = process.communicate()
        problem = f"ran over {timeout} s"
    log.write_text(" ".join(arguments) + "\n" + output + messages)
    return name, problem, time.monotonic() - start, log


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sign-off testbench runs by period and SRAM model")
    parser.add_argument("tests", nargs="*", metavar="TEST", help="tests of design.json (default all)")
    parser.add_argument("--sram", choices=sorted(SRAM_MODELS), default="project",
                        help="SRAM models (default project)")
    parser.add_argument("--period", action="append", type=float, default=[], metavar="NS",
                        help="clk period, added last as +period_ns (repeatable; default that of design.json)")
    parser.add_argument("--plusarg", action="append", default=[], metavar="ARG",
                        help="added to every run (repeatable)")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side (default 4)")
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help=f"seconds a run (default {TIMEOUT})")
    parser.add_argument("--out", default="build/bench")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    runs = {}
    for entry in bench["plusargs"]:
        plusargs = shlex.split(entry)
        name = re.sub(r"[^A-Za-z0-9]+", "_", " ".join(plusargs).removeprefix("+test=")).strip("_")
        runs[name] = plusargs
    unknown = [test for test in args.tests if test not in runs]
    if unknown:
        fail(f"unknown test {', '.join(unknown)} (design.json has {', '.join(runs)})")
    if args.tests:
        runs = {name: runs[name] for name in args.tests}
    periods = args.period or [float(design["clocks"][0]["period_ns"])]

    sources = CELLS + SRAM_MODELS[args.sram] + [ROOT / name for name in design["files"] + bench["files"]]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        fail(f"files missing: {', '.join(missing)}")

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    files = out / "bench.f"
    files.write_text("\n".join(["-DFUNCTIONAL"] + [str(source) for source in sources]) + "\n")
    command = simulator()
    extra = ["+kit_sram_models"] if args.sram == "kit" else []

    # Each run at each period, in a folder of its own
    cases = {}
    for period in periods:
        for name, plusargs in runs.items():
            label = f"{name}@{period}" if len(periods) > 1 else name
            folder = f"{period}/{name}" if len(periods) > 1 else name
            cases[label] = (folder, plusargs + extra + args.plusarg + [f"+period_ns={period}"])

    failed = []
    figures = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = {pool.submit(run, command, files, bench["top"], out, folder, plusargs, args.timeout): label
                for label, (folder, plusargs) in cases.items()}
        for job in as_completed(jobs):
            label = jobs[job]
            _, problem, elapsed, log = job.result()
            print(f"bench: {label}: {'pass' if problem is None else 'FAIL, ' + problem}, {elapsed:.0f} s, "
                  f"log {log}")
            if problem is not None:
                failed.append(label)
            for line in log.read_text().splitlines():
                match = FIGURE_LINE.match(line.strip())
                if match:
                    figures[(label, match[1])] = match[2]

    # Figures of every run side by side, one column a period
    if len(periods) > 1:
        table = out / "figures.txt"
        lines = [f"{'run':<14}{'figure':<28}" + "".join(f"{period:>12}" for period in periods)]
        for name in runs:
            names = sorted({figure for (label, figure) in figures if label.split("@")[0] == name})
            for figure in names:
                values = [figures.get((f"{name}@{period}", figure), "-") for period in periods]
                lines.append(f"{name:<14}{figure:<28}" + "".join(f"{value:>12}" for value in values))
        table.write_text("\n".join(lines) + "\n")
        print(table.read_text(), end="")

    print(f"bench: {len(cases) - len(failed)} passed, {len(failed)} failed")
    if failed:
        fail(f"{len(failed)} of {len(cases)} runs: {', '.join(sorted(failed))}")
    print(f"BENCH RUNS PASS {len(cases)} runs")


if __name__ == "__main__":
    main()
