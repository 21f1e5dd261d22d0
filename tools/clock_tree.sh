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

usage="usage: tools/clock_tree.sh [--out FOLDER] [--corner slow|fast]... [--levels FILE | LEVEL...]"
out=$build/clock_tree
corners=""
given=""
levels=""
while [ $# -gt 0 ]; do
  case $1 in
    --out) [ $# -ge 2 ] || fail "$usage"; out=$2; shift 2 ;;
    --corner) [ $# -ge 2 ] || fail "$usage"; corners="$corners $2"; shift 2 ;;
    --levels) [ $# -ge 2 ] || fail "$usage"; given=$2; shift 2 ;;
    spm_top | spm_bank | spm_map) levels="$levels $1"; shift ;;
    *) fail "$usage" ;;
  esac
done
corners=${corners:-slow fast}
mkdir -p "$out"

# LEVELS
# Each partition alone, and the top with both partitions under their instances. A levels file names
# one design of its own.
if [ -n "$given" ]; then
  [ -f "$given" ] || fail "no levels file $given"
  levels=$(awk '$1 == "top" { print $2 }' "$given")
  [ -n "$levels" ] || fail "no top level in $given"
  cp "$given" "$out/$levels.levels"
else
  levels=${levels:-spm_bank spm_map spm_top}
  for level in $levels; do
    tools/levels_file.sh "$level" > "$out/$level.levels" || fail "no levels file for $level"
  done
fi

# MEASUREMENT
# One corner a session, since the two corners' libraries name the same cells.
arguments=""
for level in $levels; do
  arguments="$arguments --level $level"
  for corner in $corners; do
    rm -rf "${out:?}/$level/$corner"
    mkdir -p "$out/$level"
    corner_started=$(date +%s)
    TIMING_LEVELS=$out/$level.levels TIMING_CORNER=$corner TIMING_OUT=$out/$level/$corner \
      UNANNOTATED_LIMIT=${UNANNOTATED_LIMIT:-0} \
      "${LAYOUT_EXE:-/usr/local/bin/laypnr}" -threads "$threads" -exit tools/clock_tree.tcl \
      > "$out/$level/$corner.log" 2>&1
    status=$?
    grep "^ERROR\|^\[ERROR\|^linked\|^parasitics\|^clock tree" "$out/$level/$corner.log"
    [ $status -eq 0 ] && [ -f "$out/$level/$corner/summary.txt" ] ||
      fail "$level at the $corner corner was not measured (exit $status, see $out/$level/$corner.log)"
    echo "$level $corner: $(($(date +%s) - corner_started)) s"
  done
done

# TABLES
for corner in $corners; do
  arguments="$arguments --corner $corner"
done
"$python" scripts/clock_tree.py "$out" $arguments
status=$?
echo "time: $(($(date +%s) - started)) s"
exit "$status"
