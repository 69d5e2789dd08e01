#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

# a sign-off run of CONFIG passes when its verdict is PASS, OPEN or PARTIAL
signoff_step() {
    local config=$1 out=$2
    shift 2
    signoff run "$config" --out "$out" "$@" | tee "$out.log"
    local verdict
    verdict=$(grep -E '^SIGNOFF ' "$out.log" | tail -1 | awk '{print $2}')
    [[ $verdict == PASS || $verdict == OPEN || $verdict == PARTIAL ]]
}

mkdir -p build/170/ci
step function signoff_step signoff/vychegda_rpt_170.toml build/170/ci/function --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" -j 4
step reset_sim make reset_sim

step prove_host_cancel make prove_host_cancel
step prove_host_cancel_bad make prove_host_cancel_bad

# the eco's patched RTL and bench; its layout belongs to make signoff
if step eco_sources make eco_sources; then
    step eco_function signoff_step signoff/vychegda_rpt_170_eco.toml build/170/ci/eco_function --only design,bench -j 4
    step eco_reset_sim make eco_reset_sim
fi

# fill, the GDS merge, sign-off on the filled layout, the trial route and the bad-input runs
# belong to make signoff
if step synthesis make synth; then
    step equivalence make equiv
    step eco_equiv make eco_equiv
    if step placement make place; then
        step floorplan make check_floorplan
        step interface make check_interface
        step interface_bad make check_interface_bad
        step early signoff_step signoff/vychegda_rpt_170.toml build/170/ci/early --early build/170/flow/spares.def
        if step scan_stitch make scan_stitch; then
            step scan_sim make scan_sim
            if step cts make cts && step decap make decap && step groute make groute && step route make route; then
                step equiv_routed make equiv_routed
                step scan_sim_routed make scan_sim SCAN_STAGE=route
            fi
        fi
    fi
fi

summary
