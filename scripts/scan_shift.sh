#!/usr/bin/env bash
# Scan shift simulation of a level's stitched netlist.
# Usage: scripts/scan_shift.sh lane NETLIST [--cut]
#        scripts/scan_shift.sh top NETLIST LANE_NETLIST [--cut]
# --cut ties one scan input in a copy of the netlist low, which must fail.
# SRAM_MODELS and SIM_DEFINES give other SRAM models and their defines.
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift: FAIL: $*" >&2
    exit 1
}

level=${1:-}
case "$level" in
    lane) [ $# -ge 2 ] || fail "usage: scan_shift.sh lane NETLIST [--cut]" ;;
    top) [ $# -ge 3 ] || fail "usage: scan_shift.sh top NETLIST LANE_NETLIST [--cut]" ;;
    *) fail "the level is lane or top, not '$level'" ;;
esac
netlist=$2
lane_netlist=""
[ "$level" = top ] && lane_netlist=$3
cut=0
[ "${*: -1}" = --cut ] && cut=1

[ -n "${VERILATOR:-}" ] || fail "VERILATOR is not set (the two-state simulator command, see tools/)"
[ -n "${LIB_FILES:-}" ] || fail "LIB_FILES is not set"
for file in $netlist $lane_netlist; do
    [ -r "$file" ] || fail "cannot read $file"
done

out=${OUT:-build/scan/$level}
[ "$cut" = 1 ] && out=$out-cut
rm -rf "$out"
mkdir -p "$out"

# A cut halfway down the file's scan inputs breaks one chain.
netlists="$netlist $lane_netlist"
if [ "$cut" = 1 ]; then
    inputs=$(grep -c '\.SI(' "$netlist") || fail "no scan inputs in $netlist"
    awk -v cut=$((inputs / 2)) '/\.SI\(/ && ++seen == cut { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); print "cut:", $0 > "/dev/stderr" } { print }' \
        "$netlist" > "$out/netlist.v" 2> "$out/cut.txt"
    grep -q "1'b0" "$out/cut.txt" || fail "no scan input was cut"
    cat "$out/cut.txt"
    netlists="$out/netlist.v $lane_netlist"
fi

# Every scan flop must be on a chain, and each lane carries its own.
flops=$(grep -c '^ *SDFH' "$netlist") || fail "no scan flops in $netlist"
defines=""
if [ "$level" = top ]; then
    lanes=$(grep -c '^ *rawenc_lane ' "$netlist") || fail "no lane instances in $netlist"
    lane_flops=$(grep -c '^ *SDFH' "$lane_netlist") || fail "no scan flops in $lane_netlist"
    flops=$((flops + lanes * lane_flops))
    defines=+define+TOP_LEVEL
fi

KEEP=ICGx1_ASAP7_75t_L tclsh scripts/cell_models.tcl "$out/cells.v" $netlists

{
    echo "$out/cells.v"
    echo tb/models/ICGx1_ASAP7_75t_L.v
    [ "$level" = top ] && ls ${SRAM_MODELS:-tb/models/fakeram*.v}
    for file in $netlists; do echo "$file"; done
    echo tests/scan/scan_shift_tb.sv
} > "$out/files.f"

# The run is a few thousand cycles, so the model is compiled unoptimized.
$VERILATOR -j 4 --top-module scan_shift_tb -Mdir "$out/model" -o scan_shift $defines ${SIM_DEFINES:-} \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -f "$out/files.f" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "the simulator build failed"; }

status=0
"$out/model/scan_shift" +flops=$flops +verilator+rand+reset+2 +verilator+seed+7 > "$out/sim.log" 2>&1 || status=$?
grep -E '^(chain|FIGURE|SCAN|scan_shift_tb)' "$out/sim.log" || true
if [ "$status" != 0 ] || ! grep -q '^SCAN PASS' "$out/sim.log"; then
    tail -3 "$out/sim.log"
    fail "$level (exit $status, log $out/sim.log)"
fi
echo "scan_shift: $level PASS"
