#!/usr/bin/env python3
# Expected patch of the small netlist pair

import json
import sys

patch = json.load(open(sys.argv[1]))
spare = set(sys.argv[2].split())
failures = []


def expect(condition, message):
    print(f"  {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


leaves = {leaf["net"]: leaf for leaf in patch["leaves"]}
drivers = {}
for cell in patch["cells"]:
    for pin, net in cell["pins"].items():
        if pin == "Y":
            drivers[net] = cell
endpoints = {(point.get("instance", point.get("name")), point.get("pin")): point["net"]
             for point in patch["endpoints"]}
summary = patch["summary"]

# Check the counts
expect(summary["endpoints_changed"] == 3, f"3 endpoints change ({summary['endpoints_changed']})")
expect(summary["endpoints_rewired"] == 1, f"1 endpoint is rewired ({summary['endpoints_rewired']})")
expect(summary["endpoints_unchanged_functional"] == 1,
       f"c_reg D is unchanged by function ({summary['endpoints_unchanged_functional']})")
expect(patch["removed_registers"] == ["u_core.old_reg$_DFF_P_"], f"old_reg is removed ({patch['removed_registers']})")
expect(all(cell["type"] in spare for cell in patch["cells"]), "every patch cell is a spare type")

# Check the XOR cone of d_reg
d_net = endpoints.get(("u_core.d_reg$_DFF_P_", "D"))
expect(d_net in drivers, "d_reg D is driven by a patch cell")
support = set()
stack = [d_net]
while stack:
    net = stack.pop()
    if net in leaves:
        support.add((leaves[net].get("instance"), leaves[net].get("pin")))
    elif net in drivers:
        stack.extend(value for pin, value in drivers[net]["pins"].items() if pin != "Y")
expect(support == {("u_core.b_reg$_DFF_P_", "QN"), ("u_core.c_reg$_DFF_P_", "QN")},
       f"the d_reg cone ends at b_reg and c_reg ({sorted(support)})")
expect(2 <= len(patch["cells"]) <= 4, f"the patch holds 2 to 4 cells ({len(patch['cells'])})")

# Check the rewire of z through the old buffer
z_net = endpoints.get(("z", None))
expect(leaves.get(z_net, {}).get("kind") == "cell" and leaves[z_net].get("instance") == "_101_"
       and leaves[z_net].get("pin") == "Y", "z is rewired to the NAND _101_, not to its buffer")

# Check the new register
registers = patch["registers"]
expect(len(registers) == 1 and registers[0]["name"] == "u_core.e_reg$_DFF_P_", "e_reg is the one new register")
if registers:
    register = registers[0]
    expect(register["clock"] == {"kind": "gate", "instance": "u_core.u_gate.u_icg"}, "e_reg hangs on the clock gate")
    cell = drivers.get(register["d"])
    expect(cell is not None and cell["type"].startswith("INVx1") and leaves.get(cell["pins"]["A"], {}).get(
        "instance") == "_101_", "e_reg D is the NAND _101_ inverted")

if failures:
    print(f"FAIL {len(failures)} expectations not met")
    sys.exit(1)
print("small: patch as expected")
