#!/bin/sh
set -eu

# The kit has Verilog for its RVT cells only, so each model is copied under the LVT and SLVT names.
# Flop and latch outputs get a 100 ps delay, so that in zero-delay simulation a clock that passes more
# buffers or a clock gate than its neighbour's still reaches its flop before the neighbour's new value.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=$1
mkdir -p "$(dirname "$out")"
for flavour in L SL R; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.1 (\2, int_fwire_\3);/' \
        "$kit"/asap7sc7p5t_${group}_RVT_*.v
  done
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/empty.v"
done > "$out"
