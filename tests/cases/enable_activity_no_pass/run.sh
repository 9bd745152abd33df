#!/bin/sh
# Enable activity on a run without BENCH PASS

# Runs the probe on a test name that the bench does not know, so the bench ends with BENCH FAIL.
# The report must fail and name the missing BENCH PASS.
# Usage: tests/cases/enable_activity_no_pass/run.sh [work directory]

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/power/case_no_pass}
mkdir -p "$work" || exit 1

echo "run +test=no_such_test"
( cd "$root" && python3 scripts/enable_activity.py --plusargs "+test=no_such_test" --work "$work/probe" \
    --out "$work/out" ) > "$work/run.log" 2>&1
if [ $? -ne 0 ] && grep -q "FAIL the bench did not print BENCH PASS" "$work/run.log"; then
  echo "PASS caught: $(grep -m1 FAIL "$work/run.log")"
else
  echo "FAIL not caught, see $work/run.log"
  exit 1
fi
