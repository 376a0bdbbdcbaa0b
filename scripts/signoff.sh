#!/bin/bash
# Runs the sign-off command and the project's own checks on a built tile, and prints one line for each.
set -uo pipefail
cd "$(dirname "$0")/.."

# The sign-off command and the own checks run side by side: the command on most of the cores, the checks on the rest.
threads="${SIGNOFF_THREADS:-11}"
check_threads="${CHECK_THREADS:-4}"
log_dir=build/signoff-logs
mkdir -p "$log_dir"
results=()
failed=0

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    results+=("PASS $name ($((SECONDS - start)) s)")
  else
    failed=$((failed + 1))
    results+=("FAIL $name ($((SECONDS - start)) s), see $log_dir/$name.log")
  fi
  echo "${results[-1]}"
}

# SIGN-OFF COMMAND
# SIGNOFF OPEN exits 0 with every miss listed in signoff/pending, so the verdict line is read as well. The run writes
# its figures to runs/signoff.csv (--record), since the record check holds every later run to within 2% of them.
start=$SECONDS
signoff run signoff/evt_tile.toml -j "$threads" --record --out build/signoff/evt_tile >"$log_dir/signoff.log" 2>&1 &
signoff_pid=$!

# OWN CHECKS
# The clock tree is judged on the extracted SPEF of the hand-off views.
for check in check-floorplan check-utilization check-vt-mix check-m7 check-clock-tree \
             check-scan-flush check-reset-x check-bist-gls check-abstract check-boundary; do
  step "$check" make -s "$check" NUM_THREADS="$check_threads" CHECK_SPEF=build/flow-out/views/evt_tile.spef
done
for corner in ss ff; do
  step "check-bist-sdf-$corner" make -s check-bist-sdf CORNER="$corner" NUM_THREADS="$check_threads"
done

if wait "$signoff_pid"; then
  results=("PASS signoff ($((SECONDS - start)) s)" "${results[@]}")
else
  failed=$((failed + 1))
  results=("FAIL signoff ($((SECONDS - start)) s), see $log_dir/signoff.log" "${results[@]}")
fi
verdict=$(tail -n 1 "$log_dir/signoff.log")

# The hot spots are read from sign-off's own drop maps.
step check-ir-hotspots make -s check-ir-hotspots NUM_THREADS="$check_threads"

echo
printf '%s\n' "${results[@]}"
echo "sign-off: $verdict"
echo "$((${#results[@]} - failed)) passed, $failed failed"
test "$failed" -eq 0
