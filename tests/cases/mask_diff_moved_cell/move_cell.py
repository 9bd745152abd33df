#!/usr/bin/env python3
"""Move one standard cell in a GDS"""

import argparse
import sys

import klayout.db as db

NAME_PROPERTY = 1
BOUNDARY = (100, 0)
SKIPPED = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="itp")
    parser.add_argument("--dx", type=float, default=0.054, help="shift in um, one placement site by default")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("move_cell: FAIL no cell %s in %s" % (args.top, args.gds))
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        sys.exit("move_cell: FAIL no cell boundary layer in %s" % args.gds)

    # Pick the first logic cell by instance name
    chosen = None
    for inst in top.each_inst():
        name = inst.property(NAME_PROPERTY)
        cell = inst.cell
        if name is None or cell.shapes(boundary).is_empty() or cell.name.startswith(SKIPPED):
            continue
        if chosen is None or str(name) < str(chosen.property(NAME_PROPERTY)):
            chosen = inst
    if chosen is None:
        sys.exit("move_cell: FAIL no named standard cell in %s" % args.top)

    # Shift it and write the copy
    before = chosen.trans
    shift = int(round(args.dx / layout.dbu))
    chosen.trans = db.Trans(db.Vector(shift, 0)) * before
    print("move_cell: moved %s (%s) from %s to %s"
          % (chosen.property(NAME_PROPERTY), chosen.cell.name, before.to_s(), chosen.trans.to_s()))
    layout.write(args.out)
    print("move_cell: wrote %s" % args.out)


if __name__ == "__main__":
    main()
