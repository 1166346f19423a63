#!/usr/bin/env bash
# Runs the CI steps one after the other, keeps going after a failure, and ends with the count.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  printf '%-4s %-22s %5ds\n' "$result" "$step" $(( $(date +%s) - start ))
  if [ "$result" = FAIL ]; then
    tail -25 "build/ci/$step.log" | sed 's/^/     | /'
  fi
done

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
