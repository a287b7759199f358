#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"

# Arguments stand in for the design files of the same name.
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
for replacement in "$@"; do
  name=$(basename "$replacement")
  files=$(echo " $files " | sed "s| rtl/$name | $replacement |")
done

iverilog -g2012 -o "$out/acc_xcheck.vvp" -I rtl -s acc_xcheck_tb \
  tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v tb/models/ICGx2_ASAP7_75t_L.v \
  $files tb/acc_xcheck_tb.sv > "$out/build.log" 2>&1 || { grep -v "sorry:" "$out/build.log" | tail -20; exit 1; }

vvp -n "$out/acc_xcheck.vvp" > "$out/run.log" 2>&1 || true
tail -12 "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
