#!/bin/sh
# words: stage database, output folder, and optionally the start and end of the power window in ns
set -e
: "${PNR:?}" "${POWER_SIM:?}" "${SDC:?}" "${DESIGN_FILE:?}" "${NUM_OUTPUTS:?}" "${THREADS:?}" "${PDK_ROOT:?}"

fail() {
    echo "cts_power: FAIL, $*"
    exit 1
}

[ $# -eq 2 ] || [ $# -eq 4 ] || fail "give a database, an output folder and optionally the window's start and end in ns"
database=$1
out=$2
start=${3:-}
end=${4:-}
scripts=$(cd "$(dirname "$0")" && pwd)
helper="python3 $scripts/cts_power.py"

# the bench includes its files by their path from the repository root
[ -r tb/vychegda_rpt_tb.sv ] || fail "run from the repository root"
[ -r "$database" ] || fail "$database missing"
[ -r "$DESIGN_FILE" ] || fail "$DESIGN_FILE missing"

check_window() {
    awk -v start="$1" -v end="$2" 'BEGIN {
        number = "^[0-9]+([.][0-9]+)?$"
        exit !(start ~ number && end ~ number && end + 0 > start + 0)
    }' || fail "the window from ${1:-nothing} to ${2:-nothing} ns holds no time"
}
if [ -n "$start" ]; then
    check_window "$start" "$end"
fi

mkdir -p "$out"
rm -rf "$out/obj"
rm -f "$out"/netlist.v "$out"/cells.v "$out"/cells_traced.v "$out"/files.f "$out"/window.vcd "$out"/*.log "$out"/*.rpt "$out"/*.json "$out"/*.tsv

# netlist
POWER_STEP=netlist POWER_DB=$database POWER_OUT=$out $PNR "$scripts/cts_power.tcl" > "$out/netlist.log" 2>&1 \
    || { tail -20 "$out/netlist.log"; fail "no netlist from $database, see $out/netlist.log"; }

# cell models
# the Liberty reader gives no model of the clock gate, a latch, so the one in tb/formal is compiled
views=$PDK_ROOT/ihp-sg13g2/libs.ref
yosys -q -p "read_liberty -ignore_miss_func $views/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || { tail -20 "$out/cells.log"; fail "no cell models, see $out/cells.log"; }
! grep -q '^module sg13g2_slgcp_1(' "$out/cells.v" || fail "the Liberty reader modelled sg13g2_slgcp_1"

# the inner nets of the cell models, about half of all changes in the dump, are kept out of it,
# because the power is read at the cells' pins
awk '
/^module / {
    header = $0
    sub(/^[^(]*\(/, "", header)
    sub(/\).*$/, "", header)
    split("", port)
    count = split(header, names, /, */)
    for (i = 1; i <= count; i++)
        port[names[i]] = 1
    state = "ports"
    print
    next
}
state == "ports" && /^  (input|output|inout|wire) [A-Za-z0-9_]+;$/ {
    name = $2
    sub(/;$/, "", name)
    if (name in port) {
        print
        next
    }
}
state == "ports" && !/^endmodule/ {
    print "  /* verilator tracing_off */"
    state = "inner"
}
/^endmodule/ {
    if (state == "inner")
        print "  /* verilator tracing_on */"
    state = ""
}
{ print }
' "$out/cells.v" > "$out/cells_traced.v"

# file list
macros=$(sed -n 's/^ *\(RM_IHPSG13_[A-Za-z0-9_]*\) .*/\1/p' "$out/netlist.v" | sort -u)
[ -n "$macros" ] || fail "no SRAM in $out/netlist.v"
{
    echo "$out/cells_traced.v"
    echo tb/formal/sg13g2_slgcp_1.v
    echo "$views/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$views/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for macro in $macros; do
        echo "$views/sg13g2_sram/verilog/$macro.v"
    done
    echo "$out/netlist.v"
    $helper options "$DESIGN_FILE" "$NUM_OUTPUTS"
    echo "$scripts/cts_power_dump.sv"
} > "$out/files.f"

# simulator build
# the netlist names most nets and cells with a leading underscore, which the dump leaves out
# without --trace-underscore
$POWER_SIM --binary --timing --trace --trace-underscore -DFUNCTIONAL --top-module cts_power_dump -Wno-fatal \
    -Mdir "$out/obj" -f "$out/files.f" > "$out/build.log" 2>&1 \
    || { grep -m 20 -i error "$out/build.log"; fail "the netlist bench did not build, see $out/build.log"; }
bench=$out/obj/Vcts_power_dump
plusargs=$($helper plusargs "$DESIGN_FILE")

# window from a whole run
if [ -z "$start" ]; then
    $bench $plusargs > "$out/bench.log" 2>&1 || { tail -20 "$out/bench.log"; fail "the workload run failed, see $out/bench.log"; }
    grep -q '^BENCH PASS$' "$out/bench.log" || fail "the workload run did not pass, see $out/bench.log"
    window=$($helper window "$out/bench.log") || exit 1
    start=${window% *}
    end=${window#* }
    check_window "$start" "$end"
fi
echo "cts_power: window from $start to $end ns"

# dump of the window
$bench $plusargs +power_dump="$out/window.vcd" +power_start_ns="$start" +power_end_ns="$end" > "$out/dump.log" 2>&1 \
    || { tail -20 "$out/dump.log"; fail "the dump run failed, see $out/dump.log"; }
grep -q '^power_dump: off at' "$out/dump.log" || fail "the dump run ended before the window did, see $out/dump.log"
steps=$($helper steps "$out/window.vcd" "$start" "$end") || exit 1

# power
POWER_STEP=power POWER_DB=$database POWER_OUT=$out POWER_VCD=$out/window.vcd POWER_SCOPE=cts_power_dump/bench/dut \
    POWER_BEGIN=${steps% *} POWER_END=${steps#* } $PNR "$scripts/cts_power.tcl" > "$out/power.log" 2>&1 \
    || { tail -20 "$out/power.log"; fail "no power report, see $out/power.log"; }
cat "$out/power.rpt"
$helper report "$out" 0.9

# the dump of the whole window takes about 1.3 GB
rm -f "$out/window.vcd"
