#!/usr/bin/env python3
"""Spare-cell mix from the control logic of a synthesized netlist."""

import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def read_netlist(path):
    """Instances of a flat Yosys netlist as (name, cell, {pin: net})."""
    instances = []
    current = None
    for number, line in enumerate(open(path), start=1):
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = (match.group(2).lstrip("\\"), match.group(1), {})
            continue
        if line.strip() == ");":
            instances.append(current)
            current = None
            continue
        match = CONNECTION.match(line)
        if not match:
            sys.exit("spare_mix: %s:%d: unparsed line: %s" % (path, number, line.strip()))
        current[2][match.group(1)] = match.group(2).strip()
    if current is not None:
        sys.exit("spare_mix: %s ends inside instance %s" % (path, current[0]))
    if not instances:
        sys.exit("spare_mix: no instances in %s" % path)
    return instances


def control_cones(instances, patterns):
    """Combinational cells in the fan-in cones of the matching registers' D pins."""
    driver = {}
    for name, cell, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, cell, pins)
    registers = [inst for inst in instances
                 if inst[1].startswith("DFF") and any(fnmatch.fnmatchcase(inst[0], p) for p in patterns)]
    if not registers:
        sys.exit("spare_mix: no register matches %s" % patterns)
    cone = {}
    boundary = set()
    stack = [inst[2]["D"] for inst in registers]
    while stack:
        net = stack.pop()
        source = driver.get(net)
        if source is None or source[1].startswith(("DFF", "ICG", "fakeram", "TIE")):
            boundary.add(net)
            continue
        if source[0] in cone:
            continue
        cone[source[0]] = source
        stack.extend(n for p, n in source[2].items() if p not in OUTPUT_PINS)
    return registers, cone, boundary


def write_cone(path, registers, cone, boundary):
    names = {}

    def wire(net):
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    outputs = sorted({inst[2]["D"] for inst in registers})
    lines = []
    for name, cell, pins in cone.values():
        connections = ", ".join(".%s(%s)" % (pin, wire(net)) for pin, net in sorted(pins.items()))
        lines.append("  %s g%d (%s);" % (cell, len(lines), connections))
    inputs = sorted(n for n in boundary if n not in outputs and not n.startswith("1'b"))
    ports = ["input %s" % wire(n) for n in inputs] + ["output %s" % wire(n) for n in outputs]
    with open(path, "w") as out:
        out.write("module cone (%s);\n" % ", ".join(ports))
        out.write("\n".join(lines).replace("1'b0", "1'b0") + "\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/synth.v")
    parser.add_argument("--liberty", action="append", required=True, help="libraries for the cells' functions")
    parser.add_argument("--map-liberty", action="append", required=True, help="libraries of the spare types")
    parser.add_argument("--spare-types", required=True)
    parser.add_argument("--control", action="append", required=True, help="register name pattern, * for any text")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    registers, cone, boundary = control_cones(instances, args.control)
    print("spare_mix: %d control registers, %d cone cells, %d cone inputs" % (len(registers), len(cone), len(boundary)))
    types = args.spare_types.split()
    with tempfile.TemporaryDirectory() as work:
        verilog = os.path.join(work, "cone.v")
        write_cone(verilog, registers, cone, boundary)
        reads = "".join("read_liberty -ignore_miss_func %s\n" % lib for lib in args.liberty)
        mapping = args.liberty[0]
        script = os.path.join(work, "map.ys")
        with open(script, "w") as out:
            out.write(reads)
            out.write("read_verilog %s\nhierarchy -top cone\nflatten\nopt -purge\ntechmap\nopt -purge\n" % verilog)
            out.write("abc -liberty %s %s\nopt_clean -purge\ntee -o %s/stat.txt stat\n" % (
                " -liberty ".join(args.map_liberty), " ".join("-dont_use %s" % c for c in dont_use(args.map_liberty, types)), work))
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "log"), script],
                                capture_output=True, text=True)
        log = open(os.path.join(work, "log")).read() if os.path.exists(os.path.join(work, "log")) else ""
        stat = open(os.path.join(work, "stat.txt")).read() if os.path.exists(os.path.join(work, "stat.txt")) else ""
        if result.returncode:
            sys.exit("spare_mix: yosys failed\n%s" % (result.stderr or log)[-2000:])
    counts = collections.Counter()
    for match in re.finditer(r"^\s+(\d+)\s+(?:\S+\s+)?([A-Za-z0-9]+_ASAP7_75t_\w+)\s*$", stat, re.M):
        counts[match.group(2)] += int(match.group(1))
    if not counts:
        sys.exit("spare_mix: no cell counts in the yosys statistics")
    total = sum(counts.values())
    before = collections.Counter(c[1] for c in cone.values())
    print("spare_mix: cone as synthesized, %d cells: %s" % (
        len(cone), ", ".join("%s %d" % (k, v) for k, v in before.most_common(12))))
    print("spare_mix: re-mapped onto the spare types, %d cells" % total)
    for cell, count in counts.most_common():
        print("  %-24s %6d  %5.1f%%" % (cell, count, 100.0 * count / total))
    unknown = set(counts) - set(types)
    if unknown:
        sys.exit("spare_mix: cells outside the spare types: %s" % sorted(unknown))


def dont_use(libraries, types):
    cells = set()
    for lib in libraries:
        opener = __import__("gzip").open if lib.endswith(".gz") else open
        with opener(lib, "rt") as text:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text.read(), re.M))
    return sorted(c for c in cells if c not in types)


if __name__ == "__main__":
    main()
