#!/usr/bin/env bash
# Landing checks. Without PART, both parts run side by side, each at the Makefile's 4 threads,
# and the run fails when either part fails. With PART, that part alone runs; its steps are named
# with STEP_PREFIX, so that signoff/pending can list a miss of one part.
set -uo pipefail
cd "$(dirname "$0")/.."

PARTS=(vychegda_rpt_170 vychegda_rpt4_170)

if [[ -z ${PART:-} ]]; then
    mkdir -p build/ci
    pids=()
    for part in "${PARTS[@]}"; do
        PART=$part scripts/ci.sh > "build/ci/$part.log" 2>&1 &
        pids+=($!)
    done
    status=0
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
    for part in "${PARTS[@]}"; do
        echo "######## $part"
        cat "build/ci/$part.log"
    done
    echo "######## both parts"
    for part in "${PARTS[@]}"; do
        echo "$part: $(tail -n 1 "build/ci/$part.log")"
    done
    exit $status
fi

export PART
case $PART in
    vychegda_rpt_170) BUILD=build/170; STEP_PREFIX="" ;;
    vychegda_rpt4_170) BUILD=build/rpt4_170; STEP_PREFIX="rpt4_" ;;
    *) echo "ci: unknown PART $PART"; exit 1 ;;
esac
export STEP_PREFIX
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

mkdir -p "$BUILD/ci"
step function signoff_step "signoff/$PART.toml" "$BUILD/ci/function" --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" -j 4
step reset_sim make reset_sim

# the cancel proofs read the RTL alone, which both parts share
if [[ $PART == "${PARTS[0]}" ]]; then
    step prove_host_cancel make prove_host_cancel
    step prove_host_cancel_bad make prove_host_cancel_bad
fi

# the eco's patched RTL and bench; its layout belongs to make signoff
if step eco_sources make eco_sources; then
    step eco_function signoff_step "signoff/${PART}_eco.toml" "$BUILD/ci/eco_function" --only design,bench -j 4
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
        step early signoff_step "signoff/$PART.toml" "$BUILD/ci/early" --early "$BUILD/flow/spares.def"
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
