#!/bin/sh
# Sequential equivalence of acc_top, with the banks as black boxes, against its form at 9de2b1f, whose half bus
# registers loaded on the OR of the half's four beat flags, before u_ingest gave each half a load flag register of
# its own (and before u_free_queue's take was selected last). Run from the repository root with a Yosys that has
# read_slang; exits non-zero on a mismatch. GATE_DIR names another tree to check in place of the working tree.
set -e
gate=${GATE_DIR:-.}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
files=$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
mkdir -p "$work/gold"
for f in $files; do
  mkdir -p "$work/gold/$(dirname "$f")"
  git show "9de2b1f:$f" > "$work/gold/$f"
done
# The bank's cells are read from the bench's models; the bank becomes a black box before flattening.
models="tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v"
gold_files=$(for f in $files; do printf '%s ' "$work/gold/$f"; done)
gate_files=$(for f in $files; do printf '%s ' "$gate/$f"; done)
cat > "$work/equiv.ys" <<SCRIPT
read_slang $models $gate_files --top acc_top --blackboxed-module acc_bank

hierarchy -top acc_top
flatten; proc; memory; opt_clean
rename acc_top gate
design -stash gate
read_slang $models $gold_files --top acc_top --blackboxed-module acc_bank

hierarchy -top acc_top
flatten; proc; memory; opt_clean
rename acc_top gold
design -copy-from gate -as gate gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
SCRIPT
yosys -q -l "$work/equiv.log" -s "$work/equiv.ys" >/dev/null
grep -h "proven and" "$work/equiv.log" | sed "s/^ */acc_top: /"
