#!/bin/bash
# Writes the RTL, elaborated by Yosys, as Verilog that Icarus can read. Usage:
#   gls_elaborate.sh OUT RTL_FILE...
set -euo pipefail

out="$1"
shift
libs="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"

# Icarus cannot index the RTL's multi-dimensional packed arrays with variables, so the bench runs
# on the elaborated processes instead. Nothing is optimized or mapped, so registers, muxes and
# their X behaviour stay as written, except that an if on X gives X wherever its branches differ.
mkdir -p "$(dirname "$out")"
yosys -q -l "${out%.v}.log" -p "
  read_liberty -lib $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $libs/fakeregfile_128x64.lib $libs/fakeram_256x128.lib
  read_slang --top evt_tile --keep-hierarchy --ignore-assertions $*
  hierarchy -check -top evt_tile
  proc
  bmuxmap
  demuxmap
  bwmuxmap
  opt_clean
  write_verilog -noattr $out.$$.new
"
mv "$out.$$.new" "$out"
