#!/bin/sh
# Sequential equivalence of one RTL module against its text at an earlier
# commit, for RTL changes after the freeze that must not change behaviour.
# Usage: scripts/equiv_rtl.sh REVISION FILE MODULE
# Yosys: equiv_make (old, new), equiv_simple -seq 2, equiv_induct and
# equiv_status -assert, which fails on any unproven cell.
set -eu
rev=$1
file=$2
module=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show "$rev:$file" | sed "s/^module $module\\b/module ${module}_old/" > "$work/old.sv"
grep -q "^module ${module}_old" "$work/old.sv" || { echo "equiv: no module $module in $rev:$file"; exit 1; }
cat > "$work/equiv.ys" <<YS
read_slang rtl/acq_pkg.sv $work/old.sv $file --top ${module}_old --top $module
proc; opt_clean
async2sync
equiv_make ${module}_old $module equiv
hierarchy -top equiv
flatten
equiv_simple -seq 2
equiv_induct
equiv_status -assert
YS
yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 || { tail -n 20 "$work/equiv.log"; echo "equiv: FAIL $module against $rev"; exit 1; }
grep "Of those cells" "$work/equiv.log"
echo "equiv: PASS $module against $rev"
