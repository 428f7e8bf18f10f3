#!/usr/bin/env bash
# Landing checks

set -uo pipefail
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED, last lines of build/ci/$name.log:"
  fi
  tail -n 15 "build/ci/$name.log"
}

step function make ci-function

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
