#!/usr/bin/env bash
# usage: prove_host_cancel.sh RTL OUT_DIR
# RTL is a folder holding the modules or a file list such as rtl/sources.f
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: prove_host_cancel.sh RTL OUT_DIR"
    exit 2
fi

rtl=$1
out=$2
modules="clock_gate host_store island_scheduler"

# inputs
mkdir -p "$out"
rm -rf "$out/host_cancel_func" "$out/host_cancel_scan" "$out/sby.log"
cp tb/formal/host_cancel.sby tb/formal/host_cancel.sv tb/formal/sg13g2_slgcp_1.v "$out/" || exit 2
for module in $modules; do
    if [ -d "$rtl" ]; then
        source=$rtl/$module.v
    else
        source=$(grep -E "(^|/)$module\.v$" "$rtl" | head -1)
    fi
    if [ ! -f "$source" ]; then
        echo "prove_host_cancel: no $module.v in $rtl"
        exit 2
    fi
    cp "$source" "$out/$module.v" || exit 2
done

# proof
# func holds test_enable low as in use, scan leaves it free
# sby is stopped short of 20 minutes, so that a proof which does not converge ends as undecided
start=$(date +%s)
(cd "$out" && timeout -k 30 1200 sby -f -j 4 host_cancel.sby) > "$out/sby.log" 2>&1
seconds=$(( $(date +%s) - start ))

func=$(awk '{print $1}' "$out/host_cancel_func/status" 2>/dev/null)
func=${func:-ERROR}
scan=$(awk '{print $1}' "$out/host_cancel_scan/status" 2>/dev/null)
scan=${scan:-ERROR}
if [ "$func" = PASS ] && [ "$scan" = PASS ]; then
    status=PASS
elif [ "$func" = FAIL ] || [ "$scan" = FAIL ]; then
    status=FAIL
else
    status=UNKNOWN
fi
echo "prove_host_cancel: func $func, scan $scan"
echo "prove_host_cancel: $status after $seconds s"

if [ "$status" = PASS ]; then
    exit 0
fi

if [ "$status" != FAIL ]; then
    echo "prove_host_cancel: no proof, see $out/sby.log"
    exit 2
fi

# counterexample, last clocks up to the branch
task=func
if [ "$func" != FAIL ]; then
    task=scan
fi
trace=$(grep -m 1 "\[host_cancel_$task\] summary: counterexample trace: " "$out/sby.log" | sed 's/.*: //')
if [ -z "$trace" ] || [ ! -f "$out/$trace" ]; then
    echo "prove_host_cancel: FAIL without a trace, see $out/sby.log"
    exit 1
fi
echo "prove_host_cancel: branch taken in $task, trace $out/$trace"
columns="clk rst_n test_enable valid_write write_bits host_valid host_pending host_pending_slot"
columns="$columns first_decide next_decide take_host take_host_slot host_cancel sched_clk cancel_taken"
python3 tb/formal/print_trace.py "$out/$trace" $columns > "$out/trace.txt"
head -1 "$out/trace.txt"
tail -16 "$out/trace.txt"
exit 1
