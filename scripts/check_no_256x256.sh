#!/usr/bin/env bash
# Withdrawn macro check

set -euo pipefail

withdrawn="fakeram7_256x256"
root="${1:?usage: check_no_256x256.sh DIRECTORY}"

# List the netlists and DEF files under the build
mapfile -d '' files < <(find -L "$root" -type f \( -name '*.v' -o -name '*.sv' -o -name '*.vg' -o -name '*.def' \) -print0)
echo "check_no_256x256: searching ${#files[@]} netlists and DEF files under $root"
if [ "${#files[@]}" -eq 0 ]; then
  echo "check_no_256x256: FAIL, no netlist or DEF file found" >&2
  exit 1
fi

# Name every file that mentions the macro
found=$(printf '%s\0' "${files[@]}" | xargs -0 grep -l -w "$withdrawn" || true)
if [ -n "$found" ]; then
  echo "check_no_256x256: FAIL, $withdrawn is named in:" >&2
  echo "$found" >&2
  exit 1
fi
echo "check_no_256x256: PASS"
