#!/bin/sh
# Bench fault cases

# Each fault in itp_fault.sv must make its run end with BENCH FAIL and print the given message.
# Usage: tests/cases/bench_faults/run.sh [work directory]

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/tb/faults}
mkdir -p "$work" || exit 1
command -v verilator > /dev/null || { echo "FAIL verilator not found"; exit 1; }

# Rename the block so that the fault wrapper can stand in its place
sed 's/^module itp\([ #(]\)/module itp_core\1/' "$root/rtl/itp.v" > "$work/itp_core.v"
grep -q '^module itp_core' "$work/itp_core.v" || { echo "FAIL could not rename the top of rtl/itp.v"; exit 1; }
rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('$root/design.json'))['files'] if f != 'rtl/itp.v'))")

# Clock-gate cell of the kit, as a latch and an AND gate
cat > "$work/clock_gate_cell.v" << 'MODEL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

status=0
while read -r fault test message; do
  [ -z "$fault" ] && continue
  echo "fault $fault, test $test"
  dir="$work/$fault"
  mkdir -p "$dir"
  ( cd "$root" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --Mdir "$dir" --top-module itp_tb -o bench -DFAULT_$fault -Itb -Imodel \
      $rtl sim/fakeram7_64x256.v sim/fakeram_256x128.v "$work/clock_gate_cell.v" "$work/itp_core.v" \
      tests/cases/bench_faults/itp_fault.sv model/itp_model.sv tb/itp_tb.sv ) > "$dir/build.log" 2>&1 \
    || { echo "  FAIL build, see $dir/build.log"; status=1; continue; }
  ( cd "$root" && "$dir/bench" +test=$test +seed=1 +period_ns=1.176 ) > "$dir/run.log" 2>&1
  if grep -q "^BENCH FAIL" "$dir/run.log" && grep -q "$message" "$dir/run.log"; then
    echo "  caught: $(grep -m1 ERROR "$dir/run.log" | cut -c1-150)"
  else
    echo "  FAIL not caught, see $dir/run.log"
    status=1
  fi
done << 'CASES'
FILL_DATA      walks      fill_out_data differs
FILL_HOLD      walks      changed while fill_out_valid is 0
PROBE_PPN      walks      gave ppn
PROBE_USER     walks      gave ppn
MISS_NONZERO   walks      not zero without a hit
HIT_LOST       walks      must hold it
RESPONSE_LOST  walks      itlb_rsp_valid 0, expected 1
L2_UNSTABLE    l2         changed while waiting
PTE_FRAME      walks      ERROR
PRDATA_IDLE    registers  outside the completion of a read
NO_SLVERR      registers  without pslverr
PSEL_IDLE      apb_back_to_back  got no apb_pready
LIMIT_HIGH     limit      walks in flight, expected
CASES
exit $status
