#!/usr/bin/env bash
# The sequence behind make signoff. The Makefile passes MAKE, SIGNOFF_JOBS, SIGNOFF_MODE_FLAGS
# (--record for a working run, --release for the release run), both configurations with their
# output folders, the eco's -D flags, the views' checks and the make variables that point the
# views at the eco's layout, with PART and the STEP_PREFIX that names its steps. Each part builds in
# a folder of its own, so the two parts' sequences can run side by side in one checkout.
#
#  1. the part's layout and its GDS; its sign-off run starts in the background
#  2. the part's project checks, views and view checks, beside that run
#  3. the eco, its GDS and its checks, still beside it
#  4. the eco's sign-off run, started only once the part's run has ended
#  5. the eco's views and their checks, beside the eco's sign-off run
#
# Memory: one sign-off run at a time. Two whole runs side by side with other work once ran the
# machine (48 GiB) out of memory; each run's peak is written to OUT.memory by mem_watch.py.
#
# Every step runs, failing or not. A sign-off run passes only with SIGNOFF PASS. A failed step
# named in signoff/pending is a listed miss; the script fails when any other step failed and
# ends on one line of counts, as CI does.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/steps.sh

MAKE=${MAKE:-make}
: "${SIGNOFF_JOBS:?}" "${SIGNOFF_MODE_FLAGS:?}" "${SIGNOFF_CONFIG:?}" "${SIGNOFF_OUT:?}" "${VIEWS_CHECKS:?}"
: "${ECO_SIGNOFF_CONFIG:?}" "${ECO_SIGNOFF_OUT:?}" "${ECO_SIGNOFF_FLAGS:?}" "${ECO_VIEWS:?}"

# project checks of the layout; words after the first are make variables
CHECKS=(
    "equiv" "equiv_routed EQ_STAGE=finish" "check_floorplan" "check_interface INTERFACE_STAGE=finish" "check_interface_bad INTERFACE_STAGE=finish"
    "groute_trial" "check_decap DECAP_STAGE=finish" "check_clocks" "check_bad_inputs"
    "scan_sim SCAN_STAGE=route" "reset_sim" "check_wells" "check_wells_bad" "compare_gds_bad"
    "sram_leads LEADS_STAGE=finish" "sram_leads_bad LEADS_STAGE=finish"
)
ECO_CHECKS=(
    "eco_reference" "eco_reference_bad" "eco_equiv" "eco_equiv_routed" "eco_scan_sim" "eco_reset_sim"
    "eco_check_wells" "check_base_layers" "check_base_layers_bad" "eco_paths" "eco_paths_bad"
)

# one project check: make TARGET VAR=VALUE ..., named by its target and SUFFIX, with more
# make variables in EXTRA
make_step() {
    local suffix=$1 check=$2 extra=${3:-}
    local words
    read -r -a words <<< "$check"
    # shellcheck disable=SC2086  # EXTRA is meant to split into words
    step "${words[0]}$suffix" $MAKE "${words[@]}" $extra
}

# signoff run TOML into OUT with the mode's flags; passes only with SIGNOFF PASS
signoff_run() {
    local toml=$1 out=$2
    shift 2
    mkdir -p "$(dirname "$out")"
    # shellcheck disable=SC2086  # the flag list is meant to split into words
    python3 scripts/mem_watch.py "$out.memory" -- \
        signoff run "$toml" --out "$out" -j "$SIGNOFF_JOBS" $SIGNOFF_MODE_FLAGS "$@" > "$out.log" 2>&1
    echo "--- $toml"
    tail -n 3 "$out.log"
    cat "$out.memory"
    [[ $(grep -E '^SIGNOFF ' "$out.log" | tail -n 1) == "SIGNOFF PASS"* ]]
}

run=""
if step gds $MAKE gds; then
    signoff_run "$SIGNOFF_CONFIG" "$SIGNOFF_OUT" & run=$!
fi
for check in "${CHECKS[@]}" views $VIEWS_CHECKS; do
    make_step "" "$check"
done

eco_ready=""
if step eco_gds $MAKE eco_gds; then
    eco_ready=1
    for check in "${ECO_CHECKS[@]}"; do
        make_step "" "$check"
    done
fi

if [[ -n $run ]]; then
    step signoff wait "$run"
else
    step signoff false
fi

eco=""
if [[ -n $eco_ready ]]; then
    # shellcheck disable=SC2086  # the flag list is meant to split into words
    signoff_run "$ECO_SIGNOFF_CONFIG" "$ECO_SIGNOFF_OUT" $ECO_SIGNOFF_FLAGS & eco=$!
    for check in views $VIEWS_CHECKS; do
        make_step "_eco" "$check" "$ECO_VIEWS"
    done
fi

if [[ -n $eco ]]; then
    step signoff_eco wait "$eco"
else
    step signoff_eco false
fi

summary
