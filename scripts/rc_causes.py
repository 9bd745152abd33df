#!/usr/bin/env python3
"""Causes of the global-route capacitance error."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_rc import LONG_UM, TOLERANCE, UNITS, read_spef  # noqa: E402

CLASSES = [
    ("coupling", "neighbour coupling: the extracted capacitance per um differs from the estimate's"),
    ("over_macro", "wires over the macros, which the extraction sees with no metal below"),
    ("route", "layer or length changes between global and detailed route"),
    ("stub", "pin and via stubs that the estimate adds"),
]
OVER_MACRO_SHARE = 0.5


def read_rc_table(path):
    """Per-layer capacitance per um of the estimate, from the set-up's rc.tcl."""
    caps = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)", line)
            if found:
                caps[found.group(1)] = float(found.group(2))
    if not caps:
        raise ValueError("%s sets no layer capacitance" % path)
    return caps


def read_guides(path):
    """Global-route length per net and layer in um, and the macro outlines."""
    lengths = {}
    macros = []
    units = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "units":
                units = float(fields[1])
            elif fields[0] == "gcell":
                continue
            elif fields[0] == "macro":
                macros.append(tuple(float(value) / units for value in fields[2:6]))
            elif fields[0] == "net" and len(fields) % 2 == 0:
                pairs = fields[2:]
                lengths[fields[1].replace("\\", "")] = {pairs[i]: float(pairs[i + 1]) / units for i in range(0, len(pairs), 2)}
            elif fields[0] == "end" and int(fields[1]) == len(lengths):
                ended = True
            else:
                raise ValueError("%s:%d cannot be read: %s" % (path, number, line.strip()))
    if units is None or not ended:
        raise ValueError("%s is incomplete" % path)
    return lengths, macros


def read_coupling(path):
    """Coupling capacitance of each net in fF."""
    names = {}
    coupling = {}
    net = None
    section = None
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*") and line[1:2].isdigit() and net is None:
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                net = line.split()[1]
                net = names.get(net, net.replace("\\", ""))
                coupling[net] = 0.0
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    coupling[net] += float(fields[3])
    if scale is None:
        raise ValueError("%s has no *C_UNIT" % path)
    return {name: value * scale for name, value in coupling.items()}


def read_routes(path, macros):
    """Routed length per net and layer, and the length over macros, in um."""
    lengths = {}
    over = {}
    units = None
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    lengths[net] = {}
                    over[net] = 0.0
                    continue
                found = re.match(r"\+?\s*(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(.*)", text)
                if not found or net is None:
                    continue
                layer, rest = found.groups()
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
                previous = None
                for x, y in points:
                    if previous is not None:
                        x = previous[0] if x == "*" else float(x) / units
                        y = previous[1] if y == "*" else float(y) / units
                        length = abs(x - previous[0]) + abs(y - previous[1])
                        lengths[net][layer] = lengths[net].get(layer, 0.0) + length
                        over[net] += overlap(previous, (x, y), macros)
                    else:
                        x, y = float(x) / units, float(y) / units
                    previous = (x, y)
    if units is None:
        raise ValueError("%s has no distance units" % path)
    return lengths, over


def overlap(start, end, macros):
    """Length of a straight wire that lies over a macro."""
    total = 0.0
    for left, bottom, right, top in macros:
        if start[1] == end[1] and bottom <= start[1] <= top:
            low, high = sorted((start[0], end[0]))
            total += max(0.0, min(high, right) - max(low, left))
        elif start[0] == end[0] and left <= start[0] <= right:
            low, high = sorted((start[1], end[1]))
            total += max(0.0, min(high, top) - max(low, bottom))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grt", default="build/flow/grt_slow.spef")
    parser.add_argument("--rcx", default="build/flow/route.spef")
    parser.add_argument("--def", dest="def_file", default="build/flow/route.def")
    parser.add_argument("--guides", default="build/flow/reports/rc_guides.txt")
    parser.add_argument("--rc", default="build/setup/rc.tcl")
    parser.add_argument("--table", default="build/flow/reports/rc_causes.txt")
    args = parser.parse_args()

    print("rc_causes: reading %s, %s, %s, %s and %s" % (args.grt, args.rcx, args.def_file, args.guides, args.rc))
    try:
        per_um = read_rc_table(args.rc)
        estimate = read_spef(args.grt)
        extracted = read_spef(args.rcx)
        coupling = read_coupling(args.rcx)
        guides, macros = read_guides(args.guides)
        routes, over = read_routes(args.def_file, macros)
    except (OSError, ValueError, IndexError, KeyError) as error:
        sys.exit("rc_causes: FAIL cannot read the inputs: %s" % error)
    if not macros:
        sys.exit("rc_causes: FAIL %s lists no macro" % args.guides)
    print("rc_causes: %d macros, %d routed nets, %d nets with guides\n" % (len(macros), len(routes), len(guides)))

    # Split each error into route change, stub and per-um parts
    counts = {name: 0 for name, _ in CLASSES}
    shares = {name: [] for name, _ in CLASSES}
    layers = {}
    judged = 0
    outside = 0
    same_route = 0
    missing = []
    for net, wires in sorted(routes.items()):
        length = sum(wires.values())
        if length <= LONG_UM:
            continue
        if net not in estimate or net not in extracted or net not in guides or extracted[net] <= 0:
            missing.append(net)
            continue
        unknown = [layer for layer in list(wires) + list(guides[net]) if layer not in per_um]
        if unknown:
            sys.exit("rc_causes: FAIL net %s uses layer %s, which rc.tcl does not set" % (net, unknown[0]))
        judged += 1
        real = extracted[net]
        on_routes = sum(per_um[name] * value for name, value in wires.items())
        if abs(estimate[net] - on_routes) <= TOLERANCE * on_routes:
            same_route += 1
        error = (estimate[net] - real) / real
        layer = max(wires, key=wires.get)
        row = layers.setdefault(layer, {"nets": 0, "outside": 0, **{name: 0 for name, _ in CLASSES}})
        row["nets"] += 1
        if abs(error) <= TOLERANCE:
            continue
        outside += 1
        row["outside"] += 1
        on_guides = sum(per_um[name] * value for name, value in guides[net].items())
        on_routes = sum(per_um[name] * value for name, value in wires.items())
        parts = {
            "route": (on_guides - on_routes) / real,
            "stub": (estimate[net] - on_guides) / real,
            "per_um": (on_routes - real) / real,
        }
        cause = max(parts, key=lambda name: abs(parts[name]))
        if cause == "per_um":
            cause = "over_macro" if over[net] >= OVER_MACRO_SHARE * length else "coupling"
        counts[cause] += 1
        row[cause] += 1
        shares[cause].append((error, coupling.get(net, 0.0) / extracted[net] if extracted[net] else 0.0))

    if missing:
        sys.exit("rc_causes: FAIL %d long nets lack an estimate, an extraction or guides, first %s" % (
            len(missing), missing[0]))
    if judged == 0 or outside == 0:
        sys.exit("rc_causes: FAIL %d nets judged, %d outside the band: nothing to split" % (judged, outside))
    if sum(counts.values()) != outside:
        sys.exit("rc_causes: FAIL %d of %d nets left unclassified" % (outside - sum(counts.values()), outside))

    # Write the split
    lines = [
        "Nets outside the 10%% band by cause, nets over %.0f um" % LONG_UM,
        "Generated by scripts/rc_causes.py",
        "",
        "%d nets judged, %d (%.1f%%) outside the band" % (judged, outside, 100.0 * outside / judged),
        "%.1f%% of them within 10%% of the same per-layer figures on their detailed-route wires" % (
            100.0 * same_route / judged),
        "",
        "%-11s %6s %8s %10s %10s  %s" % ("cause", "nets", "share", "mean err", "coupling", "meaning"),
    ]
    for name, meaning in CLASSES:
        entries = shares[name]
        mean_error = sum(entry[0] for entry in entries) / len(entries) if entries else 0.0
        mean_coupling = sum(entry[1] for entry in entries) / len(entries) if entries else 0.0
        lines.append("%-11s %6d %7.1f%% %+9.1f%% %9.1f%%  %s" % (
            name, counts[name], 100.0 * counts[name] / outside, 100 * mean_error, 100 * mean_coupling, meaning))
    # Show that the per-um error follows the neighbours
    sparse = [entry for entry in shares["coupling"] if entry[0] > 0]
    crowded = [entry for entry in shares["coupling"] if entry[0] < 0]
    for label, entries in (("estimate high", sparse), ("estimate low", crowded)):
        if entries:
            lines.append("coupling, %-13s %5d nets, coupling %.1f%% of extracted capacitance" % (
                label, len(entries), 100 * sum(entry[1] for entry in entries) / len(entries)))
    lines += ["", "%-6s %6s %8s %s" % ("layer", "nets", "outside", " ".join("%10s" % name for name, _ in CLASSES))]
    for layer in sorted(layers):
        row = layers[layer]
        lines.append("%-6s %6d %8d %s" % (layer, row["nets"], row["outside"],
                                          " ".join("%10d" % row[name] for name, _ in CLASSES)))
    with open(args.table, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("rc_causes: done")


if __name__ == "__main__":
    main()
