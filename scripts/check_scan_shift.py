#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the netlist."""

import argparse
import os
import random
import re
import sys

import netlist_sim

PATTERN_BITS = 48


def read_chains(path):
    """Clock, length and inversion of each chain."""
    chains = {}
    for line in open(path):
        found = re.match(r"chain (\d+) (\w+) (\d+) (inverted|true|upright)", line)
        if found:
            chains[int(found.group(1))] = (found.group(2), int(found.group(3)), found.group(4) == "inverted")
    if not chains:
        sys.exit("check_scan_shift: FAIL no chain in %s" % path)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/views/itp.v")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--work", default="build/flow/sim/scan")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    longest = max(length for _, length, _ in chains.values())
    cycles = longest + PATTERN_BITS + 4
    print("check_scan_shift: %d chains, longest %d, %d shift cycles" % (len(chains), longest, cycles))
    os.makedirs(args.work, exist_ok=True)
    models = netlist_sim.cell_models(args.work)
    port_map = netlist_sim.ports(args.netlist)

    # Each chain gets its own random pattern, then zeros
    generator = random.Random(7)
    patterns = {index: [generator.randint(0, 1) for _ in range(PATTERN_BITS)] for index in chains}
    width = len(chains)
    stimulus = []
    for cycle in range(cycles):
        bits = "".join(str(patterns[index][cycle] if cycle < PATTERN_BITS else 0)
                       for index in sorted(chains, reverse=True))
        stimulus.append("    scan_in = %d'b%s; @(posedge clk); #1;" % (width, bits))
    inputs = [name for name, (direction, _) in port_map.items() if direction == "input"]
    quiet = [name for name in inputs if name not in ("clk", "pclk", "scan_in", "scan_en", "test_mode",
                                                     "rst_n", "presetn")]
    bench = """`timescale 1ns/1ps
module bench;
%s
  itp dut (.*);
  integer cycle = 0;
  initial begin
    clk = 0;
    pclk = 0;
  end
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;
  always @(posedge clk) begin
    #4 $display("shift %%0d %%b", cycle, scan_out);
    cycle = cycle + 1;
  end
  initial begin
%s
    scan_en = 1;
    test_mode = 1;
    rst_n = 1;
    presetn = 1;
    scan_in = 0;
    #2;
%s
    $finish;
  end
endmodule
""" % (netlist_sim.declarations(port_map), "\n".join("    %s = 0;" % name for name in quiet), "\n".join(stimulus))
    path = os.path.join(args.work, "bench.v")
    open(path, "w").write(bench)

    output = netlist_sim.run(args.work, path, args.netlist, models)
    seen = {}
    for cycle, bits in re.findall(r"^shift (\d+) ([01xz]+)", output, re.M):
        seen[int(cycle)] = bits[::-1]
    if len(seen) < cycles - 1:
        sys.exit("check_scan_shift: FAIL the bench ran %d of %d cycles" % (len(seen), cycles))

    failures = 0
    for index, (clock, length, inverted) in sorted(chains.items()):
        # After edge n the output shows the bit driven before edge n - length + 1
        expected = [bit ^ inverted for bit in patterns[index]]
        got = [seen.get(length - 1 + position, "x" * width)[index] for position in range(PATTERN_BITS)]
        ok = got == [str(bit) for bit in expected]
        print("check_scan_shift: %s chain %d on %s, %d flops%s: %s" % (
            "PASS" if ok else "FAIL", index, clock, length, ", inverted" if inverted else "",
            "pattern seen at scan_out" if ok else "expected %s, saw %s" % (
                "".join(map(str, expected)), "".join(got))))
        failures += not ok
    if failures:
        sys.exit("check_scan_shift: %d of %d chains failed" % (failures, len(chains)))
    print("check_scan_shift: all %d chains shift" % len(chains))


if __name__ == "__main__":
    main()
