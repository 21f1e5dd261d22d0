#!/usr/bin/env bash
set -euo pipefail

# The checker refuses a path through a link, and the build folder may be one.
dir=$(realpath -m "$EQUIV_DIR")
rm -rf "$dir"
mkdir -p "$dir/in"

# REFERENCE
# The scan outputs are constants in the RTL and the chains in the netlist, so both sides go without them.
lib_args=()
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $EQUIV_BLACKBOXES; do
  box_args+=(--blackbox "$box")
done
gatesyn ref --top "$EQUIV_TOP" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --findings "$dir/in/ref.findings" -o "$dir/in/ref.v" $EQUIV_FILES > "$dir/ref.log" 2>&1 \
  || { tail -20 "$dir/ref.log"; exit 1; }

# CANDIDATE AND HINTS
# The checker refuses inputs in its working folder, so they are hard links in a folder below it.
cp -l "$EQUIV_NETLIST" "$dir/in/net.v" 2>/dev/null || cp "$EQUIV_NETLIST" "$dir/in/net.v"
hints=""
if [[ -n ${EQUIV_HINTS:-} ]]; then
  cp -rl "$EQUIV_HINTS" "$dir/in/stages" 2>/dev/null || cp -r "$EQUIV_HINTS" "$dir/in/stages"
  hints="hints: [in/stages]"
fi

# Where the RTL leaves a value open (an x, an undriven net, a full or parallel case), that value may
# be anything that serves, as in synthesis.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$dir/in/ref.findings"; then
  golden_x=dont_care
fi

# Glitches and crossings between clocks are left unchecked where there are several.
control_rule=on
if [[ $(wc -w <<< "$EQUIV_CLOCKS") -gt 1 ]]; then
  control_rule=off
fi

# JOB
liberty=$(printf "'%s', " $EQUIV_LIBS)
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
control_rule: $control_rule
constants: {scan_en: 0}
$hints
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: report.json
log_file: eqcheck.log
JOB

# CHECK
# Only exit 0 is a proof. A difference, no answer in the budget, a refused input or a crash all fail.
start=$(date +%s)
status=0
(cd "$dir" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
echo "$EQUIV_TOP: exit $status in $seconds s" > "$dir/result.txt"
grep -h "Verdict:" "$dir/run.log" | sed 's/^.*\] //' >> "$dir/result.txt" || true
cat "$dir/result.txt"
exit $status
