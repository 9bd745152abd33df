#!/bin/sh
# Bad input for the timing-model check: release 1.1's func slow nominal
# model, which flow/scripts/views.tcl wrote with nominal arcs and no margins
# (itp_slow.lib.gz, its first line naming that generator, its library
# renamed itp_slow), renamed as the early and the late model so that the
# stand-alone SDC reads it as it reads the delivered ones
# Usage: make_case.sh MODEL_GZ EARLY_OUT LATE_OUT
set -e
for view in early late; do
  out=$2
  [ "$view" = late ] && out=$3
  gzip -dc "$1" | sed "s/^library (itp_slow) {\$/library (itp_slow_$view) {/" > "$out"
  grep -q "^library (itp_slow_$view) {\$" "$out" || { echo "make_case: no library itp_slow in $1" >&2; exit 1; }
done
