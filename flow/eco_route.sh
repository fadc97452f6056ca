#!/bin/bash
# Detailed route of an ECO database in attempts, each a session of its own
# (flow/eco_route.tcl). Usage: eco_route.sh IN OUT DRC LOG_PREFIX
# A route starts from the untouched wires. If it stops or leaves violations,
# the next attempt removes every signal wire and keeps the clock's.
# ECO_FULL_ROUTE=1 starts there. ROUTE_SPEF and ROUTE_FINISH pass through to
# the session.
# Each route is checked in a session of its own around the routed nets
# (flow/eco_route_metal_check.tcl), since the router does not judge corner
# spacing against the ruled clock wires that it holds as special boxes. The
# routed nets there include every kept wire that the route changed. A
# marker between a routed net and a ruled net becomes a keepout for the
# next attempt; other markers at routed nets are listed.
set -u
in=$1 out=$2 drc=$3 log=$4
rm -f "$out"
full=${ECO_FULL_ROUTE:-0}
[ "$full" = 1 ] || full=0
markers=$log.markers
rm -f "$markers"
touch "$markers"
for attempt in 1 2 3 4; do
    echo "eco_route: attempt $attempt, full route $full, $(wc -l < "$markers") markers kept out"
    start=$(date +%s)
    nets=$log.attempt$attempt.nets
    ROUTE_IN=$in ROUTE_OUT=$out ROUTE_FULL=$full ROUTE_DRC=$drc ROUTE_NETS=$nets ROUTE_MARKERS=$markers \
        openroad -no_init -no_splash -exit -log "$log.attempt$attempt.log" \
        "$ROOT/flow/eco_route.tcl" > "$log.attempt$attempt.out" 2>&1
    status=$?
    grep '^eco_route:' "$log.attempt$attempt.out"
    echo "eco_route: attempt $attempt took $(( ($(date +%s) - start + 30) / 60 )) min"
    case $status in
        0) [ -f "$out" ] || { echo "eco_route: $out not written"; exit 1; } ;;
        3|4) [ "$full" = 1 ] && { echo "eco_route: no clean route with every signal wire rerouted"; exit 1; }
           full=1
           continue ;;
        *) echo "eco_route: attempt $attempt failed ($status)"; tail -n 5 "$log.attempt$attempt.out"; exit 1 ;;
    esac

    found=$log.attempt$attempt.markers
    rm -f "$found"
    SCRATCH_RULED_ONLY=1 SCRATCH_OUT=$out SCRATCH_NETS=$nets SCRATCH_CHECK=$log.attempt$attempt.check.rpt SCRATCH_MARKERS=$found \
        SCRATCH_THREADS=${ECO_THREADS:-${FLOW_THREADS:-8}} \
        openroad -no_init -no_splash -exit -log "$log.attempt$attempt.check.log" \
        "$ROOT/flow/eco_route_metal_check.tcl" > "$log.attempt$attempt.check.out" 2>&1
    status=$?
    grep '^eco_route_metal: check' "$log.attempt$attempt.check.out" | sed 's/^eco_route_metal:/eco_route:/'
    case $status in
        0) echo "eco_route: routed at attempt $attempt"; exit 0 ;;
        5) cat "$found" >> "$markers"
           rm -f "$out" ;;
        *) echo "eco_route: check of attempt $attempt failed ($status)"; tail -n 5 "$log.attempt$attempt.check.out"; exit 1 ;;
    esac
done
echo "eco_route: no clean route in $attempt attempts"
exit 1
