#!/usr/bin/env python3
"""Compare the timing models' port slacks with the flat block's.

The flat block is timed as sign-off times it: final.odb, final.spef and the
block's own SDC, derates and all. Each mode and corner's early and late
models are read back as the integration notes tell a chip team to, with the
stand-alone SDC of the same mode and corner. That SDC gives the port budgets
from this corner's own clock arrival, so no known difference is taken out:
each slack is compared as it stands.

A model slack may read better than the flat one by TOLERANCE_PS at most,
and worse by PESSIMISM_PS at most; a port that passes flat must pass against
its model.
"""

import argparse
import math
import os
import sys

# The model may read this much better than the flat block (ps): the
# stand-alone SDC gives its delays to 0.1 ps and leaves the clock ports
# undriven, where the block's SDC drives them
TOLERANCE_PS = 2.0
# ... and this much worse, so that no port's budget is given away (ps)
PESSIMISM_PS = 10.0

SIDES = (("max", "setup"), ("min", "hold"))


def number(text):
    return math.inf if text == "INF" else float(text)


def read_ports(path, side):
    ports = {}
    supplies = set()
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "supply" and len(words) == 3 and side == "flat":
                supplies.add(words[1])
            elif words[0] == "port" and len(words) == 5 and words[2] in ("input", "output"):
                ports[words[1]] = {"direction": words[2], "max": number(words[3]), "min": number(words[4])}
            else:
                raise ValueError(f"{path}:{count}: unparsed line: {line.rstrip()}")
    if not ports:
        raise ValueError(f"{path}: no port lines")
    return ports, supplies


def compare(mode, corner, flat, supplies, model, tolerance, pessimism, failures):
    print(f"check_timing_model: {mode} {corner}")
    for name in sorted(supplies):
        entry = model.get(name)
        if entry is None or entry["max"] != math.inf or entry["min"] != math.inf:
            failures.append(f"FAIL {mode} {corner}: supply {name} missing or timed in the model")
    model_ports = set(model) - supplies
    for name in sorted(set(flat) ^ model_ports):
        side = "flat block" if name in flat else "model"
        failures.append(f"FAIL {mode} {corner}: port {name} only in the {side}")

    groups = {}
    unchecked = 0
    fail_lines = []
    for name in sorted(set(flat) & model_ports):
        port = flat[name]
        direction = port["direction"]
        if model[name]["direction"] != direction:
            fail_lines.append(f"FAIL {mode} {corner}: port {name} is {direction} in the flat block, "
                              f"{model[name]['direction']} in the model")
            continue
        for limit, check in SIDES:
            flat_slack = port[limit]
            model_slack = model[name][limit]
            if flat_slack == math.inf and model_slack == math.inf:
                unchecked += 1
                continue
            if math.inf in (flat_slack, model_slack):
                fail_lines.append(f"FAIL {mode} {corner} {direction} {check} {name}: flat {flat_slack} ps, "
                                  f"model {model_slack} ps, checked on one side only")
                continue
            difference = model_slack - flat_slack
            groups.setdefault((direction, check), []).append((difference, name, model_slack, flat_slack))
            if difference > tolerance:
                fail_lines.append(f"FAIL {mode} {corner} {direction} {check} {name}: model {model_slack:.1f} ps, "
                                  f"flat {flat_slack:.1f} ps, optimistic by {difference:.1f} ps "
                                  f"(tolerance {tolerance} ps)")
            if difference < -pessimism:
                fail_lines.append(f"FAIL {mode} {corner} {direction} {check} {name}: model {model_slack:.1f} ps, "
                                  f"flat {flat_slack:.1f} ps, pessimistic by {-difference:.1f} ps "
                                  f"(bound {pessimism} ps)")
            if flat_slack >= 0 > model_slack:
                fail_lines.append(f"FAIL {mode} {corner} {direction} {check} {name}: passes flat "
                                  f"({flat_slack:.1f} ps) and fails against the model ({model_slack:.1f} ps)")

    compared = sum(len(entries) for entries in groups.values())
    print(f"check_timing_model:   {compared} slacks compared, {unchecked} unchecked in both")
    print("check_timing_model:   port   check  count  worst flat  worst model  most optimistic"
          "                 most pessimistic")
    for (direction, check), entries in sorted(groups.items()):
        optimistic = max(entries)
        pessimistic = min(entries)
        worst_flat = min(entries, key=lambda entry: entry[3])
        worst_model = min(entries, key=lambda entry: entry[2])
        print(f"check_timing_model:   {direction:6} {check:5}  {len(entries):5}  {worst_flat[3]:+10.1f}  "
              f"{worst_model[2]:+11.1f}  {optimistic[0]:+6.1f} at {optimistic[1]:22}  "
              f"{pessimistic[0]:+6.1f} at {pessimistic[1]}")
    if not compared:
        fail_lines.append(f"FAIL {mode} {corner}: nothing compared")
    for line in fail_lines[:40]:
        print(f"check_timing_model:   {line}")
    if len(fail_lines) > 40:
        print(f"check_timing_model:   ... {len(fail_lines) - 40} more")
    failures.extend(fail_lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--dir", required=True, help="folder of the flat_* and model_* results")
    parser.add_argument("--model-dir", help="folder of the model_* results, if apart")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--pessimism", type=float, default=PESSIMISM_PS)
    args = parser.parse_args()
    model_dir = args.model_dir or args.dir

    failures = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                flat, supplies = read_ports(os.path.join(args.dir, f"flat_{mode}_{corner}.txt"), "flat")
                model, _ = read_ports(os.path.join(model_dir, f"model_{mode}_{corner}.txt"), "model")
                compare(mode, corner, flat, supplies, model, args.tolerance, args.pessimism, failures)
            except (OSError, ValueError, KeyError) as error:
                failures.append(f"FAIL {mode} {corner}: {error}")
                print(f"check_timing_model: FAIL {mode} {corner}: {error}")

    if failures:
        count = len(failures)
        print(f"check_timing_model: FAIL, {count} finding{'' if count == 1 else 's'}: more than "
              f"{args.tolerance} ps optimistic, more than {args.pessimism} ps pessimistic, failing "
              f"against a model only, or unread")
        return 1
    print(f"check_timing_model: pass, every model slack within {args.tolerance} ps optimistic and "
          f"{args.pessimism} ps pessimistic of the flat block's, and no port fails against a model alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
