#!/usr/bin/env bash
# usage: prove_mutant.sh SCOPE SED_EDIT OUT_DIR
set -euo pipefail

scope=$1
edit=$2
out=$3

case $scope in
    ports | editor) ;;
    *) echo "prove_mutant: unknown scope $scope (ports or editor)"; exit 2 ;;
esac

# inputs
rm -rf "$out"
mkdir -p "$out"
cp tb/formal/island_scheduler_miter.sby tb/formal/island_scheduler_miter.sv tb/formal/island_scheduler_editor.sv \
    tb/formal/sg13g2_slgcp_1.v rtl/clock_gate.v rtl/island_scheduler.v "$out/"

# mutant copy
sed -e "$edit" -e 's/^module island_scheduler (/module island_scheduler_mutant (/' \
    rtl/island_scheduler.v > "$out/island_scheduler_mutant.v"

# an edit that matches nothing would compare the design with itself
changed=$(diff rtl/island_scheduler.v "$out/island_scheduler_mutant.v" | grep -c '^[<>]' || true)
if [ "$changed" -le 2 ]; then
    echo "prove_mutant: the edit '$edit' changes nothing in island_scheduler"
    exit 2
fi
diff rtl/island_scheduler.v "$out/island_scheduler_mutant.v" | sed '1,4d' || true

# proof
job=island_scheduler_miter_$scope
start=$(date +%s)
(cd "$out" && sby -f -j 4 island_scheduler_miter.sby "$scope") > "$out/sby.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
status=$(awk '{print $1}' "$out/$job/status" 2>/dev/null || echo ERROR)
grep 'summary:' "$out/sby.log" | sed 's/^.*summary: /  /'
echo "prove_mutant: $scope, $status after $seconds s"

if [ "$status" = PASS ]; then
    exit 0
fi

if [ "$status" != FAIL ]; then
    echo "prove_mutant: no proof, see $out/sby.log"
    exit 2
fi

# an invariant that fails alone leaves the outputs undecided
failed=$(grep 'summary: *failed assertion' "$out/sby.log" | sed -n 's/.*\.output_\([a-z_]*\) at .*/\1/p' | sort -u)
if [ -z "$failed" ]; then
    echo "prove_mutant: only a strengthening invariant failed, so the outputs are undecided"
    exit 2
fi

trace=$(grep -m 1 'summary: counterexample trace' "$out/sby.log" | sed 's/.*: //')
columns="clk rst_n test_enable stream_events stream_live host_pending host_pending_slot"
outputs=
if [ "$scope" = editor ]; then
    outputs=miter.
fi
for output in $failed; do
    columns="$columns ${outputs}original_$output ${outputs}mutant_$output"
done
echo "prove_mutant: outputs differ ($(echo $failed)), trace $out/$trace"
python3 tb/formal/print_trace.py "$out/$trace" $columns
exit 1
