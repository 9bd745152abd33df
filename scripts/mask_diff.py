#!/usr/bin/env python3
"""Mask differences between two GDS files"""

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
ORIENTATIONS = {0: "N", 1: "W", 2: "S", 3: "E", 4: "FS", 5: "FE", 6: "FN", 7: "FW"}
NAME_PROPERTY = 1
MARKERS = {"BOUNDARY", "DIEAREA"}

report = []
Placed = collections.namedtuple("Placed", "name cell signature trans")


class Failure(Exception):
    pass


def say(line=""):
    print(line, flush=True)
    report.append(line)


def progress(text):
    print("mask_diff: %s" % text, flush=True)


def layer_names():
    names = {}

    # Name the base layers from the layer properties
    properties = os.path.join(PLATFORM, "KLayout", "asap7.lyp")
    if not os.path.isfile(properties):
        raise Failure("layer properties %s not found" % properties)
    for node in ElementTree.parse(properties).iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", node.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*$", node.findtext("name") or "")
        if not source or not label:
            continue
        words = label.group(1).split()
        suffix = PURPOSES.get(words[-1].lower())
        if suffix is None:
            name = "_".join(words).upper()
        else:
            name = "_".join(words[:-1]).upper() + suffix
        names[(int(source.group(1)), int(source.group(2)))] = name

    # Let the LEF/DEF layer map override them
    technology = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
    if not os.path.isfile(technology):
        raise Failure("technology file %s not found" % technology)
    mapping = ElementTree.parse(technology).findtext("reader-options/lefdef/layer-map") or ""
    pairs = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping)
    if not pairs:
        raise Failure("no LEF/DEF layer map in %s" % technology)
    for name, layer, datatype in pairs:
        names[(int(layer), int(datatype))] = name
    return names


def allowed_set(text, names):
    known = set(names.values())
    allowed = set()
    for item in text.split(","):
        item = item.strip()
        span = re.fullmatch(r"([A-Z_]+)(\d+)-([A-Z_]+)?(\d+)", item)
        if span:
            prefix, first, second_prefix, last = span.groups()
            if second_prefix not in (None, prefix) or int(first) > int(last):
                raise Failure("bad layer range %s in --allow" % item)
            items = ["%s%d" % (prefix, number) for number in range(int(first), int(last) + 1)]
        else:
            items = [item]
        for name in items:
            if name not in known:
                raise Failure("layer %s in --allow is not in the kit's layer map" % name)
            allowed.add(name)
    return allowed


class Side:
    def __init__(self, path, top_name, names):
        if not os.path.isfile(path):
            raise Failure("%s not found" % path)
        self.path = path
        self.names = names
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Failure("cannot read %s: %s" % (path, error))
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise Failure("no cell %s in %s" % (top_name, path))
        self.tree = set(self.top.called_cells()) | {self.top.cell_index()}

        # Keep the layers drawn in the top's tree
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if any(not self.layout.cell(cell).shapes(index).is_empty() for cell in self.tree):
                self.layers[(info.layer, info.datatype)] = index
        unknown = sorted(key for key in self.layers if key not in names)
        if unknown:
            raise Failure("layers not in the kit's layer map in %s: %s"
                          % (path, " ".join("%d/%d" % key for key in unknown)))

    def signatures(self):
        """Hash every cell below the top by its geometry, so that names do not count."""
        self.signature = {}
        for cell_index in self.layout.each_cell_bottom_up():
            if cell_index not in self.tree or cell_index == self.top.cell_index():
                continue
            cell = self.layout.cell(cell_index)
            digest = hashlib.sha256()
            for key, index in sorted(self.layers.items()):
                items = sorted(shape_text(shape) for shape in cell.shapes(index).each())
                if items:
                    digest.update(("%d/%d\n" % key + "\n".join(items) + "\n").encode())
            children = sorted("%s %s" % (self.signature[inst.cell_index], trans.to_s())
                              for inst in cell.each_inst() for trans in inst.cell_inst.each_cplx_trans())
            digest.update("\n".join(children).encode())
            self.signature[cell_index] = digest.hexdigest()

    def top_members(self):
        members = collections.defaultdict(list)
        for inst in self.top.each_inst():
            signature = self.signature[inst.cell_index]
            for trans in inst.cell_inst.each_cplx_trans():
                members[(signature, trans.to_s())].append((inst.cell_index, trans))
        return members

    def rest_cell(self, members):
        cell = self.layout.create_cell("MASK_DIFF_REST")
        for cell_index, trans in members:
            cell.insert(db.CellInstArray(cell_index, trans))
        return cell

    def via_cells(self):
        """Cells drawn on metal and via layers alone, found by geometry and not by name"""
        routing = {key for key, index in self.layers.items() if re.fullmatch(r"[MV]\d+", self.names[key])}
        vias = set()
        for cell_index in self.tree:
            cell = self.layout.cell(cell_index)
            if cell_index == self.top.cell_index() or cell.child_instances() > 0 or cell.is_empty():
                continue
            drawn = {key for key, index in self.layers.items() if not cell.shapes(index).is_empty()}
            if drawn <= routing:
                vias.add(cell_index)
        return vias

    def placed(self):
        """Standard-cell and macro instances of the top"""
        vias = self.via_cells()
        placed = []
        for inst in self.top.each_inst():
            if inst.cell_index in vias:
                continue
            name = inst.property(NAME_PROPERTY)
            for trans in inst.cell_inst.each_trans():
                placed.append(Placed(None if name is None else str(name), inst.cell.name,
                                     self.signature[inst.cell_index], trans))
        return placed


def shape_text(shape):
    if shape.is_text():
        return "T" + shape.text.to_s()
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return "P" + shape.polygon.to_s()
    raise Failure("unexpected shape %s" % shape.to_s())


def region(side, key, rest):
    index = side.layers.get(key)
    if index is None:
        return db.Region(), collections.Counter()

    # Drop the net names, because a region keeps shapes of different properties apart
    shapes = db.Region(side.top.shapes(index)).remove_properties() + db.Region(rest.begin_shapes_rec(index))
    texts = db.Texts(side.top.shapes(index)).remove_properties() + db.Texts(rest.begin_shapes_rec(index))
    return shapes, collections.Counter(text.to_s() for text in texts.each())


def local_region(side, key, area):
    index = side.layers.get(key)
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(side.layout, side.top, index, area, False))


def compare_layer(base, changed, key, rest_base, rest_changed):
    shapes_base, texts_base = region(base, key, rest_base)
    shapes_changed, texts_changed = region(changed, key, rest_changed)
    result = {
        "texts_base": sum((texts_base - texts_changed).values()),
        "texts_changed": sum((texts_changed - texts_base).values()),
        "only_base": 0, "only_changed": 0, "area": 0.0,
    }

    # Both sides hold the common instances, so the XOR lies inside this candidate
    candidate = shapes_base ^ shapes_changed
    if candidate.is_empty():
        return result

    # Take every shape of the full hierarchy over the candidate, so overlaps count
    full_base = local_region(base, key, candidate)
    full_changed = local_region(changed, key, candidate)
    only_base = (full_base - full_changed) & candidate
    only_changed = (full_changed - full_base) & candidate
    unit = base.layout.dbu ** 2
    result["only_base"] = only_base.merged().count()
    result["only_changed"] = only_changed.merged().count()
    result["area"] = (only_base.area() + only_changed.area()) * unit
    return result


def where(trans, dbu):
    x = round(trans.disp.x * dbu, 6)
    y = round(trans.disp.y * dbu, 6)
    return "(%g, %g) %s" % (x, y, ORIENTATIONS[trans.rot])


def placement(item, dbu):
    return "%s %s" % (item.cell, where(item.trans, dbu))


def compare_placed(base, changed):
    dbu = base.layout.dbu
    placed_base = base.placed()
    placed_changed = changed.placed()

    # Pair the instances by cell geometry and placement
    count_base = collections.Counter((item.signature, item.trans.to_s()) for item in placed_base)
    count_changed = collections.Counter((item.signature, item.trans.to_s()) for item in placed_changed)
    surplus_base = count_base - count_changed
    surplus_changed = count_changed - count_base
    left_base = []
    for item in placed_base:
        if surplus_base[(item.signature, item.trans.to_s())] > 0:
            surplus_base[(item.signature, item.trans.to_s())] -= 1
            left_base.append(item)
    left_changed = []
    for item in placed_changed:
        if surplus_changed[(item.signature, item.trans.to_s())] > 0:
            surplus_changed[(item.signature, item.trans.to_s())] -= 1
            left_changed.append(item)

    # Name what is left, pairing it by instance name
    differences = []
    by_name = collections.defaultdict(list)
    for item in left_changed:
        if item.name is not None:
            by_name[item.name].append(item)
    paired = set()
    for old in left_base:
        new = by_name[old.name].pop(0) if old.name is not None and by_name[old.name] else None
        if new is None or (old.signature == new.signature and old.trans == new.trans):
            differences.append((old.name or "(unnamed)", "only in base", placement(old, dbu)))
            continue
        paired.add(id(new))
        if old.signature != new.signature and old.trans != new.trans:
            detail = "%s to %s" % (placement(old, dbu), placement(new, dbu))
            differences.append((old.name, "swapped and moved", detail))
        elif old.signature != new.signature:
            detail = "%s to %s at %s" % (old.cell, new.cell, where(old.trans, dbu))
            differences.append((old.name, "swapped", detail))
        else:
            detail = "%s to %s" % (placement(old, dbu), where(new.trans, dbu))
            differences.append((old.name, "moved", detail))
    for new in left_changed:
        if id(new) not in paired:
            differences.append((new.name or "(unnamed)", "only in changed", placement(new, dbu)))
    return len(placed_base), len(placed_changed), differences


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", default="itp")
    parser.add_argument("--allow", help="layers a change may touch, such as M1-M7,V1-V6")
    parser.add_argument("--out")
    args = parser.parse_args()
    start = time.time()

    # Drop an old report, so that a stopped run leaves none behind
    if args.out and os.path.exists(args.out):
        os.remove(args.out)

    try:
        status = compare(args)
    except Failure as failure:
        say("FAIL %s" % failure)
        status = 2
    except Exception as error:
        traceback.print_exc()
        say("FAIL mask_diff stopped on %s: %s" % (type(error).__name__, error))
        status = 2
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(report) + "\n")
    progress("done in %.1f s, exit %d" % (time.time() - start, status))
    return status


def compare(args):
    names = layer_names()
    allowed = allowed_set(args.allow, names) if args.allow else None

    # Read both files
    progress("reading %s" % args.base)
    base = Side(args.base, args.top, names)
    progress("reading %s" % args.changed)
    changed = Side(args.changed, args.top, names)
    if abs(base.layout.dbu - changed.layout.dbu) > 1e-12:
        raise Failure("database units differ: %g and %g um" % (base.layout.dbu, changed.layout.dbu))

    # Match the instances of the top by geometry
    progress("hashing the cells")
    base.signatures()
    changed.signatures()
    members_base = base.top_members()
    members_changed = changed.top_members()
    rest_base = []
    rest_changed = []
    for key in set(members_base) | set(members_changed):
        surplus = len(members_base.get(key, ())) - len(members_changed.get(key, ()))
        if surplus > 0:
            rest_base += members_base[key][:surplus]
        elif surplus < 0:
            rest_changed += members_changed[key][:-surplus]
    common = sum(len(value) for value in members_base.values()) - len(rest_base)
    progress("%d instances of the top in common, %d only in base, %d only in changed"
             % (common, len(rest_base), len(rest_changed)))
    rest_cell_base = base.rest_cell(rest_base)
    rest_cell_changed = changed.rest_cell(rest_changed)

    # Compare every layer
    results = {}
    for key in sorted(set(base.layers) | set(changed.layers)):
        results[key] = compare_layer(base, changed, key, rest_cell_base, rest_cell_changed)
        progress("%-10s %s" % (names[key], "changed" if is_changed(results[key]) else "same"))

    # Compare the placed cells
    progress("comparing the placed cells")
    count_base, count_changed, differences = compare_placed(base, changed)

    # Report the layers
    say("Mask differences of %s" % args.top)
    say("  base     %s" % os.path.abspath(args.base))
    say("  changed  %s" % os.path.abspath(args.changed))
    say()
    changed_layers = [key for key in sorted(results) if is_changed(results[key])]
    if changed_layers:
        say("Changed layers:")
        say("  %-10s %-8s %10s %12s %12s %14s" % ("Layer", "GDS", "Only base", "Only changed", "XOR um2", "Texts +/-"))
        for key in changed_layers:
            result = results[key]
            say("  %-10s %-8s %10d %12d %12.6f %14s" % (
                names[key], "%d/%d" % key, result["only_base"], result["only_changed"], result["area"],
                "%d/%d" % (result["texts_base"], result["texts_changed"])))
    else:
        say("Changed layers: none")
    masks = [names[key] for key in changed_layers
             if results[key]["area"] > 0 and not is_marker(names[key])]
    say("Masks to make again: %s" % (" ".join(masks) if masks else "none"))
    same = [names[key] for key in sorted(results) if not is_changed(results[key])]
    say("Unchanged layers: %s" % (" ".join(same) if same else "none"))
    say()

    # Report the placed cells
    say("Placed cells: %d in base, %d in changed, %d differ" % (count_base, count_changed, len(differences)))
    for name, kind, detail in differences:
        say("  %-18s %s  %s" % (kind, name, detail))
    say()

    # Judge against the allowed set
    if allowed is None:
        say("No allowed set given, so nothing was judged")
        return 0
    status = 0
    outside = [key for key in changed_layers if names[key] not in allowed]
    if outside:
        say("FAIL layers changed outside the allowed set %s: %s"
            % (args.allow, ", ".join("%s (%d/%d)" % ((names[key],) + key) for key in outside)))
        status = 1
    for name, kind, detail in differences:
        say("FAIL placed cell %s %s: %s" % (name, kind, detail))
        status = 1
    if status == 0:
        say("PASS every changed layer is in the allowed set %s and no placed cell changed" % args.allow)
    return status


def is_marker(name):
    return name in MARKERS or name.endswith((".PIN", ".LABEL"))


def is_changed(result):
    return bool(result["area"] or result["only_base"] or result["only_changed"]
                or result["texts_base"] or result["texts_changed"])


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyboardInterrupt) as error:
        print("FAIL mask_diff stopped: %s" % error)
        sys.exit(2)
