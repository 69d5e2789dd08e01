#!/usr/bin/env bash
# The sequence behind make signoff. The Makefile passes MAKE, SIGNOFF_JOBS, SIGNOFF_MODE_FLAGS
# (--record for a working run, --release for the release run), the configuration, its output
# folder and the views' checks.
#
#  1. the layout and its GDS; its sign-off run starts in the background
#  2. the project checks of the layout, beside that run
#  3. the views and their checks, still beside it
#
# Memory: one sign-off run at a time. Two whole runs side by side with other work once ran the
# machine (48 GiB) out of memory; the run's peak is written to OUT.memory by mem_watch.py.
#
# Every step runs, failing or not. The sign-off run passes only with SIGNOFF PASS. A failed step
# named in signoff/pending is a listed miss; the script fails when any other step failed and
# ends on one line of counts, as CI does.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/steps.sh

MAKE=${MAKE:-make}
: "${SIGNOFF_JOBS:?}" "${SIGNOFF_MODE_FLAGS:?}" "${SIGNOFF_CONFIG:?}" "${SIGNOFF_OUT:?}" "${VIEWS_CHECKS:?}"

# project checks of the layout; words after the first are make variables
CHECKS=(
    "equiv" "equiv_routed EQ_STAGE=finish" "check_floorplan" "check_interface INTERFACE_STAGE=finish" "check_interface_bad INTERFACE_STAGE=finish"
    "groute_trial" "check_decap DECAP_STAGE=finish" "check_clocks" "check_bad_inputs"
    "scan_sim SCAN_STAGE=route" "reset_sim" "check_wells" "check_wells_bad" "compare_gds_bad"
    "sram_leads LEADS_STAGE=finish" "sram_leads_bad LEADS_STAGE=finish"
)

# one project check: make TARGET VAR=VALUE ..., named by its target
make_step() {
    local words
    read -r -a words <<< "$1"
    step "${words[0]}" $MAKE "${words[@]}"
}

# signoff run TOML into OUT with the mode's flags; passes only with SIGNOFF PASS
signoff_run() {
    local toml=$1 out=$2
    mkdir -p "$(dirname "$out")"
    # shellcheck disable=SC2086  # the flag list is meant to split into words
    python3 scripts/mem_watch.py "$out.memory" -- \
        signoff run "$toml" --out "$out" -j "$SIGNOFF_JOBS" $SIGNOFF_MODE_FLAGS > "$out.log" 2>&1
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
    make_step "$check"
done

if [[ -n $run ]]; then
    step signoff wait "$run"
else
    step signoff false
fi

summary
