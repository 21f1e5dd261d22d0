#!/bin/sh
set -u
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
threads=${THREADS:-4}
scan_build=${BUILD:-build}/scan
started=$(date +%s)

fail() {
  echo "ERROR: $*" >&2
  exit 2
}

# LEVEL OR CASE
# A level is traced with the partitions whose chains it passes, and each level's chains are compared with
# the lines that the stitching printed in its placement log. A case is a netlist NAME.v with such lines in
# NAME.chains.
[ $# -eq 1 ] || [ $# -eq 2 ] || fail "usage: tools/scan_flush.sh spm_bank|spm_map|spm_top, or --case tests/cases/NAME"
if [ "$1" = "--case" ]; then
  [ $# -eq 2 ] || fail "usage: tools/scan_flush.sh --case tests/cases/NAME"
  top=$(basename "$2")
  out=$scan_build/cases/$top
  netlists="$2.v"
  logs="--log $top=$2.chains"
  [ -f "$2.v" ] && [ -f "$2.chains" ] || fail "case $2 needs $2.v and $2.chains"
else
  top=$1
  out=$scan_build/$top
  case $top in
    spm_top) levels="spm_top spm_bank spm_map" ;;
    spm_bank | spm_map) levels=$top ;;
    *) fail "unknown level $top" ;;
  esac
  netlists=""
  logs=""
  for level in $levels; do
    netlist=$(tools/level_netlist.sh "$level" "$scan_build/netlist") || exit 2
    netlists="$netlists $netlist"
    [ -f "${BUILD:-build}/$level/place.log" ] || fail "no placement log for $level"
    logs="$logs --log $level=${BUILD:-build}/$level/place.log"
  done
fi
mkdir -p "$out"

# TRACE
arguments=""
for netlist in $netlists; do
  echo "netlist: $netlist"
  arguments="$arguments --netlist $netlist"
done
"$python" scripts/scan_chains.py trace --top "$top" $arguments $logs \
  --chains "$out/chains.txt" --report "$out/trace.json" > "$out/trace.log" 2>&1 ||
  { cat "$out/trace.log"; fail "chains not traced"; }
cat "$out/trace.log"
chains=$(wc -l < "$out/chains.txt")
[ "$chains" -gt 0 ] || fail "$top has no scan_in port"

# SHIFT SIMULATION
scripts/kit_cell_models.sh "$scan_build/cells.v" || fail "cell models not written"
macros=$("$python" -c "import json; print(' '.join(m['model'] for m in json.load(open('design.json'))['macros'] if m['model'].startswith('macros/')))")
control_clock=""
for netlist in $netlists; do
  if sed -n "/^module $top\b/,/^endmodule/p" "$netlist" | grep -q "^ *input ctrl_clk;"; then
    control_clock=+define+SCAN_CTRL_CLK
  fi
done
poppy sim --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" --top scan_flush_tb \
  +define+SCAN_DUT="$top" +define+SCAN_CHAINS="$chains" $control_clock \
  tb/scan/scan_flush_tb.sv $macros $netlists -v "$scan_build/cells.v" \
  +chains="$out/chains.txt" < /dev/null > "$out/sim.log" 2>&1
echo "simulation exit $?: $out/sim.log"

# VERDICT
"$python" scripts/scan_chains.py report --report "$out/trace.json" --simulation "$out/sim.log" | tee "$out/result.txt"
status=$(tail -n 1 "$out/result.txt" | grep -q "^SCAN FLUSH PASS" && echo 0 || echo 1)
grep -q "^SCAN FLUSH " "$out/result.txt" || status=2
echo "time: $(($(date +%s) - started)) s"
exit "$status"
