#!/bin/bash
# Full rebuild to GDS of both revisions, their sign-off runs and the project's own checks; prints a pass/fail count
cd "$(dirname "$0")/.."
mkdir -p build/signoff-steps
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/signoff-steps/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  $((SECONDS - start)) s"
        tail -n 20 "build/signoff-steps/$name.log"
    fi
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
    skip signoff scan reset4 floorplan names clock eco-layout eco-signoff eco-scan eco-reset4 eco-floorplan eco-clock
    echo "$passed passed, $failed failed"
    exit 1
fi
step signoff make signoff-run
grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' build/signoff-steps/signoff.log | sed 's/^/      /'
step scan make check-scan check-scan-selftest
step reset4 make reset4 reset4-selftest
step floorplan make check-floorplan-6_final check-floorplan-selftest
step names make check-register-names
step clock make report-corners-6_6_vt
grep -E '^(slow|fast) ' build/signoff-steps/clock.log | sed 's/^/      /'

# Clip ECO revision on the base's final layout
step eco-layout make eco-clip
grep -E '^eco_clip|^eco_route|^check_eco|^FAIL' build/signoff-steps/eco-layout.log | sed 's/^/      /'
if [ ! -f build/ric_eco/6_final.gds ]; then
    skip eco-signoff eco-scan eco-reset4 eco-floorplan eco-clock
    echo "$passed passed, $failed failed"
    exit 1
fi
step eco-signoff make signoff-run-eco
grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' build/signoff-steps/eco-signoff.log | sed 's/^/      /'
step eco-scan make check-scan-eco
step eco-reset4 make reset4-eco
step eco-floorplan make check-floorplan-eco
step eco-clock make report-corners-eco
grep -E '^(slow|fast) ' build/signoff-steps/eco-clock.log | sed 's/^/      /'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
