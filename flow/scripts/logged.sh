#!/bin/sh
# Command with its log
set -eu
log=$1
shift
mkdir -p "$(dirname "$log")"
echo "logged: $* > $log"
"$@" > "$log" 2>&1 || { status=$?; tail -40 "$log"; exit $status; }
tail -5 "$log"
