#!/bin/sh
# Bad input for the timing-model check

# Copy a func hand-off SDC with the redirect_* setup budget 20 ps late
# Usage: make_case.sh HANDOFF_SDC OUT_SDC
awk '/^set_input_delay .* -max \[get_ports redirect_\*\]$/ { $2 = $2 + 20; found = 1 } { print }
  END { if (!found) { print "make_case: no redirect_* -max input delay" > "/dev/stderr"; exit 1 } }' "$1" > "$2"
