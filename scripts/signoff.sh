#!/bin/bash
# Full rebuild to GDS of both revisions, their sign-off runs and the project's own checks; prints a pass/fail count
cd "$(dirname "$0")/.."
mkdir -p build/signoff-steps
passed=0
failed=0

count() {
    case $1 in
        PASS*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
}

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/signoff-steps/$name.log" 2>&1; then
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        echo "FAIL  $name  $((SECONDS - start)) s"
        tail -n 20 "build/signoff-steps/$name.log"
    fi
}

step() {
    local result
    result=$(run_step "$@")
    echo "$result"
    count "$result"
}

# A step that a failed build leaves without its inputs counts as failed and is
# not run, since its make would start the build again.
skip() {
    for name in "$@"; do
        failed=$((failed + 1))
        echo "FAIL  $name  not run"
    done
}

step final make final
if [ ! -f build/ric/6_final.gds ]; then
    skip signoff scan reset4 floorplan names clock l3 spares clock-rules eco-layout eco-signoff eco-scan eco-reset4 \
        eco-floorplan eco-clock eco-spares eco-layers eco-clock-rules eco-route-check
    echo "$passed passed, $failed failed"
    exit 1
fi

# The base's sign-off run and the clip ECO both start from the base's final
# layout, so they run side by side. The sign-off command is called directly
# there, because two makes on one build folder race on the stage stamps.
run_step signoff signoff run signoff/ric.toml -j 8 --out build/signoff/ric ${SIGNOFF_FLAGS:-} \
    > build/signoff-steps/signoff.status &
base_signoff=$!

step eco-layout make eco-clip ECO_THREADS=4
grep -E '^eco_clip|^eco_route|^check_eco|^FAIL' build/signoff-steps/eco-layout.log | sed 's/^/      /'
if [ -f build/ric_eco/6_final.gds ]; then
    step eco-signoff make signoff-run-eco SIGNOFF_JOBS=6
    grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' build/signoff-steps/eco-signoff.log | sed 's/^/      /'
fi

wait $base_signoff
cat build/signoff-steps/signoff.status
count "$(head -n 1 build/signoff-steps/signoff.status)"
grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' build/signoff-steps/signoff.log | sed 's/^/      /'

step scan make check-scan check-scan-selftest
step reset4 make reset4 reset4-selftest
step floorplan make check-floorplan-6_final check-floorplan-selftest
step names make check-register-names
step clock make report-corners-6_7_recover
grep -E '^(slow|fast) |^loop L3' build/signoff-steps/clock.log | sed 's/^/      /'
step l3 make check-l3 check-l3-selftest
step spares make check-spares check-spares-selftest
grep -E '^largest|^cells over|^spare groups' build/signoff-steps/spares.log | sed 's/^/      /'
step clock-rules make check-clock-rules check-clock-rules-selftest
grep -E '^check_clock_rules' build/signoff-steps/clock-rules.log | sed 's/^/      /'

if [ ! -f build/ric_eco/6_final.gds ]; then
    skip eco-signoff eco-scan eco-reset4 eco-floorplan eco-clock eco-spares eco-layers eco-clock-rules eco-route-check
    echo "$passed passed, $failed failed"
    exit 1
fi
step eco-scan make check-scan-eco
step eco-reset4 make reset4-eco
step eco-floorplan make check-floorplan-eco
step eco-clock make report-corners-eco
grep -E '^(slow|fast) |^loop L3' build/signoff-steps/eco-clock.log | sed 's/^/      /'
step eco-spares make check-spares SPARES_DB=build/ric_eco/6_final.odb
grep -E '^largest|^cells over|^spare groups' build/signoff-steps/eco-spares.log | sed 's/^/      /'
step eco-layers make compare-layers compare-layers-selftest
grep -E '^compare_layers' build/signoff-steps/eco-layers.log | sed 's/^/      /'
step eco-clock-rules make check-clock-rules CLOCK_RULES_DB=build/ric_eco/6_final.odb
grep -E '^check_clock_rules' build/signoff-steps/eco-clock-rules.log | sed 's/^/      /'
step eco-route-check make check-eco-route-selftest ECO_THREADS=4
grep -E '^route_check_selftest' build/signoff-steps/eco-route-check.log | sed 's/^/      /'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
