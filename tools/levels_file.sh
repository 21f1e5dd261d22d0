#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

# Prints the levels file that flat timing and the clock tree measurement read for a level: the routed
# netlist, parasitics and functional constraints of the level, and at the top of both partitions too.
# spm_top_NETLIST, spm_bank_SPEF and so on name other files.
build=${BUILD:-build}
level_line() {
  results=$build/$2/results/asap7/$2/base
  eval "netlist=\${${2}_NETLIST:-$results/6_final.v}"
  eval "spef=\${${2}_SPEF:-$results/6_final.spef}"
  echo "$1 $2 $netlist $spef constraints/$2.func.sdc"
}

case ${1:-} in
  spm_top)
    level_line top spm_top
    level_line partition spm_bank
    level_line partition spm_map
    ;;
  spm_bank | spm_map)
    level_line top "$1"
    ;;
  *)
    echo "usage: tools/levels_file.sh spm_top|spm_bank|spm_map" >&2
    exit 2
    ;;
esac
for macro in $(sed -n 's/^export MACRO_NAMES = //p' flow/*/config.mk | tr ' ' '\n' | sort -u); do
  echo "macro $macro ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/$macro.lib"
done
