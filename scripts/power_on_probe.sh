#!/usr/bin/env bash
# Power-on probe: ring reset held across 1 to 4 ring edges, from an unknown
# start and from random starts.
# Usage: RTL=FILES MODELS=FILES DEFINES=NAMES OUT=DIR SIM4=CMD VERILATOR=CMD scripts/power_on_probe.sh PERIOD_NS [STARTS]
set -euo pipefail
cd "$(dirname "$0")/.."

period=${1:?period in ns}
starts=${2:-100}
for tool in SIM4 VERILATOR; do
    if [ -z "${!tool:-}" ]; then
        echo "power_on_probe: $tool is not set (see tools/)" >&2
        exit 2
    fi
done

out=${OUT:?output folder}
rm -rf "$out"
mkdir -p "$out"
ls $RTL $MODELS > "$out/files.f"
for define in ${DEFINES:-}; do
    echo "+define+$define" >> "$out/files.f"
done
echo tests/probe/power_on_tb.sv >> "$out/files.f"

# four-state start, first ring edge 1.5 ns into the run
for edges in 1 2 3 4; do
    $SIM4 -f "$out/files.f" --top power_on_tb +period_ns=$period +ring_edges=$edges \
        > "$out/four_state_$edges.log" 2>&1 || { tail -5 "$out/four_state_$edges.log"; exit 1; }
done

# Random starts. The first ring edge moves from 0.5 to 2.975 ns into the
# run, so that it falls before, between and after the clk edges that carry
# the core reset in.
$VERILATOR -j 2 --top-module power_on_tb -Mdir "$out/model" -o power_on \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -f "$out/files.f" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "power_on_probe: build failed" >&2; exit 1; }
for edges in 1 2 3 4; do
    for seed in $(seq 1 "$starts"); do
        phase=$(awk -v s="$seed" 'BEGIN { printf "%.3f", 0.5 + 0.025 * (s % 100) }')
        "$out/model/power_on" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed \
            +period_ns=$period +ring_edges=$edges +ring_phase_ns=$phase
    done > "$out/two_state_$edges.log" 2>&1
done

python3 - "$out" "$starts" <<'EOF'
import re, sys
from pathlib import Path

out, starts = Path(sys.argv[1]), int(sys.argv[2])
line = re.compile(r"^POWER_ON seed (\d+) ring_edges (\d+) ring_phase_ns \S+ first_status ([01xz]{32}) "
                  r"pending ([01xz]) refused ([01xz]) after_update_refused ([01xz]) reads (\d+) "
                  r"taken_mode ([01xz]) taken_index (\S+)$")

def runs(log, count):
    lines = [text for text in log.read_text().splitlines() if text.startswith("POWER_ON")]
    found = [m for m in map(line.match, lines) if m]
    if len(lines) != count or len(found) != count:
        sys.exit(f"power_on_probe: {log} holds {len(found)} readable runs of {count}, {len(lines)} result lines")
    return found

print("start      ring edges  runs  status unknown or not 0  pending 1  update refused  reload not index 8")
for edges in range(1, 5):
    for kind, log, count in (("four-state", out / f"four_state_{edges}.log", 1),
                             ("random", out / f"two_state_{edges}.log", starts)):
        found = runs(log, count)
        status = sum(m[3] != "0" * 32 for m in found)
        pending = sum(m[4] != "0" for m in found)
        refused = sum(m[6] != "0" for m in found)
        index = sum(m[8] != "1" or m[9] != "8" for m in found)
        print(f"{kind:<10} {edges:>10}  {count:>4}  {status:>23}  {pending:>9}  {refused:>14}  {index:>18}")
EOF
