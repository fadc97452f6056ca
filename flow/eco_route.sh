#!/bin/bash
# Detailed route of an ECO database in attempts, each a session of its own
# (flow/eco_route.tcl). Usage: eco_route.sh IN OUT DRC LOG_PREFIX
# Attempt 1 keeps the untouched wires. If it stops or leaves violations,
# attempt 2 removes every signal wire and keeps the clock's.
# ECO_FULL_ROUTE=1 starts there. ROUTE_SPEF and ROUTE_FINISH pass through to
# the session.
set -u
in=$1 out=$2 drc=$3 log=$4
rm -f "$out"
full=${ECO_FULL_ROUTE:-0}
[ "$full" = 1 ] || full=0
for attempt in 1 2; do
    echo "eco_route: attempt $attempt, full route $full"
    start=$(date +%s)
    ROUTE_IN=$in ROUTE_OUT=$out ROUTE_FULL=$full ROUTE_DRC=$drc \
        openroad -no_init -no_splash -exit -log "$log.attempt$attempt.log" \
        "$ROOT/flow/eco_route.tcl" > "$log.attempt$attempt.out" 2>&1
    status=$?
    grep '^eco_route:' "$log.attempt$attempt.out"
    echo "eco_route: attempt $attempt took $(( ($(date +%s) - start + 30) / 60 )) min"
    case $status in
        0) [ -f "$out" ] || { echo "eco_route: $out not written"; exit 1; }
           echo "eco_route: routed at attempt $attempt"; exit 0 ;;
        3|4) [ "$full" = 1 ] && { echo "eco_route: no clean route with every signal wire rerouted"; exit 1; }
           full=1 ;;
        *) echo "eco_route: attempt $attempt failed ($status)"; tail -n 5 "$log.attempt$attempt.out"; exit 1 ;;
    esac
done
