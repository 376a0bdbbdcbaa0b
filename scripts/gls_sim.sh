#!/bin/bash
# Compiles one gate-level bench with Icarus and runs it. Usage:
#   gls_sim.sh RUN BENCH SECONDS NETLIST [PLUSARG...]
set -uo pipefail
cd "$(dirname "$0")/.."

run="$1"
bench="$2"
seconds="$3"
netlist="$4"
shift 4

gls=build/gls
cells=$gls/asap7_cells.v
log=$gls/$run.log
start=$SECONDS

verdict() {
  echo "$1 $run: $2 ($((SECONDS - start)) s, $log)"
  test "$1" = PASS
}

for file in "$netlist" "$cells" tb/gls/$bench.sv; do
  if [ ! -f "$file" ]; then
    verdict FAIL "missing $file"
    exit 1
  fi
done

# COMPILE
mkdir -p $gls
if ! timeout 600 iverilog -g2012 -I tb/gls -s "$bench" -o $gls/$run.vvp \
     tb/evt_faults_pkg.sv tb/gls/$bench.sv tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv \
     "$cells" "$netlist" > $gls/$run.compile.log 2>&1; then
  grep -v "sorry: ifnone" $gls/$run.compile.log | tail -n 20
  verdict FAIL "compile of $netlist failed, see $gls/$run.compile.log"
  exit 1
fi

# RUN
timeout "$seconds" vvp -n $gls/$run.vvp "$@" > "$log" 2>&1
status=$?
grep -E "^(NOTE|FAIL|PASS) " "$log" | grep -v "^PASS " || true
if [ $status -eq 124 ]; then
  verdict FAIL "time-out after $seconds s"
  exit 1
fi
if [ $status -ne 0 ]; then
  tail -n 20 "$log"
  verdict FAIL "vvp exit status $status"
  exit 1
fi

# One PASS line and no FAIL line make a pass.
passes=$(grep -c "^PASS " "$log")
fails=$(grep -c "^FAIL " "$log")
if [ "$passes" -eq 1 ] && [ "$fails" -eq 0 ]; then
  verdict PASS "$(grep "^PASS " "$log" | sed 's/^PASS [a-z_]*: //')"
else
  verdict FAIL "$fails FAIL lines and $passes PASS lines from $(basename "$netlist")"
  exit 1
fi
