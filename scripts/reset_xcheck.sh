#!/usr/bin/env bash
# Four-state reset check: no control output unknown once the resets have acted.
# Usage: [RTL=FILES MODELS=FILES DEFINES=NAMES OUT=DIR] scripts/reset_xcheck.sh [+check_from=N] [+skip_ring_reset]
set -euo pipefail
cd "$(dirname "$0")/.."

if [ -z "${SIM4:-}" ]; then
    echo "reset_xcheck: SIM4 is not set (the four-state simulator command, see tools/)" >&2
    exit 2
fi

# RTL, MODELS and DEFINES give another design's sources, such as release
# 1.1's patched copy and its SRAM models with their clock gate check.
out=${OUT:-build/probe/reset_xcheck}
mkdir -p "$out"
ls ${RTL:-rtl/*.v} ${MODELS:-tb/models/*.v} > "$out/files.f"
for define in ${DEFINES:-}; do
    echo "+define+$define" >> "$out/files.f"
done
echo tests/reset/reset_xcheck_tb.sv >> "$out/files.f"

log="$out/run.log"
status=0
$SIM4 -f "$out/files.f" --top reset_xcheck_tb "$@" > "$log" 2>&1 || status=$?

grep -E '^(BENCH|reset_xcheck_tb)' "$log" || true
if [ "$status" != 0 ] || ! grep -q '^BENCH PASS' "$log"; then
    tail -5 "$log"
    echo "reset_xcheck: FAIL (exit $status, log $log)" >&2
    exit 1
fi
echo "reset_xcheck: PASS"
