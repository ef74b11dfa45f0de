#!/bin/bash
# Equivalence of one unit with a mutant inside it, against the unit as written
# usage: LIB_FILES=... GOLDEN='FILES' CANDIDATE='FILES' [BOXES='MODULES'] \
#   tools/mutant_proof.sh JOB WORK EXPECTED_EXIT
set -uo pipefail
job=$1 work=$2 expected=$3

top=$(sed -n "s/^verilog_design1_top: *'\(.*\)'$/\1/p" "$job")
if [ -z "$top" ]; then echo "$job names no top"; exit 1; fi

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
for lib in $LIB_FILES; do lib_args+=(--lib "$lib"); done
box_args=()
for box in ${BOXES:-}; do box_args+=(--blackbox "$box"); done
# the DCT's instances carry parameters
if [ ${#box_args[@]} -gt 0 ]; then box_args+=(--boxes-by-parameters); fi

# reference of the unit as written
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" $GOLDEN > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
touch "$work/in/ref.v.boxes"

# The mutant is synthesized with its registers kept by name and polarity,
# so that the stages pair everything but the registers that it changes.
gatesyn --top "$top" "${lib_args[@]}" "${box_args[@]}" --threads 4 \
  --dont-use 'SDF*' --dont-use 'DFFLQ*' --dont-use 'DFFASRHQN*' --dont-use 'DHL*' --dont-use 'DLL*' \
  --same-polarity --registers keep --provable --period 889 --stages "$work/in/stages" \
  -o "$work/in/net.v" $CANDIDATE > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }

libs=$(printf "'%s', " $LIB_FILES)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "liberty_files: [${libs%, }]"
  echo "hints: ['in/stages']"
  echo "report_json: 'report.json'"
  cat "$job"
} > "$work/job.yaml"

cd "$work"
start=$(date +%s)
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s" > verdict.txt
grep -h 'Verdict:' eqcheck.log >> verdict.txt
cat verdict.txt
if [ "$status" -ne "$expected" ]; then
  echo "expected exit $expected"
  tail -20 eqcheck.log
  exit 1
fi
