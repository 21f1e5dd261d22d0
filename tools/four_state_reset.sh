#!/bin/sh
set -u
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
threads=${THREADS:-4}
out=${BUILD:-build}/four_state
started=$(date +%s)

fail() {
  echo "ERROR: $*" >&2
  exit 2
}

# OPTIONS
# --netlist runs the netlists of the three levels instead of the RTL. --patch applies a patch to a copy of
# the RTL first, for the fault case.
source_kind=rtl
patch_file=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) source_kind=netlist ;;
    --patch) patch_file=$2; shift ;;
    *) fail "usage: tools/four_state_reset.sh [--netlist] [--patch FILE]" ;;
  esac
  shift
done
run=$out/$source_kind
[ -n "$patch_file" ] && run=$out/$(basename "$patch_file" .patch)
mkdir -p "$run"

# SOURCES
scripts/kit_cell_models.sh "$out/cells.v" || fail "cell models not written"
macros=$("$python" -c "import json; print(' '.join(m['model'] for m in json.load(open('design.json'))['macros'] if m['model'].startswith('macros/')))")
if [ "$source_kind" = netlist ]; then
  sources=""
  for level in spm_top spm_bank spm_map; do
    netlist=$(tools/level_netlist.sh "$level" "$out/netlist") || exit 2
    echo "netlist: $netlist"
    sources="$sources $netlist"
  done
else
  sources=$("$python" -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "no patch $patch_file"
    rm -rf "$run/rtl_copy"
    for file in $sources; do
      mkdir -p "$run/rtl_copy/$(dirname "$file")"
      cp "$file" "$run/rtl_copy/$file"
    done
    patch -s -p1 -d "$run/rtl_copy" < "$patch_file" || fail "$patch_file does not apply"
    sources=$(for file in $sources; do printf '%s ' "$run/rtl_copy/$file"; done)
  fi
fi

# SIMULATION
# Four states from time zero: no register, memory or macro word is given a start value.
poppy sim --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" --top spm_reset_tb \
  tb/four_state/spm_reset_tb.sv $macros $sources -v "$out/cells.v" < /dev/null > "$run/sim.log" 2>&1
simulator=$?

# VERDICT
# The design's assertions are disabled by registered resets, which are still unknown at the first edges
# of a run from X. Their failures before the release are counted, and every other error fails the check.
grep -E "^(RESET RELEASED|UNKNOWN|KNOWN|payload|FOUR STATE)" "$run/sim.log"
released=$(sed -n 's/^RESET RELEASED at \([0-9]*\) ps/\1/p' "$run/sim.log")
[ -n "$released" ] || { tail -20 "$run/sim.log"; fail "the simulation did not reach the end of reset"; }
early=$(grep -A1 "ProcAssertFail" "$run/sim.log" | sed -n 's/^ *Time: \([0-9]*\) .*/\1/p' |
  awk -v released="$released" '$1 < released' | wc -l)
errors=$(grep -c "^ERROR" "$run/sim.log")
echo "assertions failed before the release: $early"
echo "simulation exit $simulator: $run/sim.log"
echo "time: $(($(date +%s) - started)) s"
grep -q "^FOUR STATE FAIL" "$run/sim.log" && exit 1
if [ "$errors" -gt "$early" ]; then
  echo "FAIL: $((errors - early)) other errors in the simulation"
  exit 1
fi
grep -q "^FOUR STATE PASS" "$run/sim.log" && exit 0
tail -20 "$run/sim.log"
fail "the simulation did not finish"
