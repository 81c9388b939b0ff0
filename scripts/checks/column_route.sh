#!/bin/bash
# usage: column_route.sh NAME PITCH
set -u

if [ $# -ne 2 ]; then
  echo "FAIL   usage: $0 NAME PITCH"
  exit 2
fi
name=$1
pitch=$2
dir=build/checks/$name
result=build/checks/$name.txt
views_dir=${CHECK_VIEWS_DIR:-build/pnr/views}

if ! command -v openroad > /dev/null; then
  echo "FAIL   $name: openroad is not installed"
  exit 2
fi
rm -rf "$dir" "$result"
mkdir -p "$dir"
start=$(date +%s)

# The column is routed in windows of eight channels, each with the slices on both sides of its
# channels, two windows at a time. A router run on the whole column, 16.6 mm tall, needs more
# memory than the machine has, and no net or track crosses from one channel into another.
route_window() {
  local window
  window=$(printf '%s/window_%02d_%02d' "$dir" "$1" "$2")
  mkdir -p "$window"
  COLUMN_ROUTE_DIR=$window COLUMN_FIRST_CHANNEL=$1 COLUMN_LAST_CHANNEL=$2 COLUMN_PITCH=$pitch \
    CHECK_VIEWS_DIR=$views_dir timeout 3600 \
    openroad -no_init -exit -threads 4 scripts/checks/column_route.tcl > "$window/route.log" 2>&1
  echo $? > "$window/status"
}

running=0
for window in 0:7 8:15 16:23 24:31 32:39 40:47 48:55 56:64; do
  route_window "${window%:*}" "${window#*:}" &
  running=$((running + 1))
  if [ $running -ge 2 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

broken=0
for window in "$dir"/window_*; do
  status=$(cat "$window/status" 2> /dev/null || echo none)
  if [ "$status" != 0 ]; then
    echo "FAIL   $name: routing $(basename "$window") ended with $status, see $window/route.log"
    broken=1
  fi
done
if [ $broken -ne 0 ]; then
  exit 2
fi

COLUMN_ROUTE_DIR=$dir COLUMN_ROUTE_RESULT=$result timeout 1800 \
  openroad -python -no_init -exit scripts/checks/column_route.py > "build/checks/$name.log" 2>&1
status=$?
grep -E '^(PASS|MISS|REPORT|FAIL) ' "build/checks/$name.log"
echo "REPORT column_route_seconds $(( $(date +%s) - start ))"

if [ $status -eq 124 ]; then
  echo "FAIL   $name: timed out"
  exit 2
fi
if [ ! -f "$result" ] || grep -q ' FAIL$' "$result" || [ $status -gt 1 ]; then
  echo "FAIL   $name: ended with $status, see build/checks/$name.log"
  exit 2
fi
exit $status
