#!/bin/sh
# Power split on a truncated power table

# Copies the sign-off power results with instances.tsv cut, once after 60000 rows and once in
# the middle of a row, and once whole but with the first SRAM's power zeroed. The split must fail
# on each: the database then holds instances that the table lacks, the table holds a row it
# cannot read, or the instances no longer add up to the total in report.json.
# Usage: tests/cases/power_split_truncated/run.sh [sign-off folder] [database] [work directory]

root=$(cd "$(dirname "$0")/../../.." && pwd)
signoff=${1:-$root/build/signoff/full}
database=${2:-$root/build/flow/final.odb}
work=${3:-$root/build/power/case_truncated}
for file in report.json power/instances.tsv power/power.tcl power/clocks.log; do
  [ -f "$signoff/$file" ] || { echo "FAIL $signoff/$file not found"; exit 1; }
done

status=0
while read -r case cut message; do
  echo "case $case"
  dir="$work/$case"
  mkdir -p "$dir/signoff/power" || exit 1
  cp "$signoff/report.json" "$dir/signoff/" || exit 1
  cp "$signoff/power/power.tcl" "$signoff/power/clocks.log" "$dir/signoff/power/" || exit 1

  # Cut the table
  case $cut in
    rows) head -n 60001 "$signoff/power/instances.tsv" > "$dir/signoff/power/instances.tsv" ;;
    line) head -n 60001 "$signoff/power/instances.tsv" | head -c -40 > "$dir/signoff/power/instances.tsv" ;;
    sram) awk -F '\t' -v OFS='\t' '!done && $2 ~ /^fakeram/ { $3 = $4 = $5 = $6 = 0; done = 1 } { print }' \
            "$signoff/power/instances.tsv" > "$dir/signoff/power/instances.tsv" ;;
  esac

  ( cd "$root" && python3 scripts/power_split.py "$dir/signoff" --db "$database" --out "$dir/out" ) > "$dir/run.log" 2>&1
  if [ $? -ne 0 ] && grep -q "FAIL.*$message" "$dir/run.log"; then
    echo "  caught: $(grep -m1 FAIL "$dir/run.log")"
  else
    echo "  FAIL not caught, see $dir/run.log"
    status=1
  fi
done << 'CASES'
rows  rows  have no row in instances.tsv
line  line  fields, not 6
sram  sram  add up to
CASES
exit $status
