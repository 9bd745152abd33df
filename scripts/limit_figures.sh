#!/bin/sh
# Walk limit figures

# Builds the bench with Verilator and runs the sustained workload at each walk limit.
# Usage: scripts/limit_figures.sh [work directory]; LIMITS="0 1 2 4" by default

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/tb/limit_figures}
limits=${LIMITS:-0 1 2 4}
mkdir -p "$work" || exit 1
command -v verilator > /dev/null || { echo "FAIL verilator not found"; exit 1; }

# Clock-gate cell of the kit, as a latch and an AND gate
cat > "$work/clock_gate_cell.v" << 'MODEL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

echo "build"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))") || exit 1
( cd "$root" && verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --Mdir "$work/obj" --top-module itp_tb -o bench -Itb -Imodel \
    $rtl sim/fakeram7_64x256.v sim/fakeram_256x128.v "$work/clock_gate_cell.v" \
    model/itp_model.sv tb/itp_tb.sv ) > "$work/build.log" 2>&1 \
  || { echo "FAIL build, see $work/build.log"; exit 1; }

table="$work/table.txt"
printf '%-10s %8s %18s %16s %9s %13s %12s\n' WALK_LIMIT cycles "walks/10k cycles" "L2 reads/10k" dropped "crossing rate" "lookup rate" > "$table"
for limit in $limits; do
  echo "run test=workload walk_limit=$limit"
  log="$work/workload_$limit.log"
  ( cd "$root" && "$work/obj/bench" +test=workload +seed=1 +walk_limit="$limit" +period_ns=1.176 ) > "$log" 2>&1
  if ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
    echo "FAIL workload at WALK_LIMIT $limit did not pass, see $log"
    exit 1
  fi

  # Read the figures that the run printed
  row=$(awk -v limit="$limit" '
    /^WALK_LIMIT .* cycles: walks started .* per 10,000 cycles$/ { seen_rates = ($2 == limit); cycles = $4; walks = $8; reads = $12 }
    /^crossings offered / { dropped = $7; seen_dropped = 1 }
    /^FIGURE crossing_rate_permille / { crossing = $3 }
    /^FIGURE lookup_rate_permille / { lookup = $3 }
    END {
      if (!seen_rates || !seen_dropped || crossing == "" || lookup == "") exit 1
      printf "%-10s %8s %18s %16s %9s %13s %12s\n", limit, cycles, walks, reads, dropped, crossing, lookup
    }' "$log") || { echo "FAIL could not read the figures of $log"; exit 1; }
  echo "$row" >> "$table"
done

cat "$table"
