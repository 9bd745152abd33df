#!/usr/bin/env python3
"""Four-state simulation: no control output is unknown after reset."""

import argparse
import os
import re
import sys

import netlist_sim

CONTROLS = ["l2_req_valid", "l2_rsp_ready", "itlb_rsp_valid", "itlb_rsp_hit",
            "apb_pready", "apb_pslverr", "fill_out_valid"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/views/itp.v")
    parser.add_argument("--work", default="build/flow/sim/reset")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    models = netlist_sim.cell_models(args.work)
    port_map = netlist_sim.ports(args.netlist)
    missing = [name for name in CONTROLS if name not in port_map]
    if missing:
        sys.exit("check_reset_outputs: FAIL no port %s" % " ".join(missing))
    inputs = [name for name, (direction, _) in port_map.items() if direction == "input"]
    quiet = [name for name in inputs if name not in ("clk", "pclk", "rst_n", "presetn")]

    # Every input defined from the start, fill_in_valid low, both resets
    # held well past their minimum lengths
    bench = """`timescale 1ns/1ps
module bench;
%s
  itp dut (.*);
  initial begin
    clk = 0;
    pclk = 0;
  end
  always #0.588 clk = ~clk;
  always #5 pclk = ~pclk;
  initial begin
%s
    rst_n = 0;
    presetn = 0;
    #200;
    rst_n = 1;
    presetn = 1;
    #300;
    repeat (20) begin
      @(posedge pclk);
      #1 $display("outputs %s", %s);
    end
    $finish;
  end
endmodule
""" % (netlist_sim.declarations(port_map), "\n".join("    %s = 0;" % name for name in quiet),
       " ".join("%b" for _ in CONTROLS), ", ".join(CONTROLS))
    path = os.path.join(args.work, "bench.v")
    open(path, "w").write(bench)

    output = netlist_sim.run(args.work, path, args.netlist, models)
    samples = re.findall(r"^outputs (.*)$", output, re.M)
    if len(samples) != 20:
        sys.exit("check_reset_outputs: FAIL the bench gave %d of 20 samples" % len(samples))
    unknown = set()
    for sample in samples:
        for name, value in zip(CONTROLS, sample.split()):
            if value not in ("0", "1"):
                unknown.add(name)
    for name in CONTROLS:
        print("check_reset_outputs: %s %s" % ("FAIL" if name in unknown else "PASS",
                                              "%s %s after reset" % (name, "unknown" if name in unknown else "known")))
    if unknown:
        sys.exit("check_reset_outputs: %d of %d control outputs unknown" % (len(unknown), len(CONTROLS)))
    print("check_reset_outputs: all %d control outputs known" % len(CONTROLS))


if __name__ == "__main__":
    main()
