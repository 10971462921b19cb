#!/bin/sh
# Random co-simulation of the row-order queue against its version at REFERENCE.
# Usage: tests/order_equivalence/run.sh [design.sv]
set -eu

reference=${REFERENCE:-cab0f5163ccefb0233e69b1e662e6d2997a5a60d}
design=${1:-rtl/veleta_lane_order.sv}
out=${OUT:-build/order_equivalence}
cycles=${CYCLES:-200000}
here=$(dirname "$0")

mkdir -p "$out"
git show "$reference:rtl/veleta_lane_order.sv" \
  | sed 's/^module veleta_lane_order /module veleta_lane_order_reference /' > "$out/reference.sv"
grep -q '^module veleta_lane_order_reference ' "$out/reference.sv"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -O2 -j 4 \
  --Mdir "$out/obj" -o Vorder_equivalence_tb --top-module order_equivalence_tb \
  tb/cells/ICGx1_ASAP7_75t_R.v rtl/veleta_clock_gate.sv "$out/reference.sv" "$design" \
  "$here/order_equivalence_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

status=0
for seed in 1 2 3; do
  log="$out/seed_$seed.log"
  "$out/obj/Vorder_equivalence_tb" +seed=$seed +cycles=$cycles > "$log" 2>&1 || true
  grep -E '^(MISMATCH|EQUIVALENCE)' "$log" | head -12
  grep -q '^EQUIVALENCE PASS' "$log" || status=1
done
exit $status
