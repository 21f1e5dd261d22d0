#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=build/tb/four_state
mkdir -p "$out"

# The kit has Verilog for its RVT cells only, so the clock gate of every flavour takes the RVT cell's model.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
{
  sed -n '/^primitive altos_latch (/,/^endprimitive/p' "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  for flavour in R L SL; do
    sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" |
      sed "s/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_$flavour/"
  done
} > "$out/clock_gate_cells.v"

python3 - "$out" "$@" <<'PY'
import json, sys
out, names = sys.argv[1], sys.argv[2:]
design = json.load(open("design.json"))
models = [m["model"] for m in design["macros"] if m["model"].startswith("macros/")]
files = models + design["files"] + design["bench"]["files"] + ["-v " + out + "/clock_gate_cells.v"]
open(out + "/files.f", "w").write("\n".join(files) + "\n")
entries = ["+test=" + name for name in names] if names else design["bench"]["plusargs"]
open(out + "/runs", "w").write("\n".join(entries) + "\n")
PY

status=0
while read -r entry; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  if poppy sim -f "$out/files.f" --top spm_tb --seed "${SEED:-1}" -nospecify $entry +period_ns=0.814 \
       < /dev/null > "$out/$name.log" 2>&1 && [ "$(grep -v '^$' "$out/$name.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "$name pass"
  else
    echo "$name FAIL ($out/$name.log)"
    status=1
  fi
done < "$out/runs"
exit $status
