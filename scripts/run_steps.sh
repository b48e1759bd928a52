#!/usr/bin/env bash
# Runs each named make target in turn, logs it, and ends with the count of passes and failures.
set -u
log_dir=${LOG_DIR:-build/test}
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  echo "$result $step ($(( $(date +%s) - start )) s, log $log_dir/$step.log)"
  if [ "$result" = FAIL ]; then
    tail -n 15 "$log_dir/$step.log" | sed 's/^/    /'
  fi
done

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
