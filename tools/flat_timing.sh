#!/bin/sh
set -u
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
build=${BUILD:-build}
threads=${THREADS:-4}
started=$(date +%s)

fail() {
  echo "ERROR: $*" >&2
  exit 2
}

usage="usage: tools/flat_timing.sh [--levels FILE] [--out FOLDER] [--corner slow|fast]..."
levels=""
out=$build/flat
corners=""
while [ $# -gt 0 ]; do
  case $1 in
    --levels) [ $# -ge 2 ] || fail "$usage"; levels=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || fail "$usage"; out=$2; shift 2 ;;
    --corner) [ $# -ge 2 ] || fail "$usage"; corners="$corners $2"; shift 2 ;;
    *) fail "$usage" ;;
  esac
done
corners=${corners:-slow fast}
mkdir -p "$out"

# LEVELS
if [ -z "$levels" ]; then
  levels=$out/levels
  tools/levels_file.sh spm_top > "$levels" || fail "no levels file"
fi
[ -f "$levels" ] || fail "no levels file $levels"
cat "$levels"

# TIMING
# One corner a session, since the two corners' libraries name the same cells.
for corner in $corners; do
  rm -rf "${out:?}/$corner"
  corner_started=$(date +%s)
  TIMING_LEVELS=$levels TIMING_CORNER=$corner TIMING_OUT=$out/$corner \
    UNANNOTATED_LIMIT=${UNANNOTATED_LIMIT:-0} \
    "${LAYOUT_EXE:-/usr/local/bin/laypnr}" -threads "$threads" -exit tools/flat_timing.tcl \
    > "$out/$corner.log" 2>&1
  status=$?
  grep "^ERROR\|^\[ERROR\|^linked\|^parasitics\|^flat timing" "$out/$corner.log"
  [ $status -eq 0 ] && [ -f "$out/$corner/summary.txt" ] ||
    fail "flat timing at the $corner corner did not run (exit $status, see $out/$corner.log)"
  echo "$corner corner: $(($(date +%s) - corner_started)) s"
done

# BUDGETS
arguments=""
for corner in $corners; do
  arguments="$arguments --corner $corner"
done
"$python" scripts/flat_budgets.py "$out" $arguments
status=$?
echo "time: $(($(date +%s) - started)) s"
exit "$status"
