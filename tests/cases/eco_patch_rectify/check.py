#!/usr/bin/env python3
# Expected rectified patch of the XOR pair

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
forms = {(entry.get("instance", entry.get("name")), entry.get("pin")): entry["form"]
         for entry in patch.get("rectification", [])}
summary = patch["summary"]
q_key = ("u_core.q_reg$_DFF_P_", "D")

# Check the endpoint and its form
expect(summary.get("mode") == "rectify", f"the run used rectification ({summary.get('mode')})")
expect(list(endpoints) == [q_key], f"q_reg D is the one changed endpoint ({sorted(endpoints)})")
expect(forms.get(q_key) == "rectify", f"q_reg D is patched against its old net ({forms.get(q_key)})")
expect(all(cell["type"] in spare for cell in patch["cells"]), "every patch cell is a spare type")
expect(len(patch["cells"]) <= 2, f"the patch holds at most 2 cells ({len(patch['cells'])})")

# Check the cone of q_reg D: the old D net and the two added registers
support = set()
stack = [endpoints.get(q_key)]
while stack:
    net = stack.pop()
    if net in leaves:
        leaf = leaves[net]
        support.add((leaf["kind"], leaf.get("instance"), leaf.get("pin")))
    elif net in drivers:
        stack.extend(value for pin, value in drivers[net]["pins"].items() if pin != "Y")
expected = {("endpoint", "u_core.q_reg$_DFF_P_", "D"), ("register", "u_core.r6_reg$_DFF_P_", "QN"),
            ("register", "u_core.r7_reg$_DFF_P_", "QN")}
expect(support == expected, f"the patch reads the old D net, r6 and r7 ({sorted(support)})")

if failures:
    print(f"FAIL {len(failures)} expectations not met")
    sys.exit(1)
print("rectify: patch as expected")
