#!/bin/bash
# Equivalence of a placed netlist and its RTL, with scan held off
# usage: LIB_FILES=... [BLACKBOXES=...] tools/equivalence.sh TOP NETLIST STAGES WORK RTL...
set -euo pipefail
top=$1 netlist=$2 stages=$3 work=$4
shift 4

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
for lib in $LIB_FILES; do lib_args+=(--lib "$lib"); done
box_args=()
for box in ${BLACKBOXES:-}; do box_args+=(--blackbox "$box"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
touch "$work/in/ref.v.boxes"

# The RTL ties scan_out low and the netlist carries the chains there, so
# the port leaves both designs.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out,\s*", "", head)
rest = re.sub(r"^\s*output\s+(\[[^]]+\]\s*)?scan_out;", r" wire \1scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
cp -r "$stages" "$work/in/stages"

# Where the RTL leaves a value open (a read past the end of an array), the
# netlist may take any value there.
golden_x=free
if grep -q '^x ' "$work/in/ref.found"; then golden_x=dont_care; fi

libs=$(printf "'%s', " $LIB_FILES)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
reset: {rst_n: 0}
reset_cycles: 3
golden_x: $golden_x
coarse_cells: true
clock: ${CLOCKS:-[clk]}
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: 8
report_json: 'report.json'
JOB
if [ -n "${EXTRA_JOB:-}" ]; then echo "$EXTRA_JOB" >> "$work/job.yaml"; fi

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
tail -5 eqcheck.log
