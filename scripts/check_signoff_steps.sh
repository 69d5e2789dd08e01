#!/usr/bin/env bash
# Runs scripts/signoff.sh with a stand-in make and a stand-in sign-off command, and checks its
# bookkeeping: a failure listed in signoff/pending (groute_trial) is a listed miss, any other
# failure or a sign-off verdict other than PASS fails the script, and the last line counts.
set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/bin"

# stand-ins: VERDICT sets the sign-off verdict, FAIL_TARGET one more make target that fails
cat > "$work/bin/signoff" <<'STUB'
#!/usr/bin/env bash
echo "SIGNOFF $VERDICT stand-in"
STUB
cat > "$work/make" <<'STUB'
#!/usr/bin/env bash
[[ $1 == groute_trial || $1 == "$FAIL_TARGET" ]] && exit 2
exit 0
STUB
chmod +x "$work/bin/signoff" "$work/make"

errors=0
# expect VERDICT FAIL_TARGET STATUS LAST_LINE
expect() {
    local out status
    out=$(PATH="$work/bin:$PATH" VERDICT=$1 FAIL_TARGET=$2 MAKE="$work/make" SIGNOFF_JOBS=1 \
        SIGNOFF_MODE_FLAGS=--release SIGNOFF_OUT="$work/out/a" ECO_SIGNOFF_OUT="$work/out/b" \
        ECO_SIGNOFF_FLAGS="-D eco=x" ECO_VIEWS="VIEWS_NAME=x" VIEWS_CHECKS="check_lef_pins" \
        scripts/signoff.sh 2>&1)
    status=$?
    local last=${out##*$'\n'}
    if [[ $status -ne $3 || $last != "$4" ]]; then
        echo "check_signoff_steps: verdict $1, failing $2: status $status, '$last'; expected $3, '$4'"
        errors=$((errors + 1))
    fi
}
expect PASS none 0 "26 passed, 0 failed, 1 listed miss"
expect PASS check_lef_pins 1 "24 passed, 2 failed, 1 listed miss"
expect OPEN none 1 "24 passed, 2 failed, 1 listed miss"
expect FAIL eco_gds 1 "14 passed, 3 failed, 1 listed miss"
[[ $errors -eq 0 ]] && echo "check_signoff_steps: 4 cases as expected"
[[ $errors -eq 0 ]]
