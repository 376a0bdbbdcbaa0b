#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE="$ROOT/tests/formal"
BUILD=$(realpath -m "${FORMAL_BUILD:-$ROOT/build/formal}")
MITER_DEPTH=${MITER_DEPTH:-12}
SHADOW_DEPTH=${SHADOW_DEPTH:-19}
PROVE_DEPTH=${PROVE_DEPTH:-8}
TIMEOUT=${TIMEOUT:-7200}                  # seconds for each check
JOBS=${JOBS:-2}                          # a prove job runs two solvers
CHECKS=${CHECKS:-"miter_live shadow_inverted shadow_grant shadow_class0 prove_grant miter_grant miter_class0 bmc_class0"}

UNITS="evt_ingress evt_event_queue evt_thread_mgr evt_dispatch evt_context_store evt_lane evt_regfile_128x64"

for tool in yosys sby yices-smt2 python3; do
  command -v "$tool" > /dev/null || { echo "FORMAL FAIL: $tool not found"; exit 1; }
done

# COPIES
# Every copy gets the lane rewrite. A fault copy gets its one-line change and module names with
# the suffix _fault, so that both copies can be read into one design.
lane_rewrite='s/always_ff @(posedge gated_clk) begin/always_ff @(posedge clk) if (load_write | operand_write | result_write) begin/'

make_copy() {
  local name=$1 file=$2 old=$3 new=$4
  local dir="$BUILD/src/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$ROOT"/rtl/*.sv "$HERE/core.sv" "$dir/"
  sed -i "$lane_rewrite" "$dir/evt_lane.sv"
  if [ "$(diff "$ROOT/rtl/evt_lane.sv" "$dir/evt_lane.sv" | grep -c '^>')" != 1 ]; then
    echo "FORMAL FAIL: lane rewrite did not change exactly one line"
    exit 1
  fi
  if [ -n "$file" ]; then
    python3 - "$dir/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"FORMAL FAIL: {old!r} found {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
PY
    for module in evt_formal_core $UNITS; do
      sed -i "s/\b$module\b/${module}_fault/g" "$dir"/*.sv
    done
  fi
}

make_copy gold "" "" ""
make_copy grant evt_event_queue.sv \
  "assign push_fresh_next = push_fresh & ~(pop_reserve & (head_thread == push_thread));" \
  "assign push_fresh_next = push_fresh;"
make_copy class0 evt_ingress.sv \
  "push_fresh = thread_fresh[message_class];" \
  "push_fresh = message_class[0] & thread_fresh[message_class];"
make_copy live evt_thread_mgr.sv \
  "assign push_live = ~terminating(push_thread);" \
  "assign push_live = 1'b1;"

source_list() {
  local dir="$BUILD/src/$1" list=""
  for unit in $UNITS; do
    list="$list $dir/$unit.sv"
  done
  echo "$list $dir/core.sv"
}

gold_files="$BUILD/src/gold/evt_pkg.sv $BUILD/src/gold/evt_clock_gate.sv $(source_list gold) $HERE/macros.sv $HERE/env.sv"
map_small="memory_map */t:\$mem_v2 */n:*u_macro* %d"

# REGISTER LIST
# The miter proofs compare every register of the two copies, listed from the original copy.
cat > "$BUILD/registers.ys" <<YS
read_slang --top evt_formal_core $gold_files
prep -top evt_formal_core
memory -nomap -nordff
$map_small
opt_clean
tee -q -o $BUILD/registers.txt select -list t:\$*ff* %x:+[Q] t:\$*ff* %d
tee -q -o $BUILD/memories.txt select -list t:\$mem_v2
YS
yosys -q -s "$BUILD/registers.ys" > "$BUILD/registers.log" 2>&1 \
  || { echo "FORMAL FAIL: register list, see $BUILD/registers.log"; exit 1; }
python3 "$HERE/registers.py" "$BUILD/registers.txt" "$BUILD/memories.txt" "$BUILD/registers.svh"

# JOBS
# mode, depth, top, defines and the fault copy read beside the original
write_job() {
  local name=$1 mode=$2 depth=$3 top=$4 defines=$5 fault=$6 extra="" share=""
  if [ -n "$fault" ]; then
    extra="$(source_list "$fault")"
  fi
  case "$defines" in
    *FAULTED_COPY*) share="script $HERE/share.ys" ;;
  esac
  cat > "$BUILD/$name.sby" <<SBY
[options]
mode $mode
depth $depth
multiclock off
timeout $TIMEOUT

[engines]
smtbmc yices

[script]
read_slang --top evt_formal_$top $defines -I $HERE -I $BUILD $gold_files $extra $HERE/$top.sv
prep -top evt_formal_$top
$share
memory -nomap -nordff
$map_small
setundef -init -zero

[files]
$HERE/env.sv
SBY
}

# The miters compare every output of the two copies from one all-zero power-up state.
write_job miter_live bmc 14 miter "" live
write_job miter_grant bmc "$MITER_DEPTH" miter "" grant
write_job miter_class0 bmc "$MITER_DEPTH" miter "" class0

# The shadow checks keep one copy with the faulted freshness beside it. The miter proof adds the
# faulted copy and compares it register by register.
write_job shadow_inverted bmc 8 shadow "-D CHECK_INVERTED" ""
write_job shadow_grant prove "$PROVE_DEPTH" shadow "-D CHECK_GRANT -D INVARIANTS" ""
write_job shadow_class0 prove "$PROVE_DEPTH" shadow "-D CHECK_CLASS0 -D INVARIANTS" ""
write_job prove_grant prove "$PROVE_DEPTH" shadow "-D CHECK_GRANT -D INVARIANTS -D FAULTED_COPY" grant
write_job bmc_class0 bmc "$SHADOW_DEPTH" shadow "-D CHECK_CLASS0" ""

# The proofs start from any equal power-up state, so they drop the all-zero one.
for name in shadow_inverted shadow_grant shadow_class0 prove_grant bmc_class0; do
  sed -i '/^setundef/d' "$BUILD/$name.sby"
done

# RUNS
cd "$BUILD"
printf '%s\n' $CHECKS | xargs -P "$JOBS" -I{} sh -c 'sby -f {}.sby > {}.log 2>&1 || true'

# RESULTS
# A miter of a fault known to be observable and the inverted freshness must fail. The other
# checks pass only where sby says PASS, and a bounded PASS is reported with its depth.
status=0
for check in $CHECKS; do
  result=$(grep -ho 'DONE ([A-Z]*' "$check.log" | tail -1 | sed 's/DONE (//')
  result=${result:-NONE}
  case "$check" in
    miter_live|shadow_inverted) expected=FAIL ;;
    *) expected=PASS ;;
  esac
  depth=$(sed -n 's/^depth //p' "$check.sby")
  mode=$(sed -n 's/^mode //p' "$check.sby")
  if [ "$result" = "$expected" ] && [ "$mode" = bmc ] && [ "$result" = PASS ]; then
    echo "$check: no difference in cycles 0 to $((depth - 1)), bounded only"
  elif [ "$result" = "$expected" ]; then
    echo "$check: $result as expected ($mode, depth $depth)"
  elif [ "$result" = UNKNOWN ]; then
    echo "$check: UNDECIDED ($mode, depth $depth)"
    status=1
  else
    echo "$check: $result, expected $expected ($mode, depth $depth)"
    status=1
  fi
done
exit $status
