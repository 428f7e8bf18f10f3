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
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
  fi
  tail -n 12 "build/ci/$name.log"
}

step function make ci-function
step flow make ci-flow
step xcheck make xcheck
step def-split make def-split-case
step replacement make replacement
step replacement-case make replacement-case

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
