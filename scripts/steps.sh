# Step bookkeeping shared by scripts/ci.sh and scripts/signoff.sh (sourced, not run).
# A step that fails and heads a row of signoff/pending is a listed miss and fails nothing;
# any other failure counts. summary prints the lists and one plain count line. STEP_PREFIX, where
# set, heads every step name, so that the steps of one part are told from those of another.

passed=0
failed=0
known=0
failed_steps=()
known_steps=()

# a step whose name heads a row of signoff/pending is a listed miss
listed() {
    [[ -f signoff/pending ]] && grep -qE "^$1[[:space:]]" signoff/pending
}

step() {
    local name=${STEP_PREFIX:-}$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        echo "=== $name passed in $((SECONDS - start)) s"
        passed=$((passed + 1))
        return 0
    fi
    if listed "$name"; then
        echo "=== $name failed in $((SECONDS - start)) s, listed in signoff/pending"
        known=$((known + 1))
        known_steps+=("$name")
        return 1
    fi
    echo "=== $name FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
    failed_steps+=("$name")
    return 1
}

# the lists, then one line of counts; true when nothing failed but listed misses
summary() {
    echo "failed steps: ${failed_steps[*]:-none}"
    echo "listed misses: ${known_steps[*]:-none}"
    local misses="listed misses"
    [[ $known -eq 1 ]] && misses="listed miss"
    echo "$passed passed, $failed failed, $known $misses"
    [[ $failed -eq 0 ]]
}
