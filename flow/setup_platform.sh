#!/usr/bin/env bash
# ASAP7 platform copy

set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target_dir="${1:?usage: setup_platform.sh TARGET_DIR}"
withdrawn="fakeram7_256x256"

# Copy the installed platform
echo "setup_platform: copying $source_dir to $target_dir"
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -r "$source_dir" "$target_dir"
chmod -R u+w "$target_dir"

# Remove the withdrawn macro
removed=$(find "$target_dir" -name "${withdrawn}.*" -print -delete | wc -l)
echo "setup_platform: removed $removed views of $withdrawn"

# Check that no view of it is left
left=$(find "$target_dir" -name "*${withdrawn}*" | wc -l)
if [ "$removed" -eq 0 ] || [ "$left" -ne 0 ]; then
  echo "setup_platform: FAIL, removed $removed and left $left views of $withdrawn" >&2
  exit 1
fi

# Record the copy's content
find "$target_dir" -type f ! -name manifest.md5 -print0 | sort -z | xargs -0 md5sum > "$target_dir/manifest.md5"
echo "setup_platform: done, $(wc -l < "$target_dir/manifest.md5") files"
