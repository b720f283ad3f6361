#!/usr/bin/env bash
# Runs bench cases on copies of the RTL with one fault each; a case passes only if its run fails.
# usage: tests/run_bench_bad.sh [build folder, default build/bench_bad]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${1:-build/bench_bad}
mkdir -p "$build"

# sed script in tests/cases, the file it changes, and the run that must catch it
cases=(
  "bench_bad_reset_bypass.sed  rtl/lcu_reset_sync.sv  +test=resets"
  "bench_bad_queue_bytes.sed   rtl/lcu_read_issue.sv  +test=stalls +seed=1"
  "bench_bad_write_response.sed rtl/lcu_axil_regs.sv  +test=axil"
  "bench_bad_turn_interlock.sed rtl/lcu_sequencer.sv  +test=turn_order"
  "bench_bad_pixel_windows.sed rtl/lcu_write_issue.sv  +test=transpose"
  "bench_bad_pixel_refusal.sed rtl/lcu_axil_regs.sv  +test=axil"
  "bench_bad_turn_quarter.sed  rtl/lcu_corner_turn.sv  +test=transpose"
  "bench_bad_pass_leader.sed   rtl/lcu_write_issue.sv  +test=strides"
  "bench_bad_read_route.sed    rtl/lcu_read_plan.sv  +test=strides"
  "bench_bad_later_leader.sed  rtl/lcu_write_issue.sv  +test=strides"
  "bench_bad_fresh_row.sed     rtl/lcu_write_issue.sv  +test=shared_block_groups"
  "bench_bad_open_head.sed     rtl/lcu_merge_lane.sv  +test=hazards"
  "bench_bad_riding_tail.sed   rtl/lcu_bank_map.sv  +test=strides"
  "bench_bad_riding_lane.sed   rtl/lcu_bank_map.sv  +test=strides"
  "bench_bad_closing_flag.sed  rtl/lcu_read_issue.sv  +test=workload"
  "bench_bad_head_row_bit.sed  rtl/lcu_write_plan.sv  +test=strides"
  "bench_bad_handover_merged.sed rtl/lcu_sequencer.sv  +test=workload"
  "bench_bad_closing_early.sed rtl/lcu_read_issue.sv  +test=workload"
  "bench_bad_whole_owner.sed   rtl/lcu_write_issue.sv  +test=merge_before_input"
  "bench_bad_closing_waiting.sed rtl/lcu_read_issue.sv  +test=stalls +seed=1"
)

passed=0
failed=0
for entry in "${cases[@]}"; do
  read -r script file run <<< "$entry"
  name=${script%.sed}
  work="$build/$name"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  ln -s "$root/tb" "$work/tb"
  ln -s "$root/tests" "$work/tests"

  # a script that no longer matches its file would leave the RTL as it is
  sed -f "tests/cases/$script" "$file" > "$work/$file"
  if cmp -s "$file" "$work/$file"; then
    failed=$((failed + 1))
    echo "FAIL $name: tests/cases/$script changes nothing in $file"
    continue
  fi

  if ! (cd "$work" && verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
      --top-module lcu_tb -Mdir obj -f tb/bench.f > build.log 2>&1); then
    failed=$((failed + 1))
    echo "FAIL $name: build failed, see $work/build.log"
    continue
  fi

  log="$work/run.log"
  (cd "$work" && obj/Vlcu_tb $run +period_ns=0.833 > run.log 2>&1)
  # a failed assertion of the RTL stops the run without the bench's verdict
  if grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-28s caught by %s\n' "$name" "$run"
    grep -m 1 -B 1 'BENCH FAIL' "$log" | grep -v 'BENCH FAIL' | sed 's/^/     /'
  elif grep -q 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-28s caught by %s\n' "$name" "$run"
    grep -m 1 'Assertion failed' "$log" | sed 's/^/     /'
  else
    failed=$((failed + 1))
    printf 'FAIL %-28s not caught by %s, see %s\n' "$name" "$run" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
