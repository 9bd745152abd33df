#!/usr/bin/env python3
# Expected patch of the points pair

import json
import sys

patch = json.load(open(sys.argv[1]))
spare = set(sys.argv[2].split())
failures = []


def expect(condition, message):
    print(f"  {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


points = patch.get("points", [])
kept = patch.get("kept", [])
expect([(point["instance"], point["pin"]) for point in points] == [("u_core.en_reg$_DFF_P_", "QN")],
       f"one point, the enable register's output ({[(p['instance'], p['pin']) for p in points]})")
expect([(pin["instance"], pin["pin"]) for pin in kept] == [("_204_", "A")],
       f"the read-back keeps the enable's old value ({[(p['instance'], p['pin']) for p in kept]})")
expect(not patch["endpoints"], f"no endpoint is patched on its own ({len(patch['endpoints'])})")
expect(len(patch["cells"]) <= 3, f"at most 3 patch cells ({len(patch['cells'])})")
expect(all(cell["type"] in spare for cell in patch["cells"]), "every patch cell is a spare type")
expect([register["name"] for register in patch["registers"]] == ["u_core.lim_reg$_DFF_P_"], "lim_reg is new")
if failures:
    print(f"FAIL {len(failures)} expectations not met")
    sys.exit(1)
print("  all expectations met")
