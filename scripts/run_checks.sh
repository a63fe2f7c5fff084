#!/bin/sh
# Runs make targets as check steps: run_checks.sh STEP...
# Every step runs even after a failure. A failing step whose name is a key of signoff/pending
# counts as open, not failed, and the last line counts the steps.

passed=0
failed=0
open=0
for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    verdict=PASS
    passed=$((passed + 1))
  elif [ -f signoff/pending ] && grep -q "^$step[[:space:]]" signoff/pending; then
    verdict="OPEN (listed in signoff/pending)"
    open=$((open + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  echo "=== $step $verdict after $(($(date +%s) - start)) s"
done
echo "open steps listed in signoff/pending: $open"
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
