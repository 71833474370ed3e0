#!/usr/bin/env bash
# runs each CI step in turn, keeps going after a failure, and ends with one summary line
set -uo pipefail
passed=0
failed=0
failures=()
for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "=== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
