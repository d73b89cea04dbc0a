#!/bin/sh
# Stage runner keyed on content

# A stage runs again when its inputs' content or its command differ from its
# last successful run, or an output is missing. Dates are never compared,
# because a new checkout can meet an older build folder.
set -eu

name=$1
stamps=$2
inputs=$3
outputs=$4
shift 4

digest=$(
  for input in $inputs; do
    if [ -d "$input" ]; then
      find "$input" -type f | LC_ALL=C sort | while read -r file; do sha256sum "$file"; done
    elif [ -f "$input" ]; then
      sha256sum "$input"
    else
      echo "absent $input"
    fi
  done | { cat; printf '%s\n' "$*"; } | sha256sum | cut -c1-64
)

present=yes
for output in $outputs; do
  [ -e "$output" ] || present=no
done

mkdir -p "$stamps"
if [ "$present" = yes ] && [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$digest" ]; then
  echo "run_stage: $name unchanged, kept"
  exit 0
fi

echo "run_stage: $name starts"
rm -f "$stamps/$name"
start=$(date +%s)
"$@"
for output in $outputs; do
  if [ ! -e "$output" ]; then
    echo "run_stage: $name did not write $output" >&2
    exit 1
  fi
done
echo "$digest" > "$stamps/$name"
echo "run_stage: $name done in $(( $(date +%s) - start )) s"
