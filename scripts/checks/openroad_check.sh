#!/bin/bash
# usage: openroad_check.sh SCRIPT ODB
set -u

if [ $# -ne 2 ]; then
  echo "FAIL   usage: $0 SCRIPT ODB"
  exit 2
fi
script=$1
odb=$2
name=${CHECK_RESULT_NAME:-$(basename "$script" .tcl)}
result=build/checks/$name.txt
time_limit=${CHECK_TIMEOUT:-1800}

if ! command -v openroad > /dev/null; then
  echo "FAIL   $name: openroad is not installed"
  exit 2
fi
if [ ! -f "$odb" ]; then
  echo "FAIL   $name: missing $odb"
  exit 2
fi

# The script writes its result file only when it reaches a verdict, so a stale one is removed
# first and a missing one afterwards means the run broke off.
mkdir -p build/checks
rm -f "$result"
CHECK_ODB=$odb CHECK_RESULT_NAME=$name timeout "$time_limit" \
  openroad -no_init -exit -threads 4 "$script" > "build/checks/$name.log" 2>&1
status=$?
grep -E '^(PASS|MISS|REPORT|FAIL|note|result) ' "build/checks/$name.log"

if [ $status -eq 124 ]; then
  echo "FAIL   $name: timed out after $time_limit s"
  exit 2
fi
if [ ! -f "$result" ]; then
  grep -E '^(Error|\[ERROR)' "build/checks/$name.log" | head -3
  echo "FAIL   $name: openroad ended with $status and wrote no result file, see build/checks/$name.log"
  exit 2
fi
if grep -q ' FAIL$' "$result"; then
  exit 2
fi
exit $status
