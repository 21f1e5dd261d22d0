#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

# Prints the levels file that flat timing and the clock tree measurement read for a level: the routed
# netlist, parasitics and functional constraints of the level, and at the top of both partitions too.
# spm_top_NETLIST, spm_bank_SPEF and so on name other files.
#
# The flow's own parasitics (6_final.spef) are one extraction for both corners, most nets priced
# quickly. spm_top_SIGNOFF, spm_bank_SIGNOFF and spm_map_SIGNOFF name instead a sign-off run of that
# level, whose extraction of each corner (parasitics/SS.spef at maximum RC, parasitics/FF.spef at
# minimum RC) is then read at that corner. The run must have judged the level's present final.def: its
# report.json gives the hash of the DEF that it read, and any other stops this script (exit 2).
build=${BUILD:-build}
level_line() {
  results=$build/$2/results/asap7/$2/base
  eval "netlist=\${${2}_NETLIST:-$results/6_final.v}"
  eval "spef=\${${2}_SPEF:-$results/6_final.spef}"
  eval "signoff_run=\${${2}_SIGNOFF:-}"
  if [ -n "$signoff_run" ]; then
    def=$build/$2/final.def
    [ -f "$def" ] || { echo "ERROR: $2: no layout $def" >&2; exit 2; }
    [ -f "$signoff_run/report.json" ] || { echo "ERROR: $2: no report.json in $signoff_run" >&2; exit 2; }
    judged=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
      "$signoff_run/report.json" "build/$2/final.def") ||
      { echo "ERROR: $2: $signoff_run/report.json cannot be read" >&2; exit 2; }
    present=$(sha256sum "$def" | cut -d' ' -f1)
    if [ "$judged" != "$present" ]; then
      echo "ERROR: $2: $signoff_run judged another layout (final.def ${judged:-not named}, now $present)" >&2
      exit 2
    fi
    spef=$signoff_run/parasitics/%CORNER%.spef
  fi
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
