#!/bin/bash
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tools/equiv.sh LEVEL [NETLIST]" >&2
  exit 2
fi
level=$1
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tools/kit.sh"

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real synthesis folder with every input one folder below.
work=$(cd "$root/build/$level/synth" && pwd -P)
rm -rf "$work/equiv"
mkdir -p "$work/equiv"
held=""

if [ $# -eq 1 ]; then
  cp "$work/$level.v" "$work/$level.ref.v" "$work/$level.ref.v.boxes" "$work/equiv/"
else
  # A netlist from layout holds scan. Its chains are compared with shift off,
  # and scan_out leaves both designs, since the RTL ties it low.
  held="constants: {scan_en: 0}"
  boxes=()
  for partition in $(partitions "$level"); do
    boxes+=(--blackbox "$partition")
  done
  libs=()
  for lib in "${synth_libs[@]}"; do
    libs+=(--lib "$lib")
  done
  gatesyn ref --top "$level" "${libs[@]}" "${boxes[@]}" --ignore-assertions --remove-port scan_out \
    -o "$work/equiv/$level.ref.v" $(sed "s#^#$root/#" "$work/files.txt")
  python3 - "$2" "$work/equiv/$level.v" "$level" <<'PY'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);", text, re.S)
ports = [port for port in re.split(r"\s*,\s*", header[1].strip()) if port != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(target, "w").write(text)
PY
fi

clocks="['clk']"
guard=""
if [ "$level" = dedup_top ]; then
  clocks="['clk', 'cfg_clk']"
  guard="control_rule: off"
fi
libs=$(printf "'%s', " "${check_libs[@]}")

cat > "$work/equiv/job.yaml" <<JOB
input_paths:
  - ['equiv/$level.ref.v', 'equiv/$level.ref.v.boxes']
  - ['equiv/$level.v', 'equiv/$level.ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libs%, }]
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_WITH_FILLER_ASAP7_75t_R', 'FILLER_ASAP7_75t_R', 'FILLERxp5_ASAP7_75t_R', 'DECAPx1_ASAP7_75t_R', 'DECAPx2_ASAP7_75t_R', 'DECAPx4_ASAP7_75t_R', 'DECAPx6_ASAP7_75t_R', 'DECAPx10_ASAP7_75t_R']
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
hints: ['stages']
threads: 4
budget_wall_s: 1800
report_json: 'equiv/report.json'
log_file: 'equiv/equiv.log'
$held
$guard
JOB

cd "$work"
eqcheck --config equiv/job.yaml
