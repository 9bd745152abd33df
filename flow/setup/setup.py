#!/usr/bin/env python3
"""Technology set-up for the ITP flow."""

import argparse
import gzip
import os
import re
import subprocess
import sys

# Cells the kit has that the flow must never map to: plain flops without a
# scan twin (the flow swaps every flop for SDFH), latches and the flop with
# an asynchronous set and reset.
EXTRA_DONT_USE = [
    "DFFHQx4_ASAP7_75t_*",
    "DFFLQx4_ASAP7_75t_*",
    "DFFASRHQNx1_ASAP7_75t_*",
    "DHLx*_ASAP7_75t_*",
    "DLLx*_ASAP7_75t_*",
]

# Clock-tree drives, weakest first: the strongest drives the root, the
# weakest taps the macros' clock pins
CTS_DRIVES = ["BUFx8", "BUFx12f", "BUFx16f"]

SLVT_CAP_PCT = 35

# Clock gates: registers on each copy of a gate, the widest spread of one
# copy's registers (width plus height in um), the gate's drive, the tree
# builder's clusters of gates (size, diameter in um), and the re-tap of the
# outlying gates (radius in um, tolerance in ps at the fast corner)
GATE_REGISTERS = 16
GATE_SPAN_UM = 45
GATE_DRIVE = "ICGx5"
GATE_CLUSTER = (16, 20)
GATE_BALANCE = (20, 12)

# Scan chains are stitched gate group by gate group
SCAN_ORDER = "gate_groups"

# Spare cells: a full cluster on every point of a square grid over the
# standard-cell rows, and logic clusters at the grid's cell centres where the
# control registers lie thickest. Counts follow the control logic's cones
# re-mapped onto the spare types (scripts/spare_mix.py).
SPARE_PITCH_UM = 17.28
SPARE_FULL = [("SDFHx1", 2), ("ICGx1", 1), ("AND2x2", 3), ("AOI21x1", 2), ("AO22x1", 2), ("OAI21x1", 2),
              ("NOR2x1", 2), ("INVx1", 2), ("OAI22x1", 1), ("AOI22x1", 1), ("OR2x2", 1), ("NAND2x1", 1),
              ("XNOR2x1", 1), ("XOR2x1", 1), ("BUFx2", 1), ("BUFx4", 1), ("TIEHIx1", 1), ("TIELOx1", 2)]
SPARE_LOGIC = [("AND2x2", 2), ("AOI21x1", 1), ("AO22x1", 1), ("OAI21x1", 1), ("NOR2x1", 1), ("INVx1", 1),
               ("OAI22x1", 1), ("NAND2x1", 1), ("XNOR2x1", 1), ("BUFx2", 1), ("TIELOx1", 1)]
SPARE_LOGIC_CLUSTERS = 40
SPARE_CONTROL = ["*gen_context*", "u_registers.*", "u_crossing_detector.*", "u_recent_pages.*",
                 "*u_l2_port.*", "*squash*"]
SPARE_VT = "L"

# Metal-only ECO: how far a patch cell may land from where its nets pull it,
# in pitches of the fabric, the hold margin at the changed endpoints in ps,
# and the spare that serves as a hold delay
ECO_REACH_PITCHES = 2
ECO_HOLD_MARGIN_PS = 5
ECO_DELAY_CELL = "BUFx2"

# Setup margin in ps for the repairs of each stage
SETUP_MARGIN = {"place": 60, "cts": 30, "grt": 15, "final": 0}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

ORFS_VARIABLES = [
    "PLATFORM_DIR", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS",
    "WC_NLDM_LIB_FILES", "BC_NLDM_LIB_FILES", "TC_NLDM_LIB_FILES", "DONT_USE_CELLS",
    "PRIMARY_VT_TAG", "TAP_CELL_NAME", "PLACE_SITE", "SET_RC_TCL", "RCX_RULES",
    "MAKE_TRACKS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "TIEHI_CELL_AND_PORT",
    "TIELO_CELL_AND_PORT", "FILL_CELLS", "VT_LIST",
]


def orfs_variables(flow_home, config):
    """Ask the ORFS makefiles for the platform's values under the design config."""
    targets = ["print-" + name for name in ORFS_VARIABLES]
    result = subprocess.run(
        ["make", "-s", "-f", os.path.join(flow_home, "Makefile"), "DESIGN_CONFIG=" + config] + targets,
        capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit("setup: ORFS did not print its variables:\n" + result.stderr)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in ORFS_VARIABLES:
            values[name] = value.split()
    missing = [name for name in ORFS_VARIABLES if name not in values]
    if missing:
        sys.exit("setup: ORFS gave no value for " + " ".join(missing))
    return values


def platform_rc(path):
    """Per-layer and per-wire-type R and C of the platform's estimate."""
    layers, wires, vias = {}, {}, {}
    for line in open(path):
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = "signal" if "-signal" in words else "clock"
            options = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, wires, vias


def track_pitch(tech_lef):
    """Routing pitch and minimum width of each metal from the technology LEF."""
    pitch, width, layer = {}, {}, None
    for line in open(tech_lef):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "END":
            layer = None
        elif layer in LAYERS and words[0] == "PITCH" and layer not in pitch:
            pitch[layer] = min(float(word) for word in words[1:3])
        elif layer in LAYERS and words[0] == "WIDTH" and len(words) == 2:
            width[layer] = float(words[1])
    return pitch, width


def rcx_rc(path, pitch, width):
    """R and C per um of each metal from the extraction rules.

    R is the sheet entry of the RESOVER table. C is both neighbours' coupling
    plus the fringe, at one free track on either side (half the tracks used),
    from the table of the layer between its two neighbours.
    """
    lines = open(path).read().splitlines()
    tables = {}
    name = None
    for line in lines:
        if line.startswith("Metal "):
            name = line.strip()
            tables.setdefault(name, [])
        elif name and line and line[0].isdigit():
            tables[name].append([float(x) for x in line.split()])
        elif line.startswith("END DIST"):
            name = None
    found = {}
    for number, layer in enumerate(LAYERS, start=1):
        resistance = tables["Metal %d RESOVER 0" % number][0][3]
        for key in ("Metal %d OVER %d UNDER %d" % (number, number - 1, number + 1),
                    "Metal %d OVER %d" % (number, number - 1)):
            if tables.get(key):
                break
        spacing = 2 * pitch[layer] - width[layer]
        row = min(tables[key], key=lambda entry: abs(entry[0] - spacing))
        capacitance = (2 * row[1] + row[2]) * 1000.0
        found[layer] = (resistance, capacitance)
    return found


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", handle.read(), re.M)


def glob_match(patterns, name):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--out", default="build/setup")
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("setup: FLOW_HOME is not set")
    os.makedirs(args.out, exist_ok=True)

    print("setup: reading the platform through ORFS")
    orfs = orfs_variables(flow_home, os.path.abspath(args.config))
    one = {name: (orfs[name][0] if orfs[name] else "") for name in orfs}
    vt = one["PRIMARY_VT_TAG"]

    # Extend the don't-use list
    dont_use = list(orfs["DONT_USE_CELLS"])
    dont_use += [p for p in EXTRA_DONT_USE if p not in dont_use]
    print("setup: %d don't-use patterns, %d of the platform's" % (len(dont_use), len(orfs["DONT_USE_CELLS"])))

    # Pick clock-tree buffers of the primary Vt
    invbuf = [f for f in orfs["WC_NLDM_LIB_FILES"] if "_INVBUF_%sVT_" % vt in f]
    if len(invbuf) != 1:
        sys.exit("setup: no single INVBUF library for Vt %s" % vt)
    buffers = [c for c in liberty_cells(invbuf[0]) if c.startswith("BUF") and not glob_match(dont_use, c)]
    cts_buffers = [b for b in ("%s_ASAP7_75t_%s" % (d, vt) for d in CTS_DRIVES) if b in buffers]
    if len(cts_buffers) != len(CTS_DRIVES):
        sys.exit("setup: clock-tree buffers missing from %s" % invbuf[0])

    # Pick the clock gate of the primary Vt
    sequential = [f for f in orfs["WC_NLDM_LIB_FILES"] if "_SEQ_%sVT_" % vt in f]
    if len(sequential) != 1:
        sys.exit("setup: no single SEQ library for Vt %s" % vt)
    gate_cell = "%s_ASAP7_75t_%s" % (GATE_DRIVE, vt)
    if gate_cell not in liberty_cells(sequential[0]):
        sys.exit("setup: clock gate %s missing from %s" % (gate_cell, sequential[0]))

    # Every spare type must be a cell of the spare Vt
    spare_libs = [f for f in orfs["WC_NLDM_LIB_FILES"] if "_%sVT_" % SPARE_VT in f]
    spare_cells = set()
    for lib in spare_libs:
        spare_cells.update(liberty_cells(lib))
    for cell, count in SPARE_FULL + SPARE_LOGIC:
        if "%s_ASAP7_75t_%s" % (cell, SPARE_VT) not in spare_cells:
            sys.exit("setup: spare cell %s_ASAP7_75t_%s is in no library of its Vt" % (cell, SPARE_VT))

    # Take the larger of the platform's estimate and the extraction rules
    layer_rc, wire_rc, via_r = platform_rc(one["SET_RC_TCL"])
    pitch, width = track_pitch(one["TECH_LEF"])
    extracted = rcx_rc(one["RCX_RULES"], pitch, width)
    rc = {}
    for layer in LAYERS:
        own = extracted[layer]
        kit = layer_rc.get(layer, (0.0, 0.0))
        rc[layer] = (max(own[0], kit[0]), max(own[1], kit[1]))
        print("setup: %s R %.5g kohm/um C %.5g fF/um%s" % (
            layer, rc[layer][0], rc[layer][1], "" if layer in layer_rc else " (extraction rules only)"))

    # Split macro views from standard cells
    macro_lefs = [f for f in orfs["ADDITIONAL_LEFS"] if "fakeram" in os.path.basename(f)]
    cell_lefs = [one["TECH_LEF"], one["SC_LEF"]] + [f for f in orfs["ADDITIONAL_LEFS"] if f not in macro_lefs]
    macro_libs = orfs["ADDITIONAL_LIBS"]

    tcl = os.path.join(args.out, "tech.tcl")
    with open(tcl, "w") as out:
        out.write("# Generated by flow/setup/setup.py from the installed ASAP7 platform\n\n")
        out.write("set tech(platform_dir) %s\n" % one["PLATFORM_DIR"])
        out.write("set tech(lefs) %s\n" % tcl_list(cell_lefs))
        out.write("set tech(macro_lefs) %s\n" % tcl_list(macro_lefs))
        out.write("set tech(libs,slow) %s\n" % tcl_list(orfs["WC_NLDM_LIB_FILES"]))
        out.write("set tech(libs,typical) %s\n" % tcl_list(orfs["TC_NLDM_LIB_FILES"]))
        out.write("set tech(libs,fast) %s\n" % tcl_list(orfs["BC_NLDM_LIB_FILES"]))
        out.write("set tech(libs,macro) %s\n" % tcl_list(macro_libs))
        out.write("set tech(make_tracks) %s\n" % one["MAKE_TRACKS"])
        out.write("set tech(site) %s\n" % one["PLACE_SITE"])
        out.write("set tech(tap_cell) %s\n" % one["TAP_CELL_NAME"])
        out.write("set tech(tie_hi) %s\n" % tcl_list(orfs["TIEHI_CELL_AND_PORT"]))
        out.write("set tech(tie_lo) %s\n" % tcl_list(orfs["TIELO_CELL_AND_PORT"]))
        out.write("set tech(fill_cells) %s\n" % tcl_list(orfs["FILL_CELLS"]))
        out.write("set tech(vt_list) %s\n" % tcl_list(orfs["VT_LIST"]))
        out.write("set tech(min_routing_layer) %s\n" % one["MIN_ROUTING_LAYER"])
        out.write("set tech(max_routing_layer) %s\n" % one["MAX_ROUTING_LAYER"])
        out.write("set tech(dont_use) %s\n" % tcl_list(dont_use))
        out.write("set tech(cts_buffers) %s\n" % tcl_list(cts_buffers))
        out.write("set tech(slvt_cap_pct) %d\n" % SLVT_CAP_PCT)
        out.write("set tech(gate_registers) %d\n" % GATE_REGISTERS)
        out.write("set tech(gate_span) %d\n" % GATE_SPAN_UM)
        out.write("set tech(gate_cell) %s\n" % gate_cell)
        out.write("set tech(gate_cluster) %s\n" % tcl_list([str(v) for v in GATE_CLUSTER]))
        out.write("set tech(gate_balance) %s\n" % tcl_list([str(v) for v in GATE_BALANCE]))
        out.write("set tech(scan_order) %s\n" % SCAN_ORDER)
        out.write("set tech(spare_pitch) %s\n" % SPARE_PITCH_UM)
        for name, cells in (("spare_full", SPARE_FULL), ("spare_logic", SPARE_LOGIC)):
            out.write("set tech(%s) %s\n" % (name, tcl_list(
                "%s_ASAP7_75t_%s %d" % (cell, SPARE_VT, count) for cell, count in cells)))
        out.write("set tech(spare_logic_clusters) %d\n" % SPARE_LOGIC_CLUSTERS)
        out.write("set tech(spare_control) %s\n" % tcl_list(SPARE_CONTROL))
        out.write("set tech(eco_reach_pitches) %d\n" % ECO_REACH_PITCHES)
        out.write("set tech(eco_hold_margin) %d\n" % ECO_HOLD_MARGIN_PS)
        out.write("set tech(eco_delay_cell) %s_ASAP7_75t_%s\n" % (ECO_DELAY_CELL, SPARE_VT))
        for stage, margin in SETUP_MARGIN.items():
            out.write("set tech(setup_margin,%s) %d\n" % (stage, margin))
    print("setup: wrote " + tcl)

    rc_tcl = os.path.join(args.out, "rc.tcl")
    with open(rc_tcl, "w") as out:
        out.write("# Generated by flow/setup/setup.py from the platform's estimate and extraction rules\n\n")
        for layer in LAYERS:
            out.write("set_layer_rc -layer %s -resistance %.6g -capacitance %.6g\n" % (layer, rc[layer][0], rc[layer][1]))
        for via, resistance in via_r.items():
            out.write("set_layer_rc -via %s -resistance %.6g\n" % (via, resistance))
        for kind in ("signal", "clock"):
            out.write("set_wire_rc -%s -resistance %.6g -capacitance %.6g\n" % (kind, *wire_rc[kind]))
    print("setup: wrote " + rc_tcl)

    mk = os.path.join(args.out, "tech.mk")
    with open(mk, "w") as out:
        out.write("# Generated by flow/setup/setup.py from the installed ASAP7 platform\n")
        out.write("ITP_DONT_USE_CELLS = %s\n" % " ".join(dont_use))
        out.write("ITP_SLVT_CAP_PCT = %d\n" % SLVT_CAP_PCT)
    print("setup: wrote " + mk)


if __name__ == "__main__":
    main()
