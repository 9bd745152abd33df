#!/bin/sh
# Port comparison with a delayed output

# Copies rtl/, delays apb_pslverr by one cycle of pclk (delay.patch) and runs the port
# comparison on the copy. It must fail and name apb_pslverr as the first difference.
# Usage: tests/cases/port_cycles_delayed/run.sh [work directory]

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/port_cycles_case}
here=$root/tests/cases/port_cycles_delayed

# Copy the RTL and plant the delay
rm -rf "$work/planted"
mkdir -p "$work/planted" || exit 1
cp -r "$root/rtl" "$work/planted/" || exit 1
patch -s -p1 -d "$work/planted" < "$here/delay.patch" \
  || { echo "FAIL delay.patch does not apply to rtl/"; exit 1; }

# Compare, expecting a failure on the delayed port
echo "compare the planted RTL"
python3 "$root/tests/port_cycles/run.py" --threads "${ITP_PORT_THREADS:-4}" --rtl "$work/planted/rtl" --work "$work" > "$work/compare.log" 2>&1
status=$?
grep -E '^(FAIL|PASS)' "$work/compare.log"
if [ $status -eq 0 ]; then
  echo "FAIL the comparison passed, see $work/compare.log"
  exit 1
fi
if grep -q '^FAIL run .*: apb_pslverr differs at' "$work/compare.log" \
    && ! grep -E '^FAIL run .*differs at' "$work/compare.log" | grep -vq 'apb_pslverr differs at'; then
  echo "PASS caught, the first difference is on apb_pslverr"
else
  echo "FAIL no run names apb_pslverr as its first difference, see $work/compare.log"
  exit 1
fi
