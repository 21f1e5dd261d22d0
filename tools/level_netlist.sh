#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

# Prints the netlist of a level: LEVEL_NETLIST (spm_bank_NETLIST and so on) if set, else the routed netlist
# if the flow has written one, else one written into FOLDER from the placed database when that is newer.
level=$1
folder=$2
eval "given=\${${level}_NETLIST:-}"
if [ -n "$given" ]; then
  [ -f "$given" ] || { echo "ERROR: no netlist $given" >&2; exit 2; }
  echo "$given"
  exit 0
fi
results=${BUILD:-build}/$level/results/asap7/$level/base
if [ -f "$results/6_final.v" ]; then
  echo "$results/6_final.v"
  exit 0
fi
[ -f "$results/3_place.odb" ] || { echo "ERROR: no placed database $results/3_place.odb" >&2; exit 2; }
written=$folder/$level.place.v
if [ ! -f "$written" ] || [ "$results/3_place.odb" -nt "$written" ]; then
  mkdir -p "$folder"
  ODB_FILE=$results/3_place.odb NETLIST_FILE=$written EQUIV_NETLIST_FILE=$folder/$level.noscan.v \
    "${LAYOUT_EXE:-/usr/local/bin/laypnr}" -threads 1 -exit tools/write_netlist.tcl > "$folder/$level.log" 2>&1 ||
    { echo "ERROR: netlist of $level not written (see $folder/$level.log)" >&2; exit 2; }
fi
echo "$written"
