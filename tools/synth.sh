#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: tools/synth.sh LEVEL OUTDIR" >&2
  exit 2
fi
level=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tools/kit.sh"

mkdir -p "$out"
rm -rf "$out/stages"
printf '%s\n' "${synth_libs[@]}" > "$out/libs.txt"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/$level.json" > "$out/files.txt"

status=0
gatesyn "$root/tools/synth.tcl" "$level" "$out" "$(partitions "$level")" > "$out/synth.log" 2>&1 || status=$?
grep -E "FLOW-04[0-2]|PROOF-001|ERROR" "$out/synth.log" || true
if [ "$status" -ne 0 ]; then
  echo "synthesis of $level failed, see $out/synth.log" >&2
  exit "$status"
fi

slack=$(sed -n 's/.*FLOW-040.* met with \([0-9.]*\) ps to spare.*/\1/p; s/.*FLOW-040.* missed by \([0-9.]*\) ps.*/-\1/p' "$out/synth.log" | head -1)
echo "estimated_slack_ps ${slack:-unknown}" >> "$out/cells.txt"
cat "$out/cells.txt"
