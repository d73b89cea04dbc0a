#!/bin/sh
# Patched source copy for the engineering change
set -eu

source_dir=$1
shift

echo "eco: patching a copy of rtl/, tb/ and design.json into $source_dir"
rm -rf "$source_dir"
mkdir -p "$source_dir"
cp -r rtl tb design.json "$source_dir"/
for patch_file in "$@"; do
  echo "eco: applying $patch_file"
  patch -d "$source_dir" -p1 --batch --forward --quiet < "$patch_file"
done

# Point the copy's design description at the patched files, from the project's root
python3 - "$source_dir" <<'PYTHON'
import json
import sys

source_dir = sys.argv[1]
with open(f"{source_dir}/design.json") as stream:
    design = json.load(stream)
design["files"] = [f"{source_dir}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source_dir}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{source_dir}/{design['model']}"
with open(f"{source_dir}/../design.json", "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"eco: {len(design['files'])} design files and {len(design['bench']['files'])} bench files in the patched design")
PYTHON
