#!/usr/bin/env bash
# Scale round trip probe on the workload run.
# Usage: [RTL=FILES MODELS=FILES DEFINES=NAMES OUT=DIR] scripts/round_trip.sh [--two-state] [+limit=N] [+segment_slice=N] [+period_ns=T]
set -euo pipefail
cd "$(dirname "$0")/.."

two_state=0
if [ "${1:-}" = "--two-state" ]; then
    two_state=1
    shift
fi

# RTL, MODELS and DEFINES give another design's sources, as in the reset
# check.
out=${OUT:-build/probe/round_trip}
mkdir -p "$out"
ls ${RTL:-rtl/*.v} ${MODELS:-tb/models/*.v} > "$out/files.f"
for define in ${DEFINES:-}; do
    echo "+define+$define" >> "$out/files.f"
done
echo tests/probe/round_trip_tb.sv >> "$out/files.f"

log="$out/four_state.log"
if [ "$two_state" = 1 ]; then
    log="$out/two_state.log"
    if [ -z "${VERILATOR:-}" ]; then
        echo "round_trip: VERILATOR is not set (the two-state simulator command, see tools/)" >&2
        exit 2
    fi

    # The model's build folder is kept apart from the four-state run.
    $VERILATOR -j 2 --top-module round_trip_tb -Mdir "$out/model" -o round_trip \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -f "$out/files.f" > "$out/build.log" 2>&1 \
        || { tail -20 "$out/build.log"; echo "round_trip: build failed" >&2; exit 1; }
    status=0
    "$out/model/round_trip" "$@" > "$log" 2>&1 || status=$?
else
    if [ -z "${SIM4:-}" ]; then
        echo "round_trip: SIM4 is not set (the four-state simulator command, see tools/)" >&2
        exit 2
    fi
    status=0
    $SIM4 -f "$out/files.f" --top round_trip_tb "$@" > "$log" 2>&1 || status=$?
fi

grep -E '^(SEGMENT|FIGURE|BENCH|round_trip_tb)' "$log" || true
if [ "$status" != 0 ] || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^FIGURE scale_round_trip_cycles' "$log"; then
    tail -5 "$log"
    echo "round_trip: FAIL (exit $status, log $log)" >&2
    exit 1
fi
echo "round_trip: PASS"
