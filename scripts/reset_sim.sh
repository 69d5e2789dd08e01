#!/bin/sh
# words: source list, output folder
set -e

list=$1
out=$2
mkdir -p "$out"

# clock gate cell of the kit, SRAM models, design, bench
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
    printf '%s\n' "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" tb/models/sram_model.v \
        tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
        tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    grep -v '^[[:space:]]*$' "$list"
    echo tb/reset_x_tb.sv
} > "$out/files.f"

status=0
$RESET_SIM "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
grep '^reset_x' "$out/sim.log" || true
if [ $status -ne 0 ] || ! grep -q '^reset_x: PASS' "$out/sim.log"; then
    echo "reset_x: failed, see $out/sim.log"
    exit 1
fi
