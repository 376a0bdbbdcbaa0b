#!/bin/bash
# Writes one Verilog file with the ASAP7 cell models for the L, R and SL threshold voltages.
set -euo pipefail

models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
out="$1"

# The kit ships the RVT models only. The other flavours have the same functions, so the models
# are copied under their names. The UDP definitions are guarded by the kit's own ifdefs.
files=()
for group in SEQ AO OA SIMPLE INVBUF; do
  file=$(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v | head -1)
  test -f "$file" || { echo "missing cell models for $group in $models" >&2; exit 1; }
  files+=("$file")
done
test -f "$models/empty.v" || { echo "missing $models/empty.v" >&2; exit 1; }
files+=("$models/empty.v")

# The simulation has no delays, so the timing sections go: the specify blocks and the gates that
# only feed their conditions. The delayed copies of the inputs that the timing checks would drive
# become the inputs themselves. This takes about 40% off the run time of a scan shift.
#
# A clock that passes gates and buffers arrives some delta cycles after the root clock. Flop and
# latch outputs therefore change 10 ps after their clock, so that no capture sees a value launched
# by the same edge.
mkdir -p "$(dirname "$out")"
{
  for vt in R L SL; do
    for file in "${files[@]}"; do
      awk '/^[[:space:]]*\/\/ Timing/ { skip = 1 } /^endmodule/ { skip = 0 } !skip { print } /endspecify/ { skip = 0 }' "$file" |
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e "s/\bdelayed_//g" \
            -e "s/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/"
    done
  done
} > "$out.$$.new"
test "$(grep -c 'buf #(0.01)' "$out.$$.new")" -gt 0 || { echo "no flop outputs found to delay" >&2; exit 1; }
mv "$out.$$.new" "$out"
