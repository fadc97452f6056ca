#!/bin/bash
# Self-test of flow/eco_route_metal_check.tcl: a clean scratch route passes,
# and the bad one made from it by make_bad_route.tcl fails with a marker that
# names both nets.
# Usage: route_check_selftest.sh ROUTED NETS SCRATCH_DIR
# (ROUTED and NETS: routed.odb and nets.txt of a clean metal-only route)
set -u
routed=$1 nets=$2 scratch=$3
root=$(cd "$(dirname "$0")/../../.." && pwd)
held_net=${BAD_HELD_NET:-_45767_}
changed_net=${BAD_CHANGED_NET:-eco_clip_net7}
mkdir -p "$scratch"

check() {
    rm -f "$scratch/markers.txt" "$scratch/check_drc.rpt"
    ROOT=$root SCRATCH_OUT=$1 SCRATCH_NETS=$nets SCRATCH_THREADS=${ECO_THREADS:-4} \
        SCRATCH_CHECK=$scratch/check_drc.rpt SCRATCH_MARKERS=$scratch/markers.txt \
        openroad -no_init -no_splash -exit "$root/flow/eco_route_metal_check.tcl" > "$2" 2>&1
}

check "$routed" "$scratch/good.log"
status=$?
if [ $status != 0 ]; then
    grep '^eco_route_metal' "$scratch/good.log"; tail -3 "$scratch/good.log"
    echo "route_check_selftest: the clean route failed ($status)"
    exit 1
fi

ROUTED=$routed BAD_ROUTED=$scratch/bad_route.odb BAD_HELD_NET=$held_net BAD_CHANGED_NET=$changed_net \
    openroad -no_init -no_splash -exit "$root/tests/cases/eco/make_bad_route.tcl" > "$scratch/make_bad.log" 2>&1 \
    || { tail -5 "$scratch/make_bad.log"; echo "route_check_selftest: no bad route made"; exit 1; }
check "$scratch/bad_route.odb" "$scratch/bad.log"
status=$?
if [ $status != 5 ]; then
    grep '^eco_route_metal' "$scratch/bad.log"; tail -3 "$scratch/bad.log"
    echo "route_check_selftest: the bad route gave status $status, not 5"
    exit 1
fi
grep '^eco_route_metal: check:' "$scratch/bad.log"
marker=$(grep -F "net:$held_net" "$scratch/bad.log" | grep -F "net:$changed_net" | grep '^eco_route_metal: check: Short')
[ -n "$marker" ] || { echo "route_check_selftest: no short between $changed_net and $held_net"; exit 1; }
[ -s "$scratch/markers.txt" ] || { echo "route_check_selftest: no markers written"; exit 1; }
rm -f "$scratch/bad_route.odb"
echo "route_check_selftest: PASS, the clean route passes and the bad one fails with the short"
