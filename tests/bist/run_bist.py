#!/usr/bin/env python3
# ===========================================================================
# run_bist.py  Memory BIST on the netlists, with injected faults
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
# first since the models and the bench refer to it. The SRAM core of the kit
# stands apart, since the runs with a fault take a copy of it.
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = ROOT / "tb" / "sram"
SRAM_CORE = KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CELL_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
    SRAM / "sram_model_pkg.sv",
    SRAM / "sram_model_check.sv",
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

# Injected faults: SRAM, word, bit, stuck value. One 512-word table above the
# range of the 64-word group, and one 64-word SRAM.
FAULTS = [
    ("g_table[1]", 300, 17, 1),
    ("u_calib",      9, 40, 0),
]

# Each SRAM type must be seen to fail, named by words and bits
SRAM_TYPES = ["64x64", "512x32"]


def fail(message):
    print(f"BIST FAIL {message}")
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
# SRAM model with a stuck cell
# ---------------------------------------------------------------------------

# A run-time copy of the kit's behavioural SRAM core in which one cell can be
# stuck. The instance whose path holds +stuck_sram takes +stuck_addr,
# +stuck_bit and +stuck_value, and every write of that word keeps the bit.
STUCK_DECLARATIONS = """
// Stuck cell, selected by plusargs
reg     stuck_on;
integer stuck_addr;
integer stuck_bit;
reg     stuck_value;

initial begin : stuck_select
  string target;
  string path;
  path     = $sformatf("%m");
  stuck_on = 1'b0;
  if ($value$plusargs("stuck_sram=%s", target))
    for (int i = 0; i + target.len() <= path.len(); i++)
      if (path.substr(i, i + target.len() - 1) == target)
        stuck_on = 1'b1;
  if (!$value$plusargs("stuck_addr=%d", stuck_addr))
    stuck_addr = 0;
  if (!$value$plusargs("stuck_bit=%d", stuck_bit))
    stuck_bit = 0;
  if (!$value$plusargs("stuck_value=%b", stuck_value))
    stuck_value = 1'b1;
  if (stuck_on)
    $display("sram: stuck cell in %s (%0dx%0d), word %0d bit %0d at %b", path,
             2**P_ADDR_WIDTH, P_DATA_WIDTH, stuck_addr, stuck_bit, stuck_value);
  if (stuck_on && (stuck_addr >= 2**P_ADDR_WIDTH || stuck_bit >= P_DATA_WIDTH))
    $fatal(1, "sram: stuck cell outside %0d words of %0d bits", 2**P_ADDR_WIDTH, P_DATA_WIDTH);
end

function [P_DATA_WIDTH-1:0] stuck_cell(input [P_ADDR_WIDTH-1:0] address,
                                       input [P_DATA_WIDTH-1:0] data);
  begin
    stuck_cell = data;
    if (stuck_on && address == stuck_addr)
      stuck_cell[stuck_bit] = stuck_value;
  end
endfunction

"""

WRITTEN_WORD = "(memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)"
PORT_LOGIC = "always @(posedge CLK_MUX)"


def faulty_core(out):
    text = SRAM_CORE.read_text()
    if text.count(WRITTEN_WORD) != 2 or text.count(PORT_LOGIC) != 1:
        fail(f"the kit's SRAM core is not the expected model ({SRAM_CORE})")
    text = text.replace(WRITTEN_WORD, f"stuck_cell(ADDR_MUX, {WRITTEN_WORD})")
    text = text.replace(PORT_LOGIC, STUCK_DECLARATIONS + PORT_LOGIC)
    copy = out / "sram_core_stuck.sv"
    copy.write_text(text)
    return copy


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def run(design, out, layout, core, fault):
    if design == "rtl":
        config = json.loads((ROOT / DESIGN).read_text())
        sources = [str(ROOT / name) for name in config["files"]]
    else:
        netlist = layout / NETLISTS[design]
        if not netlist.is_file():
            return False, f"netlist {netlist} missing", None
        sources = [str(HERE.parent.parent / "views" / "bondpad_70x70.sv"), str(netlist.resolve())]

    label = design
    plusargs = []
    if fault:
        sram, address, bit, value = fault
        label = f"{design}-stuck-{re.sub(r'[^a-z0-9]+', '', sram)}"
        plusargs = [f"+stuck_sram={sram}", f"+stuck_addr={address}",
                    f"+stuck_bit={bit}", f"+stuck_value={value}"]
    files = out / f"{label}.f"
    # The fault-free run takes the kit's own SRAM core
    core = core if fault else SRAM_CORE
    files.write_text("\n".join(["-DFUNCTIONAL", str(core)]
                               + [str(model) for model in CELL_MODELS]
                               + sources + [str(HERE / "bist_tb.sv")]) + "\n")
    command = (simulator(design != "rtl") + ["-f", str(files), "--top", "bist_tb",
                                             f"+label={label}"] + plusargs)
    log = out / f"{label}.log"

    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=out, capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, f"{label}: simulation ran over {TIMEOUT} s", None
    elapsed = time.monotonic() - start
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)

    for line in result.stdout.splitlines():
        if line.lower().startswith(("bist", "sram")):
            print(line)
    print(f"bist: {label} {elapsed:.1f} s, log {os.path.relpath(log, ROOT)}")

    verdict = re.findall(r"^BIST (PASS|FAIL)", result.stdout, re.MULTILINE)
    if not verdict:
        print(result.stderr[-2000:])
        return False, f"{label}: no verdict from the simulation (exit {result.returncode})", None
    stuck = re.findall(r"^sram: stuck cell in \S+ \((\d+x\d+)\)", result.stdout, re.MULTILINE)
    if len(stuck) != (1 if fault else 0):
        return False, f"{label}: {len(stuck)} SRAMs took the stuck cell", None
    passed = verdict[-1] == "PASS" and result.returncode == 0
    return passed, label, (stuck[0] if fault and passed else None)


def main():
    parser = argparse.ArgumentParser(description="Memory BIST simulation")
    parser.add_argument("designs", nargs="*", metavar="DESIGN",
                        help="rtl, synth, placed or final (default synth)")
    parser.add_argument("--layout", default=os.environ.get("NETSIM_LAYOUT", LAYOUT),
                        help=f"folder of the netlists (default NETSIM_LAYOUT, else {LAYOUT})")
    parser.add_argument("--design", default=os.environ.get("NETSIM_DESIGN", "design.json"),
                        help="design description whose RTL the rtl run takes")
    parser.add_argument("--out", default="build/netsim/bist")
    parser.add_argument("--no-faults", action="store_true",
                        help="run only the fault-free case")
    parser.add_argument("--fault", action="append", metavar="SRAM:WORD:BIT:VALUE",
                        help="inject this fault in place of the built-in ones (repeatable)")
    args = parser.parse_args()
    global DESIGN
    DESIGN = args.design

    designs = args.designs or ["synth"]
    unknown = [design for design in designs if design != "rtl" and design not in NETLISTS]
    if unknown:
        fail(f"unknown design {', '.join(unknown)}")
    missing = [str(model) for model in CELL_MODELS + [SRAM_CORE] if not model.is_file()]
    if missing:
        fail(f"cell models missing: {', '.join(missing)}")
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    core = faulty_core(out)

    layout = ROOT / args.layout

    faults = FAULTS
    if args.fault:
        faults = []
        for text in args.fault:
            fields = text.split(":")
            if len(fields) != 4 or not all(field.isdigit() for field in fields[1:]):
                fail(f"fault {text} is not SRAM:WORD:BIT:VALUE")
            faults.append((fields[0], int(fields[1]), int(fields[2]), int(fields[3])))
    faults = [None] + ([] if args.no_faults else faults)
    results = []
    for design in designs:
        runs = [run(design, out, layout, core, fault) for fault in faults]
        results += [(passed, name) for passed, name, _ in runs]
        if args.no_faults:
            continue
        found = {kind for _, _, kind in runs if kind}
        missed = [kind for kind in SRAM_TYPES if kind not in found]
        if missed:
            results.append((False, f"{design}: no fault found in the {' and '.join(missed)} SRAMs"))
        else:
            print(f"bist: {design}: faults found in the {' and '.join(SRAM_TYPES)} SRAMs")

    for passed, name in results:
        if not passed:
            print(f"bist: failed: {name}")
    passes = sum(passed for passed, _ in results)
    print(f"bist: {passes} passed, {len(results) - passes} failed")
    return 0 if passes == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
