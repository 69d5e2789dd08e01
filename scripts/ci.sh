#!/usr/bin/env bash
# Landing checks: bench through sign-off, synthesis, equivalence, placement,
# the floorplan rules and the early sign-off on the placed design.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        echo "=== $name passed in $((SECONDS - start)) s"
        passed=$((passed + 1))
        return 0
    fi
    echo "=== $name FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
    failed_steps+=("$name")
    return 1
}

# a sign-off run passes when its verdict is PASS, OPEN or PARTIAL
signoff_step() {
    local out=$1
    shift
    signoff run signoff/vychegda_rpt.toml --out "$out" "$@" | tee "$out.log"
    local verdict
    verdict=$(grep -E '^SIGNOFF ' "$out.log" | tail -1 | awk '{print $2}')
    [[ $verdict == PASS || $verdict == OPEN || $verdict == PARTIAL ]]
}

mkdir -p build/ci
step function signoff_step build/ci/function --only "${CI_FUNCTION_CHECKS:-lock,design,bench}"

if step synthesis make synth; then
    step equivalence make equiv
    if step placement make place; then
        step floorplan make check_floorplan
        step early signoff_step build/ci/early --early build/flow/spares.def
    fi
fi

echo "failed steps: ${failed_steps[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
