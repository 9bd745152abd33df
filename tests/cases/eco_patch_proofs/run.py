#!/usr/bin/env python3
# ECO patch proofs on wrong patches

import os
import re
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "../../.."))
sys.path.insert(0, os.path.join(root, "scripts"))
import eco_patch  # noqa: E402

settings = os.path.join(root, "build/setup/tech.tcl")
if not os.path.isfile(settings):
    print(f"FAIL {settings} not found, run make setup")
    sys.exit(1)
libraries = [path for path in re.search(r"^set tech\(libs,slow\) \{(.*)\}$", open(settings).read(), re.M)
             .group(1).split() if "_LVT_" in path]
small = os.path.join(root, "tests/cases/eco_patch_small")
work = os.path.join(root, "build/eco/cases/proofs")
os.makedirs(work, exist_ok=True)
failures = []


def expect_failure(name, action, message):
    print(f"case {name}")
    try:
        action()
    except eco_patch.PatchError as error:
        if message in str(error):
            print(f"  caught: {error}")
            return
        failures.append(name)
        print(f"  FAIL wrong message: {error}")
        return
    failures.append(name)
    print("  FAIL not caught")


# Read the cells of the small netlists
wanted = eco_patch.cell_types_in(os.path.join(small, "old.v")) | eco_patch.cell_types_in(
    os.path.join(small, "new.v")) | {"XOR2x1_ASAP7_75t_L", "XNOR2x1_ASAP7_75t_L", "OR2x2_ASAP7_75t_L"}
library, _ = eco_patch.read_liberty(libraries, wanted)

# Prove an XNOR against an XOR cone
cone = [("cone_1", "XOR2xp5_ASAP7_75t_L", {"A": "eco_n1", "B": "eco_n2", "Y": "eco_n3"})]
eco_patch.write_module(os.path.join(work, "cone.v"), "eco_cone", ["eco_n1", "eco_n2"], ["eco_n3"], cone)
wrong = [("eco_1", "XNOR2x1_ASAP7_75t_L", {"A": "eco_n1", "B": "eco_n2", "Y": "eco_n3"})]
expect_failure("xnor_for_xor", lambda: eco_patch.prove_patch(
    work, library, wrong, cone, ["eco_n1", "eco_n2"], ["eco_n3"], []), "not proven equal")
right = [("eco_1", "XOR2x1_ASAP7_75t_L", {"A": "eco_n1", "B": "eco_n2", "Y": "eco_n3"})]
print("case xor_for_xor")
try:
    eco_patch.prove_patch(work, library, right, cone, ["eco_n1", "eco_n2"], ["eco_n3"], [])
    print("  ok   proven")
except eco_patch.PatchError as error:
    failures.append("xor_for_xor")
    print(f"  FAIL {error}")

# Check a changed netlist against the old one with no patch
changed_path = os.path.join(work, "changed.v")
with open(os.path.join(small, "old.v")) as stream:
    text = stream.read().replace("NOR2x1_ASAP7_75t_L _104_", "OR2x2_ASAP7_75t_L _104_")
with open(changed_path, "w") as stream:
    stream.write(text)
old = eco_patch.Netlist(os.path.join(small, "old.v"), library)
new = eco_patch.Netlist(changed_path, library)
table, bits = {}, {}
names = {name: name for name in old.names_of("flop")}
old_graph = eco_patch.Graph(old, names, table, bits)
new_graph = eco_patch.Graph(new, names, table, bits)
old_points, _ = eco_patch.endpoints_of(old, {})
new_points, _ = eco_patch.endpoints_of(new, {})
print("case unpatched_change")
failed, pattern = eco_patch.check_patched(work, old_graph, new_graph, old_points, new_points,
                                          {"targets": {}, "cells": {}})
if failed == [("pin", "u_core.d_reg$_DFF_P_", "D")] and pattern:
    print(f"  caught: the full check refutes {failed[0]} with a counterexample on {len(pattern)} leaves")
else:
    failures.append("unpatched_change")
    print(f"  FAIL the full check gave {failed}")

if failures:
    print(f"FAIL {len(failures)} proof cases did not behave: {', '.join(failures)}")
    sys.exit(1)
print("proofs: each wrong patch was refuted")
