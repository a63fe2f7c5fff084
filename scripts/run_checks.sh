#!/bin/sh
# Runs make targets as check steps: run_checks.sh STEP...
# Every step runs even after a failure, with its output also in build/checks/STEP.log. A failing
# step fails. A passing step is open where its output has a line 'PENDING KEY: figure', by which
# a check reports a miss of the one rule that the row KEY of signoff/pending names. A step
# written bg:NAME starts make NAME in the background, and wait:NAME waits for it and takes its
# verdict. The last lines count the steps and name the failed steps and the free disk space.

passed=0
failed=0
open=0
failed_steps=
logs=build/checks
mkdir -p $logs

verdict() {
  step=$1
  status=$2
  start=$3
  listed=$(sed -n 's/^PENDING \([^ ]*\): .*/ \1/p' $logs/$step.log 2>/dev/null | sort -u | tr -d '\n')
  if [ "$status" -ne 0 ]; then
    result=FAIL
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
  elif [ -n "$listed" ]; then
    result="OPEN (listed in signoff/pending:$listed)"
    open=$((open + 1))
  else
    result=PASS
    passed=$((passed + 1))
  fi
  echo "=== $step $result after $(($(date +%s) - start)) s"
}

for step in "$@"; do
  case $step in
    bg:*)
      name=${step#bg:}
      echo "=== $name started in the background"
      date +%s > $logs/$name.start
      rm -f $logs/$name.status
      ( make --no-print-directory "$name" > $logs/$name.log 2>&1; echo $? > $logs/$name.status ) &
      ;;
    wait:*)
      name=${step#wait:}
      while [ ! -f $logs/$name.status ]; do
        if [ ! -f $logs/$name.start ]; then
          echo "=== $name was never started"
          echo 2 > $logs/$name.status
          date +%s > $logs/$name.start
        fi
        sleep 5
      done
      echo "=== $name"
      cat $logs/$name.log
      verdict "$name" "$(cat $logs/$name.status)" "$(cat $logs/$name.start)"
      ;;
    *)
      echo "=== $step"
      start=$(date +%s)
      rm -f $logs/$step.status
      { make --no-print-directory "$step" 2>&1; echo $? > $logs/$step.status; } | tee $logs/$step.log
      verdict "$step" "$(cat $logs/$step.status 2>/dev/null || echo 2)" "$start"
      ;;
  esac
done
echo "open steps, their misses listed in signoff/pending: $open"
[ -z "$failed_steps" ] || echo "failed steps:$failed_steps"
echo "disk at the end: $(df -Pk $logs/ | awk 'NR == 2 { print int($4 / 1048576) }') GB free under $logs/"
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
