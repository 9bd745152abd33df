#!/bin/sh
# Walk limit faults in the RTL

# Builds the bench over copies of the RTL with the walk limit broken in the walk pipeline,
# and expects the limit run to end on the named assertion of the bound limit check.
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
while read -r fault check; do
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
rule = "wire below_limit = (walk_limit == 3'd0) || (busy_count < {1'b0, walk_limit});"
if text.count(rule) != 1:
    sys.exit(1)
if fault == "OVER":
    # one walk more than the limit
    new = rule.replace("busy_count <", "busy_count <=")
else:
    # a walk ending makes room one cycle late
    new = ("reg [3:0] busy_count_q;\n"
           "    always @(posedge clk) busy_count_q <= busy_count;\n"
           "    wire below_limit = (walk_limit == 3'd0)"
           " || ((busy_count < {1'b0, walk_limit}) && (busy_count_q < {1'b0, walk_limit}));")
open(path, "w").write(text.replace(rule, new))
EDIT

  rtl=$(python3 -c "import json; print(' '.join('$dir/' + f for f in json.load(open('$root/design.json'))['files']))")
  ( cd "$root" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --Mdir "$dir/obj" --top-module itp_tb -o bench -Itb -Imodel \
      $rtl sim/fakeram7_64x256.v sim/fakeram_256x128.v "$work/clock_gate_cell.v" \
      model/itp_model.sv tb/itp_tb.sv ) > "$dir/build.log" 2>&1 \
    || { echo "  FAIL build, see $dir/build.log"; status=1; continue; }
  ( cd "$root" && "$dir/obj/bench" +test=limit +seed=1 +period_ns=1.176 ) > "$dir/run.log" 2>&1
  if ! grep -q '^BENCH PASS' "$dir/run.log" && grep -q "Assertion failed in .*u_limit_check\.$check" "$dir/run.log"; then
    echo "  caught: $(grep -m1 'Assertion failed' "$dir/run.log" | cut -c1-150)"
  else
    echo "  FAIL not caught, see $dir/run.log"
    status=1
  fi
done << 'CASES'
OVER  walk_over_limit
LATE  walk_held_back
CASES
exit $status
