#!/bin/bash
# Self-test of scripts/compare_wires.py: a good metal-only route passes, and
# the bad one made from it by make_bad_wires.tcl fails for each of its faults.
# Usage: compare_wires_selftest.sh REFERENCE ROUTED SCRATCH_DIR
set -u
reference=$1 routed=$2 scratch=$3
root=$(cd "$(dirname "$0")/../../.." && pwd)
held_net=${BAD_HELD_NET:-_00000_}
changed_net=${BAD_CHANGED_NET:-eco_clip_net1}
compare="openroad -python -exit $root/scripts/compare_wires.py --reference $reference"
mkdir -p "$scratch"

if ! $compare --routed "$routed" > "$scratch/good.log" 2>&1; then
    cat "$scratch/good.log"
    echo "compare_wires_selftest: the good route failed"
    exit 1
fi
grep -q '^compare_wires: PASS' "$scratch/good.log" || { echo "compare_wires_selftest: no PASS for the good route"; exit 1; }

ROUTED=$routed BAD_ROUTED=$scratch/bad_wires.odb BAD_HELD_NET=$held_net BAD_CHANGED_NET=$changed_net \
    openroad -no_init -no_splash -exit "$root/tests/cases/eco/make_bad_wires.tcl" > "$scratch/make_bad.log" 2>&1 \
    || { tail -5 "$scratch/make_bad.log"; echo "compare_wires_selftest: no bad route made"; exit 1; }
if $compare --routed "$scratch/bad_wires.odb" > "$scratch/bad.log" 2>&1; then
    cat "$scratch/bad.log"
    echo "compare_wires_selftest: the bad route passed"
    exit 1
fi
for fault in "^FAIL held net $held_net differs\$" "^FAIL changed net $changed_net has no wire after the route\$" \
    '^compare_wires: 1 held nets differ, 1 changed nets have no wire$' '^compare_wires: FAIL (2)$'; do
    grep -q -- "$fault" "$scratch/bad.log" || { cat "$scratch/bad.log"; echo "compare_wires_selftest: no report for '$fault'"; exit 1; }
done
grep '^FAIL\|^compare_wires: [0-9]* nets whose' "$scratch/bad.log"
rm -f "$scratch/bad_wires.odb"
echo "compare_wires_selftest: PASS, the good route passes and the bad one fails for each of its faults"
