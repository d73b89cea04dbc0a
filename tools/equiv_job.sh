#!/bin/sh
# Equivalence job for a placed partition
#
# equiv_job.sh FOLDER TOP NETLIST STAGES CLOCK "LIBERTY" SOURCES...
# Writes FOLDER/in (reference, netlist copy, synthesis stages) and FOLDER/job.yaml.
set -eu

folder=$1
top=$2
netlist=$3
stages=$4
clock=$5
liberty=$6
shift 6

# eqcheck refuses links and inputs in its own folder: use the real path, inputs one below
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/job.yaml" "$folder/report.json"
mkdir -p "$folder/in"

echo "equiv_job: reference of $top from the RTL, scan outputs removed"
lib_flags=""
for file in $liberty; do
  lib_flags="$lib_flags --lib $file"
done
# shellcheck disable=SC2086
gatesyn ref --top "$top" $lib_flags --remove-port scan_out -o "$folder/in/ref.v" "$@" \
  > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 1; }

echo "equiv_job: copy of $netlist without scan_out"
awk '
  /^module / { in_header = 1 }
  in_header { gsub(/scan_out,[ \t]*/, ""); gsub(/,[ \t]*scan_out/, ""); if ($0 ~ /\);/) in_header = 0 }
  /^[ \t]*output[ \t].*scan_out;/ { sub(/output/, "wire") }
  { print }
' "$netlist" > "$folder/in/net.v"

if [ ! -d "$stages" ]; then
  echo "equiv_job: no synthesis stages in $stages" >&2
  exit 1
fi
cp -r "$stages" "$folder/in/stages"

echo "equiv_job: job in $folder/job.yaml"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  separator=""
  for file in $liberty; do
    printf "%s'%s'" "$separator" "$(realpath "$file")"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['$clock']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "ignored_cells: ['TAPCELL*']"
  echo "budget_wall_s: 2400"
  echo "threads: 4"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$folder/job.yaml"
