#!/usr/bin/env bash
# Builds the testbench once with Verilator and runs every run of it.
# usage: tests/run_bench.sh [build folder, default build/bench]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${1:-build/bench}
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=hazards"
  "+test=merge_full"
  "+test=resets"
  "+test=transpose"
  "+test=strides"
  "+test=axil"
  "+test=vectors"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=write_passes"
  "+test=pixels"
  "+test=read_turn"
  "+test=turn_order"
  "+test=turn_fields"
  "+test=vectors +vectors=turn_vectors"
  "+test=drain_late"
  "+test=axi_short_reset"
  "+test=group_rates"
  "+test=drain_groups"
  "+test=partial_reads"
  "+test=nhwc_blocks"
  "+test=masked_partial_reads"
  "+test=masked_misaligned_writes"
  "+test=shared_block_groups"
  "+test=falling_group_rates"
  "+test=misaligned_any_masks"
  "+test=misaligned_rate_rows"
  "+test=handover_loss"
  "+test=merge_before_input"
)

if ! verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module lcu_tb -Mdir "$build" -f tb/bench.f ${BENCH_DEFINES:-} > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
# the turn vectors must be what the reference model gives now
if ! python3 tests/make_turn_cases.py --check > "$build/turn_cases.log" 2>&1; then
  failed=$((failed + 1))
  echo "FAIL tests/cases/turn_vectors_*.hex differ from the reference model, see $build/turn_cases.log"
fi
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$EPOCHREALTIME
  # the period is added last, as the sign-off command does
  "$build/Vlcu_tb" $run +period_ns=0.833 > "$log" 2>&1
  seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.2f", end - start }')
  # lines that start with "- " are the simulator's own closing report
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-32s %6s s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-32s %6s s  %s\n' "$name" "$seconds" "$log"
    grep -m 3 -B 1 'BENCH FAIL' "$log" | grep -v 'BENCH FAIL' | sed 's/^/     /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/     /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
