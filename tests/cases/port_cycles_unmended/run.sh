#!/bin/sh
# Port comparison without the reserved-bit check

# Copies rtl/, takes the reserved-bit check out of the L2 port (the port comparison's
# reserved_bits.patch, reversed) and runs the port comparison on the copy. It must fail
# in the runs of test=walks, and only there.
# Usage: tests/cases/port_cycles_unmended/run.sh [work directory]

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/port_cycles_unmended}

# Copy the RTL and take the check out
rm -rf "$work/planted"
mkdir -p "$work/planted" || exit 1
cp -r "$root/rtl" "$work/planted/" || exit 1
patch -s -R -p1 -d "$work/planted" < "$root/tests/port_cycles/reserved_bits.patch" \
  || { echo "FAIL reserved_bits.patch does not come out of rtl/"; exit 1; }

# Compare, expecting failures in the walks runs only
echo "compare the RTL without the check"
python3 "$root/tests/port_cycles/run.py" --threads "${ITP_PORT_THREADS:-4}" --rtl "$work/planted/rtl" --work "$work" > "$work/compare.log" 2>&1
status=$?
grep -E '^(FAIL|PASS)' "$work/compare.log"
if [ $status -eq 0 ]; then
  echo "FAIL the comparison passed, see $work/compare.log"
  exit 1
fi
failures=$(grep -c '^FAIL run ' "$work/compare.log")
walks=$(grep -c '^FAIL run test=walks\(,seed=[0-9]*\)\? (against ' "$work/compare.log")
same=$(grep -c '^same .* (against ' "$work/compare.log")
if [ "$failures" -gt 0 ] && [ "$failures" -eq "$walks" ] && [ "$same" -eq 20 ]; then
  echo "PASS caught, only the walks runs fail ($failures), the other ten runs are equal against both baselines"
else
  echo "FAIL expected failures in the walks runs only and 20 equal comparisons, see $work/compare.log"
  exit 1
fi
