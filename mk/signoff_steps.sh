#!/usr/bin/env bash
# Sign-off run: the flow to GDS, the signoff command and the project's own checks

set -uo pipefail
log_dir=build/signoff/logs
mkdir -p "$log_dir"
# Absolute, because the flow's own checks run from $FLOW_HOME
final="$PWD/build/flow/results/asap7/l2_slice/base"
passed=0
open=0
failed=0
failures=()

# Tell whether signoff/pending holds a row for an own check
pending_row() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

# Run one step and count it
# A failed own check whose key stands in signoff/pending counts as open.
step() {
  local name="$1"
  shift
  echo "signoff: step $name: $*"
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: step $name passed in $((SECONDS - start)) s"
  elif pending_row "$name"; then
    open=$((open + 1))
    echo "signoff: step $name failed in $((SECONDS - start)) s and is open in signoff/pending"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: step $name FAILED in $((SECONDS - start)) s"
  fi
  tail -n 8 "$log_dir/$name.log"
}

# Build the layout first, because every later step reads it
step flow make gds
if [ ! -f "$final/6_final.gds" ]; then
  echo "signoff: no GDS, so nothing else can run"
  exit 1
fi

# Build the views before the signoff command, whose rebuilt check compares
# them with the committed ones
step views make views

# SIGNOFF_ARGS passes more flags to the command, such as --record after a
# change that moves the main figures
step signoff signoff run signoff/l2_slice.toml --out build/signoff/l2_slice ${SIGNOFF_ARGS:-}
step scan_shift make scan-shift NETLIST="$final/6_final.v"
step xcheck make xcheck
step replacement make replacement
step no_256x256 make check-no-256x256
step layout make check-floorplan FLOW_CHECK_ODB="$final/6_final.odb"

echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
