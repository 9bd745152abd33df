#!/bin/sh
# Mask compare on a moved base cell

# Copies the base GDS with one standard cell of the top moved by one placement site and compares
# it with the base, allowing the metal set of a metal-only change. The compare must fail, naming
# the moved instance and the base layers that it changes.
# Usage: tests/cases/mask_diff_moved_cell/run.sh [base GDS] [work directory]

root=$(cd "$(dirname "$0")/../../.." && pwd)
base=${1:-$root/build/flow/final.gds}
work=${2:-$root/build/mask_diff/case_moved_cell}
allow=M1-M7,V1-V6
[ -f "$base" ] || { echo "FAIL $base not found"; exit 1; }
[ -n "$PYTHON_EXE" ] || { echo "FAIL PYTHON_EXE is not set"; exit 1; }
mkdir -p "$work" || exit 1

# Make the bad GDS
echo "moving one cell of $base"
"$PYTHON_EXE" "$root/tests/cases/mask_diff_moved_cell/move_cell.py" "$base" --out "$work/moved.gds" \
  > "$work/move.log" 2>&1 || { cat "$work/move.log"; echo "FAIL the moved copy was not made"; exit 1; }
cat "$work/move.log"
instance=$(sed -n 's/^move_cell: moved \([^ ]*\) .*/\1/p' "$work/move.log")
[ -n "$instance" ] || { echo "FAIL no moved instance in $work/move.log"; exit 1; }

# Compare it with the base
echo "comparing with --allow $allow"
"$PYTHON_EXE" "$root/scripts/mask_diff.py" "$base" "$work/moved.gds" --allow "$allow" \
  --out "$work/mask_diff.txt" > "$work/run.log" 2>&1
code=$?

# Expect exit 1 with the instance and the base layers named
status=0
if [ $code -ne 1 ]; then
  echo "  FAIL exit $code instead of 1, see $work/run.log"
  status=1
fi
if grep -q "^FAIL placed cell $instance moved" "$work/run.log"; then
  echo "  caught: $(grep -m1 "^FAIL placed cell" "$work/run.log")"
else
  echo "  FAIL the moved instance $instance is not named, see $work/run.log"
  status=1
fi
if grep -q "^FAIL layers changed outside the allowed set.* GATE (7/0)" "$work/run.log"; then
  echo "  caught: $(grep -m1 "^FAIL layers" "$work/run.log")"
else
  echo "  FAIL the base layers are not named, see $work/run.log"
  status=1
fi
exit $status
