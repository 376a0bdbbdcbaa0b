#!/bin/bash
# Compiles the BIST bench with the timed models of one corner and runs it. Usage:
#   gls_sdf_sim.sh RUN CORNER SECONDS NETLIST [PLUSARG...]
# NETLIST and the models in $GLS/timed come from gls_timed_models.py.
set -uo pipefail
cd "$(dirname "$0")/.."

run="$1"
corner="$2"
seconds="$3"
netlist="$4"
shift 4

gls=${GLS:-build/gls}
timed=$gls/timed
log=$gls/$run.log
start=$SECONDS

verdict() {
  echo "$1 $run: $2 ($((SECONDS - start)) s, $log)"
  test "$1" = PASS
}

sources=(tb/gls/evt_timing_pkg.sv tb/evt_faults_pkg.sv tb/gls/bist_tb.sv
         $timed/macros_$corner.v $timed/cells_$corner.v "$netlist")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    verdict FAIL "missing $file"
    exit 1
  fi
done

# COMPILE
if ! timeout -s KILL 1800 iverilog -g2012 -gspecify -DTIMED -I tb/gls -s bist_tb \
     -o $gls/$run.vvp "${sources[@]}" > $gls/$run.compile.log 2>&1; then
  tail -n 20 $gls/$run.compile.log
  verdict FAIL "compile of $netlist failed, see $gls/$run.compile.log"
  exit 1
fi

# RUN
# vvp did not stop on a TERM inside a long VPI call, so the time-out kills it.
timeout -s KILL "$seconds" vvp -n $gls/$run.vvp "$@" > "$log" 2>&1
status=$?
grep -E "^(NOTE|FAIL|PASS) " "$log" | grep -v "^PASS " || true
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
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
  verdict PASS "$(grep "^PASS " "$log" | sed 's/^PASS [a-z_]*: //') at ${corner^^}"
else
  verdict FAIL "$fails FAIL lines and $passes PASS lines from $(basename "$netlist") at ${corner^^}"
  exit 1
fi
