#!/bin/sh
# Usage: formal/mutants/prove.sh OUT [PROOF ...]
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$1"
out=$(cd "$1" && pwd)
shift
proofs=${*:-"lane_rows control_start intake_closed bank_retry return_mask filter_read filter_cone classify_slot start_quiet"}

# MUTANT SOURCES
# The intake of the mutant in which closed ignores the reset
sed -e 's/^module veleta_lane_intake (/module veleta_lane_intake_mutant (/' \
    -e "s/^      closed <= 1'b0;\$/      closed <= closed_next;/" \
    "$root/rtl/veleta_lane_intake.sv" > "$out/veleta_lane_intake_mutant.sv"
grep -q '^module veleta_lane_intake_mutant (' "$out/veleta_lane_intake_mutant.sv"
test "$(grep -c '^      closed <= closed_next;$' "$out/veleta_lane_intake_mutant.sv")" -eq 2

# The cache bank of the mutant in which retry_read ignores the reset
sed -e 's/^module veleta_cache_bank$/module veleta_cache_bank_mutant/' \
    -e "s/^      retry_read <= 1'b0;\$/      retry_read <= retry_request \& read_grant;/" \
    "$root/rtl/veleta_cache_bank.sv" > "$out/veleta_cache_bank_mutant.sv"
grep -q '^module veleta_cache_bank_mutant$' "$out/veleta_cache_bank_mutant.sv"
test "$(grep -c '^      retry_read <= retry_request & read_grant;$' "$out/veleta_cache_bank_mutant.sv")" -eq 2

# PROOFS
for proof in $proofs; do
  sed -e "s#@HERE@#$here#g" -e "s#@ROOT@#$root#g" -e "s#@OUT@#$out#g" "$here/$proof.sby" > "$out/$proof.sby"
  sby -f --prefix "$out/$proof" "$out/$proof.sby"
done
