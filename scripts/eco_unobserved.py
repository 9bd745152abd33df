#!/usr/bin/env python3
"""Patch cells that scan does not observe

A metal-only change's new registers are spare flops outside the scan chains.
A patch cell whose output reaches only their D inputs, through other patch
cells, is observed by no scan flop and no port, so its stuck-at faults are
lost to scan test. The report lists those cells and the registers."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch", help="patch.json of the change")
    args = parser.parse_args()
    try:
        with open(args.patch) as stream:
            patch = json.load(stream)
        cells = patch["cells"]
        registers = patch["registers"]
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_unobserved: FAIL cannot read {args.patch} ({error})")
        return 1

    # Where each patch net goes: patch cells, new registers, or the layout
    loads = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin not in ("Y", "QN"):
                loads.setdefault(net, []).append(("cell", cell["name"]))
    for register in registers:
        loads.setdefault(register["d"], []).append(("register", register["name"]))
    observed_nets = {item["net"] for item in patch.get("endpoints", []) + patch.get("points", [])}
    output = {cell["name"]: cell["pins"].get("Y") for cell in cells}
    if any(net is None for net in output.values()):
        print("eco_unobserved: FAIL a patch cell has no output Y")
        return 1

    # A cell is observed if its output reaches the layout's own logic
    observed = {}

    def reaches(name, seen):
        if name in observed:
            return observed[name]
        if name in seen:
            return False
        seen.add(name)
        net = output[name]
        result = net in observed_nets or any(kind == "cell" and reaches(load, seen)
                                             for kind, load in loads.get(net, ()))
        observed[name] = result
        return result

    for name in output:
        reaches(name, set())
    unobserved = sorted((name for name, flag in observed.items() if not flag), key=lambda n: int(n.split("_")[-1]))
    types = {}
    for cell in cells:
        if cell["name"] in unobserved:
            types[cell["type"]] = types.get(cell["type"], 0) + 1
    print(f"eco_unobserved: {len(registers)} new registers outside the scan chains: "
          + ", ".join(register["name"] for register in registers))
    print(f"eco_unobserved: {len(unobserved)} of {len(cells)} patch cells reach only their D inputs: "
          + ", ".join(f"{name} ({cell_type})" for name, cell_type in
                      ((cell["name"], cell["type"]) for cell in cells) if name in unobserved))
    print("eco_unobserved: by type " + ", ".join(f"{k} {v}" for k, v in sorted(types.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
