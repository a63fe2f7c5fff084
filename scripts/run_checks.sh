#!/bin/sh
# Continuous-integration checks: run_checks.sh STEP... where each step is a make target.
# Every step runs even after a failure, and the last line counts them.

passed=0
failed=0
for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  echo "=== $step $verdict after $(($(date +%s) - start)) s"
done
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
