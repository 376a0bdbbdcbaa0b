#!/bin/bash
# VT BALANCE STAGE
# Runs flow/vt_balance.tcl on the ECO stage's database: extraction in a session of its own, the FF probe of the clock
# gate of cfg_clk, then the balance beside the timing of the ECO stage's database at SS alone and at FF alone, and last
# the timing of the result at each corner alone. Every session's log is in $OUT/logs, and the stage stops on the first
# session that fails.
set -uo pipefail
openroad_cmd=(openroad -exit -no_init -threads "$NUM_THREADS")
export VT_PROBE_FILE=$OUT/reports/6_vt_cfg_gate.txt VT_DB_IN=$OUT/6_eco.odb VT_SPEF=$OUT/6_vt.spef \
  VT_DB_OUT=$OUT/6_vt_balance.odb

fail() {
  echo "vt_balance: $1 failed, see $2"
  tail -20 "$2"
  exit 1
}

EXTRACT_DB=$OUT/6_eco.odb EXTRACT_SPEF=$VT_SPEF "${openroad_cmd[@]}" flow/extract.tcl > "$OUT/logs/6_vt_extract.log" 2>&1 \
  || fail extraction "$OUT/logs/6_vt_extract.log"
VT_PROBE=1 "${openroad_cmd[@]}" flow/vt_balance.tcl > "$OUT/logs/6_vt_probe.log" 2>&1 \
  || fail "the FF probe" "$OUT/logs/6_vt_probe.log"
grep FLW-0160 "$OUT/logs/6_vt_probe.log"

# The timing of the ECO stage's database runs beside the balance.
pids=()
for corner in ss ff; do
  VT_VERIFY=$corner VT_VERIFY_TAG=in VT_VERIFY_DB=$VT_DB_IN "${openroad_cmd[@]}" flow/vt_balance.tcl \
    > "$OUT/logs/6_vt_${corner}_in.log" 2>&1 &
  pids+=($!)
done
"${openroad_cmd[@]}" flow/vt_balance.tcl > "$OUT/logs/6_vt.log" 2>&1
balance=$?
for i in 0 1; do
  wait "${pids[$i]}" || fail "the timing before the balance" "$OUT/logs/6_vt_$([ $i = 0 ] && echo ss || echo ff)_in.log"
done
[ $balance = 0 ] || fail "the balance" "$OUT/logs/6_vt.log"
cat "$OUT/reports/6_vt_balance.txt"

pids=()
for corner in ss ff; do
  VT_VERIFY=$corner VT_VERIFY_TAG=out VT_VERIFY_DB=$VT_DB_OUT "${openroad_cmd[@]}" flow/vt_balance.tcl \
    > "$OUT/logs/6_vt_${corner}_out.log" 2>&1 &
  pids+=($!)
done
for i in 0 1; do
  corner=$([ $i = 0 ] && echo ss || echo ff)
  wait "${pids[$i]}" || fail "the timing after the balance" "$OUT/logs/6_vt_${corner}_out.log"
done
grep -h FLW-0162 "$OUT"/logs/6_vt_{ss,ff}_{in,out}.log
cp "$VT_DB_OUT" "$OUT/6_vt.odb"
