#!/bin/sh
# Run-time platform copy
set -eu

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:?usage: setup_platform.sh TARGET_DIR}
withdrawn=fakeram_256x64

echo "setup_platform: copying $source_dir to $target_dir"
rm -rf "$target_dir.tmp"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir.tmp"

# Remove every view of the withdrawn memory
for view in lef/$withdrawn.lef lib/NLDM/$withdrawn.lib lib/CCS/$withdrawn.lib \
            verilog/$withdrawn.v verilog/$withdrawn.sv gds/$withdrawn.gds; do
  if [ -e "$target_dir.tmp/$view" ]; then
    echo "setup_platform: removing $view"
    rm -f "$target_dir.tmp/$view"
  fi
done

# Drop the name from any list that still holds it
grep -rlI "$withdrawn" "$target_dir.tmp" | while read -r listing; do
  echo "setup_platform: removing $withdrawn from ${listing#$target_dir.tmp/}"
  sed -i "/$withdrawn/d" "$listing"
done

# Fail on anything that still names it, such as a GDS that holds the memory
if grep -rl "$withdrawn" "$target_dir.tmp" >/dev/null 2>&1; then
  echo "setup_platform: $withdrawn still named in the copy" >&2
  grep -rl "$withdrawn" "$target_dir.tmp" >&2
  exit 1
fi

rm -rf "$target_dir"
mv "$target_dir.tmp" "$target_dir"
echo "setup_platform: done, $(find "$target_dir" -type f | wc -l) files"
