#!/bin/bash
# Checks run on every landing; prints one line per step and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${NUM_THREADS:-8}"
passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log"
  fi
}

# FUNCTION
# The function checks need no layout, so they run beside the flow, on half the threads. A job that leaves no count
# behind counts as failed.
rm -f "$log_dir/function.count"
(
  step function signoff run signoff/evt_tile.toml --only lock,design,bench,coverage,mutants \
    -j "$(( (threads + 1) / 2 ))" --out build/signoff/ci-function
  echo "$passed $failed" > "$log_dir/function.count"
) > "$log_dir/function.result" 2>&1 &
function_job=$!

# FLOW THROUGH PLACEMENT
step flow make place NUM_THREADS="$threads"

wait "$function_job"
cat "$log_dir/function.result"
if [ -f "$log_dir/function.count" ]; then
  read -r function_passed function_failed < "$log_dir/function.count"
  passed=$((passed + function_passed))
  failed=$((failed + function_failed))
else
  failed=$((failed + 1))
  echo "FAIL function: the job left no result"
fi

# PLACEMENT GATE
# A miss whose row stands in signoff/pending is printed and not counted. A listed row whose gate now passes
# fails, because a row under which nothing fails must be removed.
listed=0
if [ -f signoff/pending ] && grep -q '^placed_setup_gate ' signoff/pending; then
  listed=1
fi
if make -s place-gate > "$log_dir/place-gate.log" 2>&1; then
  if [ "$listed" -eq 1 ]; then
    failed=$((failed + 1))
    echo "FAIL place-gate: the gate passes, so its row in signoff/pending must go"
  else
    passed=$((passed + 1))
    echo "PASS place-gate: $(grep "setup slack" "$log_dir/place-gate.log")"
  fi
elif [ "$listed" -eq 1 ] && grep -q "misses the -55 ps gate" "$log_dir/place-gate.log"; then
  echo "MISS place-gate (listed in signoff/pending): $(grep "setup slack" "$log_dir/place-gate.log")"
else
  failed=$((failed + 1))
  echo "FAIL place-gate:"
  tail -n 5 "$log_dir/place-gate.log"
fi

# EARLY SIGN-OFF ON THE PLACED DATABASE
step early signoff run signoff/evt_tile.toml --early build/flow-out/4_place.odb -j "$threads" --out build/signoff/ci-early

# FLOORPLAN AND SCAN RULES
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-fails

echo "$passed passed, $failed failed"
test "$failed" -eq 0
