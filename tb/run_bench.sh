#!/bin/sh
# Runs every testbench run: run_bench.sh LOG_DIR COMMAND [ARGUMENTS...]
# A run passes when its last line of its own (after the simulator's closing report) is BENCH PASS.

log_dir=$1
shift
mkdir -p "$log_dir"
failed=0
total_start=$(date +%s.%N)
for run in $BENCH_RUNS; do
  arguments="+test=$run"
  if [ "$run" = random_start ]; then
    arguments="$arguments +seed=$BENCH_SEED"
  fi
  start=$(date +%s.%N)
  "$@" $arguments "+period_ns=$BENCH_PERIOD_NS" > "$log_dir/$run.log" 2>&1
  status=$?
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log_dir/$run.log" | grep -v '^\s*$' | tail -n 1)
  seconds=$(echo "$end - $start" | bc)
  if [ "$last" = "BENCH PASS" ] && [ $status -eq 0 ] && ! grep -q "BENCH FAIL" "$log_dir/$run.log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %s %6.1f s  %s\n' "$run" "$verdict" "$seconds" "$(grep '^FIGURE' "$log_dir/$run.log" | tr '\n' ' ')"
  if [ $verdict = FAIL ]; then
    grep -m 5 'BENCH ERROR' "$log_dir/$run.log" | sed 's/^/    /'
  fi
done
total_end=$(date +%s.%N)
printf 'all runs %.1f s, %d failed\n' "$(echo "$total_end - $total_start" | bc)" "$failed"
[ $failed -eq 0 ]
