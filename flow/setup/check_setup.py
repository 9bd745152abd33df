#!/usr/bin/env python3
"""Check of the technology set-up against the kit's defaults."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import setup  # noqa: E402

# The specification's stage setup margins (ps) and SLVT share
SPEC_SETUP_MARGIN = {"place": 60, "cts": 30, "grt": 15, "final": 0}
SPEC_SLVT_CAP_PCT = 35


def read_tcl_settings(path):
    """The 'set tech(...) value' lines of tech.tcl."""
    settings = {}
    for number, line in enumerate(open(path), start=1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set tech\(([\w,]+)\) (\{[^}]*\}|\S+)", line)
        if not match:
            raise ValueError("%s:%d: unparsed line: %s" % (path, number, line))
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_rc(path):
    """Layer and wire RC of rc.tcl."""
    layers, wires = {}, {}
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            continue
        elif words[0] == "set_wire_rc" and len(words) == 6:
            options = dict(zip(words[2::2], words[3::2]))
            wires[words[1].lstrip("-")] = (float(options["-resistance"]), float(options["-capacitance"]))
        else:
            raise ValueError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    return layers, wires


def read_make(path):
    values = {}
    for number, line in enumerate(open(path), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        name, sep, value = line.partition("=")
        if not sep:
            raise ValueError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
        values[name.strip()] = value.split()
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("setup_dir", nargs="?", default="build/setup")
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("check_setup: FLOW_HOME is not set")

    failures = []
    passed = 0

    def judge(ok, text):
        nonlocal passed
        print("check_setup: %s %s" % ("pass" if ok else "FAIL", text))
        if ok:
            passed += 1
        else:
            failures.append(text)

    try:
        settings = read_tcl_settings(os.path.join(args.setup_dir, "tech.tcl"))
        layers, wires = read_rc(os.path.join(args.setup_dir, "rc.tcl"))
        make = read_make(os.path.join(args.setup_dir, "tech.mk"))
    except (OSError, ValueError, KeyError) as error:
        sys.exit("check_setup: FAIL cannot read the set-up: %s" % error)

    print("check_setup: reading the kit's defaults")
    kit = setup.orfs_variables(flow_home, os.path.abspath(args.config))
    kit_layers, kit_wires, _ = setup.platform_rc(kit["SET_RC_TCL"][0])
    vt = kit["PRIMARY_VT_TAG"][0]
    invbuf = [f for f in kit["WC_NLDM_LIB_FILES"] if "_INVBUF_%sVT_" % vt in f]
    kit_buffers = [c for c in setup.liberty_cells(invbuf[0])
                   if c.startswith("BUF") and not setup.glob_match(kit["DONT_USE_CELLS"], c)]

    # Don't-use list only grows
    for name, patterns in (("tech.tcl", settings.get("dont_use", [])),
                           ("tech.mk", make.get("ITP_DONT_USE_CELLS", []))):
        dropped = [p for p in kit["DONT_USE_CELLS"] if p not in patterns]
        judge(not dropped, "%s keeps the platform's don't-use patterns%s" % (
            name, " (dropped: %s)" % " ".join(dropped) if dropped else ""))
    judge("DFFHQx4_ASAP7_75t_*" in settings.get("dont_use", []), "DFFHQx4 is not used")

    # Clock-tree list only shrinks
    cts = settings.get("cts_buffers", [])
    extra = [b for b in cts if b not in kit_buffers]
    judge(bool(cts) and not extra, "clock-tree buffers are a subset of the kit's %d%s" % (
        len(kit_buffers), " (not the kit's: %s)" % " ".join(extra) if extra else ""))

    # RC never lower than the platform's estimate
    for layer in setup.LAYERS:
        if layer not in layers:
            judge(False, "%s has an RC estimate" % layer)
            continue
        r, c = layers[layer]
        kit_r, kit_c = kit_layers.get(layer, (0.0, 0.0))
        judge(r >= kit_r and c >= kit_c and r > 0 and c > 0,
              "%s R %.5g >= %.5g and C %.5g >= %.5g" % (layer, r, kit_r, c, kit_c))
    for kind, (kit_r, kit_c) in kit_wires.items():
        r, c = wires.get(kind, (0.0, 0.0))
        judge(r >= kit_r and c >= kit_c, "%s wires R %.5g >= %.5g and C %.5g >= %.5g" % (kind, r, kit_r, c, kit_c))

    # Margins never below the specification's
    for stage, least in SPEC_SETUP_MARGIN.items():
        value = settings.get("setup_margin," + stage)
        ok = value is not None and float(value) >= least
        judge(ok, "setup margin at %s %s >= %d ps" % (stage, value, least))

    # SLVT share
    for name, value in (("tech.tcl", settings.get("slvt_cap_pct")), ("tech.mk", (make.get("ITP_SLVT_CAP_PCT") or [None])[0])):
        ok = value is not None and float(value) <= SPEC_SLVT_CAP_PCT
        judge(ok, "%s SLVT cap %s%% <= %d%%" % (name, value, SPEC_SLVT_CAP_PCT))

    # Routing layers
    judge(settings.get("max_routing_layer") == "M7", "signals end on M7 (%s)" % settings.get("max_routing_layer"))

    print("%d passed, %d failed" % (passed, len(failures)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
