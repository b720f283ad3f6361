#!/usr/bin/env bash
# Builds the testbench at the smallest and the largest accepted merge depth and runs the runs
# that depend on it: merge_full at 16, and at both the group transpose rates, those to falling rows,
# the rates of misaligned writes under bank masks, the group transposes that share blocks, and the
# reads of a descriptor whose pieces are still in the merge tables behind a whole last beat.
# usage: tests/run_depth16.sh [build folder prefix, default build/bench_depth]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
prefix=${1:-build/bench_depth}

passed=0
failed=0
for depth in 16 40; do
  build=$prefix$depth
  mkdir -p "$build"
  tests=(group_rates masked_misaligned_writes shared_block_groups falling_group_rates misaligned_any_masks
         misaligned_rate_rows merge_before_input)
  if [ "$depth" -eq 16 ]; then
    tests=(merge_full "${tests[@]}")
  fi
  if ! verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style +define+LCU_MERGE_DEPTH=$depth \
      --top-module lcu_tb -Mdir "$build" -f tb/bench.f > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log"
    echo "build failed at merge depth $depth, see $build/build.log"
    failed=$((failed + ${#tests[@]}))
    continue
  fi
  for test in "${tests[@]}"; do
    log="$build/$test.log"
    "$build/Vlcu_tb" +test=$test +period_ns=0.833 > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      echo "PASS test=$test at merge depth $depth"
    else
      failed=$((failed + 1))
      echo "FAIL test=$test at merge depth $depth, see $log"
      grep -m 3 -B 1 'BENCH FAIL' "$log" | grep -v 'BENCH FAIL'
    fi
    grep '^FIGURE' "$log" | sed 's/^/     /'
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
