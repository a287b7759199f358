#!/bin/sh
# Sequential equivalence of acc_free_queue against its form at 9de2b1f, before each entry's next value was formed
# for both outcomes of the scheduler's take and selected by it last in acc_late_mux. Run from the repository root
# with a Yosys that has read_slang; exits non-zero on a mismatch.
set -e
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show 9de2b1f:rtl/acc_free_queue.sv | sed "s/^module acc_free_queue /module acc_free_queue_gold /" > "$work/gold.sv"
cat > "$work/equiv.ys" <<SCRIPT
read_slang rtl/acc_pkg.sv rtl/acc_late_mux.sv ${GATE_FILE:-rtl/acc_free_queue.sv} --top acc_free_queue
flatten; proc; opt_clean
rename acc_free_queue gate
design -stash gate
read_slang rtl/acc_pkg.sv $work/gold.sv --top acc_free_queue_gold
proc; opt_clean
design -copy-from gate -as gate gate
async2sync
equiv_make acc_free_queue_gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
SCRIPT
yosys -q -l "$work/equiv.log" -s "$work/equiv.ys" >/dev/null
grep -h "proven and" "$work/equiv.log" | sed "s/^ */acc_free_queue: /"
