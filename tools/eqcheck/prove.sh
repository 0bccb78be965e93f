#!/usr/bin/env bash
# ===========================================================================
# prove.sh  eqcheck run of a gate netlist against the RTL
# ===========================================================================
#
# Run by tools.mk:
#   tools/eqcheck/prove.sh WORK_DIR NETLIST HINTS_DIR scan|plain RTL_FILE..

set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 WORK_DIR NETLIST HINTS_DIR scan|plain RTL_FILE.." >&2
  exit 5
fi
work=$(realpath -m "$1")
netlist=$2
hints=$3
kind=$4
shift 4

# LIBERTY_SLOW comes from tools.mk
read -r -a libs <<< "$LIBERTY_SLOW"

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so the run sits in the resolved folder with the inputs below it.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$hints" "$work/in/hints"

# Reference and netlist
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
remove_args=()
if [ "$kind" = scan ]; then
  remove_args=(--remove-port scan_out)
fi
"${GATESYN:-gatesyn}" ref --top nufenen_chip "${lib_args[@]}" --all-boxes "${remove_args[@]}" \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$@"

# The stitched chain ends at scan_out, which the RTL ties to scan_in, so that
# port leaves both designs and scan_en is held low. The synthesis stages in
# the hints get the same edit, since the search drops every stage whose ports
# or boxes differ from the netlist's.
if [ "$kind" = scan ]; then
  python3 - "$netlist" "$work/in/netlist.v" "$work"/in/hints/*.v <<'PY'
import re, sys

def cut_scan(source, target):
    text = open(source).read()
    head = re.search(r"module\s+nufenen_chip\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit("no module nufenen_chip in " + source)
    ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
    text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
    # The scan_out pad is driven by the chain's end in the netlist and by the
    # placeholder in the RTL, so its instance leaves both designs
    text = re.sub(r"^\s*sg13g2_IOPadOut16mA\s+u_pad_scan_out\s*\([^;]*;\s*$", "", text, flags=re.M)
    # The scan_en pad becomes the wire that it is, so that the held port value
    # reaches the scan flops and clock gates behind the pad
    text, count = re.subn(r"sg13g2_IOPadIn\s+u_pad_scan_en\s*\(\s*\.p2c\(([^)]*)\),\s*\.pad\(scan_en\)\s*\);",
                          r"assign \1 = scan_en;", text)
    if count != 1:
        sys.exit("no scan_en pad in " + source)
    # Bond pads are metal only, with no function or view for the proof
    text = re.sub(r"^\s*bondpad_70x70\s+[^;]*;\s*$", "", text, flags=re.M)
    # Synthesis stages also declare scan_out as a wire
    wired = re.search(r"^\s*wire\s+scan_out\s*;", text, flags=re.M)
    text, count = re.subn(r"\boutput\s+scan_out\s*;", "" if wired else "wire scan_out;", text)
    if count != 1:
        sys.exit("scan_out is no output of nufenen_chip in " + source)
    open(target, "w").write(text)

cut_scan(sys.argv[1], sys.argv[2])
for stage in sys.argv[3:]:
    cut_scan(stage, stage)
PY
else
  cp "$netlist" "$work/in/netlist.v"
fi

if [ "$kind" = scan ]; then
  python3 - "$work/in/reference.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"^\s*sg13g2_IOPadOut16mA\s+u_pad_scan_out\s*\([^;]*;\s*$", "", text, flags=re.M)
if count != 1:
    sys.exit("no scan_out pad in the reference")
text, count = re.subn(r"sg13g2_IOPadIn\s+u_pad_scan_en\s*\(\s*\.p2c\(([^)]*)\),\s*\.pad\(scan_en\)\s*\);",
                      r"assign \1 = scan_en;", text)
if count != 1:
    sys.exit("no scan_en pad in the reference")
open(sys.argv[1], "w").write(text)
PY
fi

# Where the reference holds x (an index past the end of an array, say), an x
# may take any value in the netlist. The findings that allow it are printed.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
  golden_x=dont_care
fi

# Job
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
  "$(dirname "$0")/job.yaml.in" > "$work/job.yaml"
if [ "$kind" = scan ]; then
  echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi

cd "$work"
"${EQCHECK:-eqcheck}" --config job.yaml
