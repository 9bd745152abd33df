#!/bin/sh
# Walk limit faults in the RTL

# Builds the bench over copies of the RTL with the start rule of the walk limit broken. The
# limit run must end with BENCH FAIL and fail each named assertion of the bound limit check.
# It goes on past the first failed assertion, so that a later one is seen as well.
# Usage: tests/cases/bench_limit_faults/run.sh [work directory]

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/tb/limit_faults}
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

status=0
while read -r fault checks; do
  [ -z "$fault" ] && continue
  echo "fault $fault"
  dir="$work/$fault"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/*.v "$dir/rtl/" || exit 1

  # Change the start rule of the copy
  python3 - "$dir/rtl/itp_walk_pipeline.v" "$fault" << 'EDIT' || { echo "  FAIL could not change rtl/itp_walk_pipeline.v"; status=1; continue; }
import sys
path, fault = sys.argv[1], sys.argv[2]
text = open(path).read()
bound = "wire [3:0] busy_bound = busy_count_q + {3'd0, event_walk_started};"
compare = "(busy_bound < {1'b0, walk_limit})"
if text.count(bound) != 1 or text.count(compare) != 1:
    sys.exit(1)
if fault == "OVER":
    # one walk more than the limit
    text = text.replace(compare, "(busy_bound <= {1'b0, walk_limit})")
elif fault == "EARLY":
    # the contexts busy in this cycle, as before the registered count
    text = text.replace(bound, "wire [3:0] busy_bound = busy_count;")
elif fault == "LATE":
    # a walk ending makes room two cycles late
    text = text.replace(bound,
        "reg [3:0] busy_count_q2;\n"
        "    always @(posedge clk) busy_count_q2 <= rst ? 4'd0 : busy_count_q;\n"
        "    wire [3:0] busy_bound = (busy_count_q2 > busy_count_q ? busy_count_q2 : busy_count_q)"
        " + {3'd0, event_walk_started};")
elif fault == "UNCOUNTED":
    # the walk started in the cycle before left out of the count
    text = text.replace(bound, "wire [3:0] busy_bound = busy_count_q;")
else:
    sys.exit(1)
open(path, "w").write(text)
EDIT

  rtl=$(python3 -c "import json; print(' '.join('$dir/' + f for f in json.load(open('$root/design.json'))['files']))")
  ( cd "$root" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --Mdir "$dir/obj" --top-module itp_tb -o bench -Itb -Imodel \
      $rtl sim/fakeram7_64x256.v sim/fakeram_256x128.v "$work/clock_gate_cell.v" \
      model/itp_model.sv tb/itp_tb.sv ) > "$dir/build.log" 2>&1 \
    || { echo "  FAIL build, see $dir/build.log"; status=1; continue; }
  ( cd "$root" && "$dir/obj/bench" +test=limit +seed=1 +period_ns=1.176 +verilator+error+limit+20 ) > "$dir/run.log" 2>&1

  # The bench must fail, and every named assertion with it
  caught=1
  if grep -q '^BENCH FAIL' "$dir/run.log"; then
    echo "  bench: $(grep -m1 ERROR "$dir/run.log" | cut -c1-150)"
  else
    echo "  FAIL the run did not end with BENCH FAIL, see $dir/run.log"
    caught=0
  fi
  for check in $(echo "$checks" | tr ',' ' '); do
    line=$(grep -m1 "Assertion failed in .*u_limit_check\.$check" "$dir/run.log")
    if [ -n "$line" ]; then
      echo "  caught: $(echo "$line" | cut -c1-150)"
    else
      echo "  FAIL $check did not fail, see $dir/run.log"
      caught=0
    fi
  done
  [ "$caught" = 1 ] || status=1
done << 'CASES'
OVER       walk_over_limit,busy_over_limit
EARLY      walk_over_limit
LATE       walk_held_back
UNCOUNTED  walk_over_limit,busy_over_limit
CASES
exit $status
