#!/bin/sh
# Sequential equivalence of acc_ingest and acc_sched against their form at 84ac002, before the late flags
# were moved into acc_late_merge and acc_late_mux. Run from the repository root; exits non-zero on a mismatch.
set -e
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for unit in ingest sched; do
  git show 84ac002:rtl/acc_$unit.sv | sed "s/^module acc_$unit /module acc_${unit}_gold /" > "$work/gold_$unit.sv"
  cat > "$work/$unit.ys" <<SCRIPT
read_slang rtl/acc_pkg.sv rtl/acc_late_merge.sv rtl/acc_late_mux.sv rtl/acc_$unit.sv --top acc_$unit
flatten; proc; opt_clean
rename acc_$unit gate
# The half load flags of acc_ingest (d42799b) have no counterpart at 84ac002; runs/half_load_equiv.sh proves them.
select -clear
delete -port gate/half_load
opt_clean
design -stash gate
read_slang rtl/acc_pkg.sv $work/gold_$unit.sv --top acc_${unit}_gold
proc; opt_clean
design -copy-from gate -as gate gate
async2sync
equiv_make acc_${unit}_gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
SCRIPT
  yosys -q -l "$work/$unit.log" -s "$work/$unit.ys" >/dev/null
  grep -h "proven and" "$work/$unit.log" | sed "s/^ */acc_$unit: /"
done
