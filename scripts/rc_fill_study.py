#!/usr/bin/env python3
"""Grounded track fill for the capacitance study."""

import argparse
import re
import sys

import numpy

LAYERS = ["M3", "M4", "M5", "M6", "M7"]
VERTICAL = {"M3": True, "M4": False, "M5": True, "M6": False, "M7": True}
WIDTH = {"M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
BIN = 24
END_GAP = 96
VIA_PAD = 48
MIN_FILL = 480


def read_def(path):
    """Tracks, die, macros and every wire and via point, in DEF units."""
    tracks = {}
    die = None
    units = None
    macros = []
    wires = {layer: [] for layer in LAYERS}
    vias = []
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif text.startswith("TRACKS"):
                fields = text.split()
                axis, start, count, step, layer = fields[1], int(fields[2]), int(fields[4]), int(fields[6]), fields[8]
                tracks.setdefault(layer, {})[axis] = (start, count, step)
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("END COMPONENTS"):
                section = None
            elif text.startswith("NETS") or text.startswith("SPECIALNETS"):
                section = "nets"
            elif text.startswith("END NETS") or text.startswith("END SPECIALNETS"):
                section = None
            elif section == "components" and "fakeram" in text:
                found = re.search(r"(fakeram\S+) .*\( (-?\d+) (-?\d+) \)", text)
                if found:
                    macros.append((found.group(1), int(found.group(2)), int(found.group(3))))
            elif section == "nets":
                found = re.match(r"\+?\s*(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)\s+(?:(\d+)\s+\+\s+SHAPE\s+\w+\s+)?(.*)", text)
                if not found:
                    continue
                layer, width, rest = found.groups()
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
                previous = None
                corners = []
                for x, y in points:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    corners.append((x, y))
                    previous = (x, y)
                via = re.search(r"\)\s+(\w*(?:VIA|via)\w*)\s*;?$", rest)
                if via and corners:
                    vias.append((layer, via.group(1), corners[-1]))
                if "RECT" in rest and corners:
                    vias.append((layer, "RECT", corners[0]))
                if layer in wires:
                    for start, end in zip(corners, corners[1:]):
                        wires[layer].append((start, end, int(width) if width else WIDTH[layer]))
    if units is None or die is None or die[0] or die[1]:
        raise ValueError("%s lacks units or die area" % path)
    return units, die, tracks, macros, wires, vias


def macro_sizes(setup):
    """Width and height of each macro in um, from the LEFs that the set-up names."""
    sizes = {}
    with open(setup) as handle:
        found = re.search(r"set tech\(macro_lefs\) \{([^}]*)\}", handle.read())
    if not found:
        raise ValueError("%s names no macro LEF" % setup)
    for path in found.group(1).split():
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def via_layers(name, layer):
    """Metal layers that a via instance touches."""
    found = re.match(r"(?:VIA|via)(\d)_?(\d)", name)
    if found:
        return ["M%s" % found.group(1), "M%s" % found.group(2)]
    found = re.match(r"M(\d)M(\d)", name)
    if found:
        return ["M%s" % found.group(1), "M%s" % found.group(2)]
    return [layer]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/route.def")
    parser.add_argument("--setup", default="build/setup/tech.tcl")
    parser.add_argument("--keep-off", type=int, default=1, help="free tracks between a signal wire and fill")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, tracks, macros, wires, vias = read_def(args.def_file)
    sizes = macro_sizes(args.setup)
    print("rc_fill_study: %d macros, %d vias and patches" % (len(macros), len(vias)))
    out = open(args.out, "w")
    out.write("# Written by scripts/rc_fill_study.py from %s, keep-off %d\n" % (args.def_file, args.keep_off))
    total = 0
    for layer in LAYERS:
        grid = tracks[layer]
        vertical = VERTICAL[layer]
        start, count, step = grid["X"] if vertical else grid["Y"]
        span = (die[3] - die[1]) if vertical else (die[2] - die[0])
        bins = span // BIN + 1
        signal = numpy.zeros((count, bins), dtype=bool)
        blocked = numpy.zeros((count, bins), dtype=bool)

        def mark(target, across_low, across_high, along_low, along_high):
            first = max(0, int((across_low - start) // step))
            last = min(count - 1, int((across_high - start) // step) + 1)
            for index in range(first, last + 1):
                centre = start + index * step
                if across_low - step / 2 <= centre <= across_high + step / 2:
                    target[index, max(0, along_low // BIN):min(bins, along_high // BIN + 1)] = True

        for (x1, y1), (x2, y2), width in wires[layer]:
            across = (x1, x2) if vertical else (y1, y2)
            along = (y1, y2) if vertical else (x1, x2)
            mark(signal, min(across) - width // 2, max(across) + width // 2,
                 min(along) - END_GAP, max(along) + END_GAP)
        for via_layer, name, (x, y) in vias:
            if layer not in via_layers(name, via_layer):
                continue
            across, along = (x, y) if vertical else (y, x)
            mark(blocked, across - VIA_PAD // 2, across + VIA_PAD // 2, along - VIA_PAD - END_GAP, along + VIA_PAD + END_GAP)
        if layer in ("M3", "M4"):
            for master, x, y in macros:
                width, height = sizes[master]
                right, top = x + int(width * units), y + int(height * units)
                if vertical:
                    mark(blocked, x, right, y - END_GAP, top + END_GAP)
                else:
                    mark(blocked, y, top, x - END_GAP, right + END_GAP)

        # Keep fill the given number of free tracks away from signal wires
        near = signal.copy()
        for shift in range(1, args.keep_off + 1):
            near[shift:] |= signal[:-shift]
            near[:-shift] |= signal[shift:]
        free = ~(near | blocked | signal)
        free[:, 0] = False
        free[:, -1] = False

        shapes = 0
        out.write("set layer [[ord::get_db_tech] findLayer %s]\n" % layer)
        for index in range(count):
            row = free[index]
            edges = numpy.flatnonzero(numpy.diff(row.astype(numpy.int8)))
            for low, high in zip(edges[::2], edges[1::2]):
                low_um, high_um = (low + 1) * BIN, high * BIN
                if high_um - low_um < MIN_FILL:
                    continue
                centre = start + index * step
                half = WIDTH[layer] // 2
                if vertical:
                    box = (centre - half, die[1] + low_um, centre + half, die[1] + high_um)
                else:
                    box = (die[0] + low_um, centre - half, die[0] + high_um, centre + half)
                out.write("fill_box $layer %d %d %d %d\n" % box)
                shapes += 1
        total += shapes
        print("rc_fill_study: %s %s, %d fill wires" % (layer, "vertical" if vertical else "horizontal", shapes))
    out.close()
    print("rc_fill_study: %d fill wires written to %s" % (total, args.out))


if __name__ == "__main__":
    main()
