#!/bin/bash
# Self-test of flow/eco_route_metal_check.tcl: a clean scratch route passes,
# and the bad one made from it by make_bad_route.tcl fails with a marker that
# names both nets. In the mode of the timing ECO route (SCRATCH_RULED_ONLY=1)
# a short of a routed net with a net that has a non-default rule must fail the
# same way, and a short with a net that has none must be listed as left and
# pass, while the full check fails on that same route.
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
    SCRATCH_RULED_ONLY=${3:-0} ROOT=$root SCRATCH_OUT=$1 SCRATCH_NETS=$nets SCRATCH_THREADS=${ECO_THREADS:-4} \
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

# Ruled-only mode: one bad route against a ruled net, one against a plain net
make_bad() {
    ROUTED=$routed BAD_ROUTED=$scratch/bad_$1.odb BAD_KIND=$1 BAD_NETS=$nets BAD_CHANGED_NET=$changed_net \
        openroad -no_init -no_splash -exit "$root/tests/cases/eco/make_bad_route.tcl" > "$scratch/make_bad_$1.log" 2>&1 \
        || { tail -5 "$scratch/make_bad_$1.log"; echo "route_check_selftest: no bad route against a $1 net made"; exit 1; }
    sed -n 's/^bad held net: //p' "$scratch/make_bad_$1.log"
}

check "$routed" "$scratch/good_ruled.log" 1
status=$?
if [ $status != 0 ]; then
    grep '^eco_route_metal' "$scratch/good_ruled.log"; tail -3 "$scratch/good_ruled.log"
    echo "route_check_selftest: the clean route failed in the ruled-only mode ($status)"
    exit 1
fi

ruled_net=$(make_bad ruled) || { echo "$ruled_net"; exit 1; }
check "$scratch/bad_ruled.odb" "$scratch/bad_ruled.log" 1
status=$?
if [ $status != 5 ]; then
    grep '^eco_route_metal' "$scratch/bad_ruled.log"; tail -3 "$scratch/bad_ruled.log"
    echo "route_check_selftest: the short with ruled net $ruled_net gave status $status in the ruled-only mode, not 5"
    exit 1
fi
grep -F "net:$ruled_net" "$scratch/bad_ruled.log" | grep -F "net:$changed_net" | grep -q '^eco_route_metal: check: Short' \
    || { grep '^eco_route_metal' "$scratch/bad_ruled.log"; echo "route_check_selftest: no short between $changed_net and ruled net $ruled_net"; exit 1; }
[ -s "$scratch/markers.txt" ] || { echo "route_check_selftest: no markers written for ruled net $ruled_net"; exit 1; }

plain_net=$(make_bad plain) || { echo "$plain_net"; exit 1; }
check "$scratch/bad_plain.odb" "$scratch/bad_plain.log" 1
status=$?
if [ $status != 0 ]; then
    grep '^eco_route_metal' "$scratch/bad_plain.log"; tail -3 "$scratch/bad_plain.log"
    echo "route_check_selftest: the short with plain net $plain_net gave status $status in the ruled-only mode, not 0"
    exit 1
fi
grep -F "net:$plain_net" "$scratch/bad_plain.log" | grep -F "net:$changed_net" | grep -q '^eco_route_metal: check: left, Short' \
    || { grep '^eco_route_metal' "$scratch/bad_plain.log"; echo "route_check_selftest: the short with plain net $plain_net is not listed as left"; exit 1; }
check "$scratch/bad_plain.odb" "$scratch/bad_plain_full.log" 0
status=$?
if [ $status != 5 ]; then
    grep '^eco_route_metal' "$scratch/bad_plain_full.log"; tail -3 "$scratch/bad_plain_full.log"
    echo "route_check_selftest: the short with plain net $plain_net gave status $status in the full check, not 5"
    exit 1
fi
grep -h '^eco_route_metal: check:' "$scratch/bad_ruled.log" "$scratch/bad_plain.log"
rm -f "$scratch/bad_ruled.odb" "$scratch/bad_plain.odb"
echo "route_check_selftest: PASS, the clean route passes in both modes, the short with the held clock net and"
echo "route_check_selftest: the short with ruled net $ruled_net fail, and the short with plain net $plain_net is left"
echo "route_check_selftest: in the ruled-only mode and fails the full check"
