#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the kit's cell layouts."""

import argparse
import glob
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="itp")
    parser.add_argument("--picture")
    args = parser.parse_args()
    if args.def_file is None:
        picture(args.out, args.picture)
        return

    # Read the DEF with the kit's layer map. The technology file names its
    # LEF relative to the DEF's folder, so every LEF is given here by its
    # full path, or the vias would be lost with a warning only.
    tech = db.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", name) for name in ("fakeram7_64x256.lef", "fakeram_256x128.lef")]
    for lef in lefs:
        if not os.path.exists(lef):
            sys.exit("stream: FAIL no LEF %s" % lef)
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    print("stream: reading %s" % args.def_file)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("stream: FAIL no cell %s in the DEF" % args.top)

    # Swap the LEF abstracts for the kit's cell layouts, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    cell_gds = sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds")))
    cell_gds = [path for path in cell_gds if "SRAM" not in path]
    for path in cell_gds:
        print("stream: merging %s" % path)
        layout.read(path)

    # Keep the top's tree only
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
    unexpected = [name for name in empty if not name.startswith("fakeram")]
    if unexpected:
        sys.exit("stream: FAIL cells without layout: %s" % " ".join(sorted(unexpected)[:20]))
    if empty:
        print("stream: black boxes without layout: %s" % " ".join(sorted(empty)))
    orphans = [cell.name for cell in result.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        sys.exit("stream: FAIL orphan cells: %s" % " ".join(orphans[:20]))

    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
    print("stream: %d cells, %d via cells" % (result.cells(), vias))
    if vias == 0:
        sys.exit("stream: FAIL the GDS has no vias")
    result.write(args.out)
    print("stream: wrote %s" % args.out)

    if args.picture:
        picture(args.out, args.picture)


def picture(gds, path):
    """Routing layers M2 to M9 over the cell outlines."""
    import klayout.lay as lay
    view = lay.LayoutView()
    view.load_layout(gds, False)
    view.max_hier()
    view.load_layer_props(os.path.join(PLATFORM, "KLayout", "asap7.lyp"))
    shown = {(number, 0) for number in (20, 30, 40, 50, 60, 70, 80, 90)} | {(100, 0), (235, 0)}
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = (node.source_layer, node.source_datatype) in shown
        layer.next()
    view.zoom_fit()
    view.save_image(path, 2400, 1600)
    print("stream: wrote %s" % path)

if __name__ == "__main__":
    main()
