#!/bin/bash
# Integration checks run on every landing; prints a pass/fail count and fails on any miss
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  $((SECONDS - start)) s"
        tail -n 40 "build/ci/$name.log"
    fi
    grep -E '^(PASS|FAIL|OPEN) |^SIGNOFF|^figures:' "build/ci/$name.log" | sed 's/^/      /'
}

step function signoff run signoff/ric.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8
step model python3 -m pytest -q tests/model
step sec make sec
step reset4 make reset4 reset4-selftest
step flow make ci-flow
step names make check-register-names
step eco-function bash -c 'make eco-rtl && signoff run signoff/ric_eco.toml --only lock,design,bench --out build/signoff/ci-eco -j 8'
step eco-sec make sec-eco
step clip make bench-clip
step early make early
step own-checks make check-scan-selftest check-spares-selftest check-l3-selftest compare-layers-selftest \
    check-clock-rules-selftest slack-drop-selftest

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
