#!/bin/sh
# words: stage database, chain list, output folder, and optionally a netlist to test in place of the database's
set -e

database=$1
chains=$2
out=$3
netlist=${4:-}
mkdir -p "$out"

if [ -z "$netlist" ]; then
    netlist=$out/netlist.v
    SCAN_DB=$database SCAN_NETLIST=$netlist $PNR scripts/scan_shift_sim.tcl > "$out/netlist.log" 2>&1 \
        || { tail -20 "$out/netlist.log"; exit 1; }
fi

# cell models from the slow Liberty, sram ports only
views=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries="read_liberty -ignore_miss_func $views/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    libraries="$libraries; read_liberty -lib $views/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
yosys -q -p "$libraries; write_verilog -noattr $out/cells.v; write_verilog -noattr -blackboxes $out/macros.v" > "$out/cells.log" 2>&1 \
    || { tail -20 "$out/cells.log"; exit 1; }

python3 scripts/scan_shift_sim.py "$netlist" "$chains" "$out/scan_shift_tb.v" "$out/clock_gate.v"
printf '%s\n' "$out/cells.v" "$out/macros.v" "$out/clock_gate.v" "$netlist" "$out/scan_shift_tb.v" > "$out/files.f"

status=0
$SCAN_SIM "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
grep '^scan_shift' "$out/sim.log" | grep -v 'as stitched' || true
if [ $status -ne 0 ] || ! grep -q '^scan_shift: PASS' "$out/sim.log"; then
    echo "scan_shift: failed, see $out/sim.log"
    exit 1
fi
