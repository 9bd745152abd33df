#!/usr/bin/env python3
"""Power of the block by group and by unit."""

import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE = 0.001
TOOL_GROUPS = {"clock": "clock_power_mw", "registers": "sequential_power_mw",
               "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
SUB_UNITS = ("u_l2_port", "u_guest_cache", "u_host_cache", "u_nested_tlb")
HOLD_BUFFER = re.compile(r"hold\d+$")
ROUTES = [
    ("prefix", "own instance-name prefix"),
    ("cone", "output cone reaches registers, macros or ports of one unit"),
    ("cone-split", "output cone reaches several units at the same depth, split evenly over the endpoints"),
    ("fan-in", "output reaches no endpoint, so the input cone is used"),
    ("clock-sinks", "clock buffer, split over the register and macro clock pins below it (a dummy load: its driver's)"),
    ("physical", "filler, tap or decap cell, with no Liberty cell and no signal output"),
    ("top", "nothing reached in either direction, kept at the top level"),
]


class SplitError(Exception):
    pass


def progress(message):
    print("power_split: " + message, flush=True)


def plain(name):
    return name.replace("\\", "")


def read_report(path):
    if not os.path.isfile(path):
        raise SplitError("%s is missing" % path)
    with open(path) as handle:
        report = json.load(handle)
    figures = dict(report.get("figures", {}))
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            figures["power_text"] = item.get("text")
    needed = ["power_mw"] + list(TOOL_GROUPS.values())
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise SplitError("%s has no %s" % (path, ", ".join(missing)))
    return figures


def read_instances(path):
    """Internal, switching, leakage and total watts of each instance."""
    if not os.path.isfile(path):
        raise SplitError("%s is missing" % path)
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != header:
            raise SplitError("%s does not start with the header %s" % (path, " ".join(header)))
        for number, fields in enumerate(reader, 2):
            if len(fields) != 6:
                raise SplitError("%s:%d has %d fields, not 6" % (path, number, len(fields)))
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise SplitError("%s:%d has a value that is not a number" % (path, number))
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                raise SplitError("%s:%d total is not the sum of its parts" % (path, number))
            if fields[0] in rows:
                raise SplitError("%s:%d repeats instance %s" % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise SplitError("%s has no instance" % path)
    return rows


def read_power_libs(path):
    """Liberty files that the sign-off power run read."""
    if not os.path.isfile(path):
        raise SplitError("%s is missing" % path)
    with open(path) as handle:
        for line in handle:
            found = re.match(r"set ::so::libs \[list (.*)\]\s*$", line)
            if found:
                libs = re.findall(r'"([^"]+)"', found.group(1))
                absent = [lib for lib in libs if not os.path.isfile(lib)]
                if absent:
                    raise SplitError("Liberty file %s of the power run is missing" % absent[0])
                return libs
    raise SplitError("%s names no Liberty file" % path)


def read_tool_groups(path):
    """Instances that the sign-off power check counted as clock and as sequential."""
    if not os.path.isfile(path):
        raise SplitError("%s is missing" % path)
    groups = {"clock": set(), "sequential": set()}
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in groups:
                groups[fields[1]].add(fields[2])
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished or not groups["sequential"]:
        raise SplitError("%s is incomplete" % path)
    return groups


def read_macro_adders(path):
    if not os.path.isfile(path):
        raise SplitError("%s is missing" % path)
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    return {name: float(value) for name, value in limits.get("power", {}).get("macro_mw", {}).items()}


def dump_netlist(database, libs, out):
    """Write the database's connectivity with scripts/power_netlist.tcl."""
    if not os.path.isfile(database):
        raise SplitError("%s is missing" % database)
    environment = dict(os.environ, ITP_DB=os.path.abspath(database), ITP_OUT=os.path.abspath(out),
                       ITP_LIBS=" ".join(libs))
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
               os.path.join(ROOT, "scripts", "power_netlist.tcl")]
    log = out + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SplitError("OpenROAD failed on %s, see %s" % (database, log))


class Netlist:
    def __init__(self, path):
        self.kind = {}
        self.clock_pins = set()
        self.register_clock_pins = set()
        self.cell = {}
        self.pins = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.input_ports = {}
        self.output_ports = collections.defaultdict(list)
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#") or fields[0] == "database":
                    continue
                if fields[0] == "conn" and len(fields) == 5:
                    instance, pin, direction, net = fields[1:]
                    self.pins[instance].append((pin, direction, net))
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
                elif fields[0] == "inst" and len(fields) == 3:
                    self.cell[fields[1]] = fields[2]
                elif fields[0] == "pin" and len(fields) == 6:
                    if fields[4] == "1":
                        self.clock_pins.add((fields[1], fields[2]))
                    if fields[5] == "1":
                        self.register_clock_pins.add((fields[1], fields[2]))
                elif fields[0] == "master" and len(fields) == 4:
                    self.kind[fields[1]] = fields[3]
                elif fields[0] == "port" and len(fields) == 4:
                    if fields[2] == "input":
                        self.input_ports[fields[1]] = fields[3]
                    else:
                        self.output_ports[fields[3]].append(fields[1])
                elif fields[0] == "end" and len(fields) == 2 and int(fields[1]) == len(self.cell):
                    ended = True
                else:
                    raise SplitError("%s:%d cannot be read: %s" % (path, number, line.strip()[:80]))
        if not ended:
            raise SplitError("%s is incomplete" % path)

    def master_kind(self, instance):
        return self.kind.get(self.cell[instance], "none")

    def is_clock_pin(self, instance, pin):
        return (self.cell[instance], pin) in self.clock_pins

    def outputs(self, instance):
        return [net for pin, direction, net in self.pins[instance] if direction == "output"]

    def inputs(self, instance):
        return [net for pin, direction, net in self.pins[instance] if direction != "output"]


def trace_clock_tree(netlist, clock_ports):
    """Buffers, inverters and gates from the clock ports to the clock pins, and the sinks of each."""
    tree = {}
    other_loads = []
    children = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    pending = [(netlist.input_ports[port], None) for port in clock_ports]
    seen = set()
    while pending:
        net, parent = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            kind = netlist.master_kind(instance)
            clock_pin = netlist.is_clock_pin(instance, pin)
            if kind in ("buffer", "inverter") or (kind == "logic" and clock_pin and netlist.outputs(instance)):
                tree[instance] = "gate" if kind == "logic" else kind
                children[parent].append(instance)
                pending.extend((out, instance) for out in netlist.outputs(instance))
            elif kind in ("register", "macro") and clock_pin:
                sinks[parent].append(instance)
            else:
                other_loads.append((instance, pin))
    return tree, children, sinks, other_loads


def leaf_sinks(instance, children, sinks, memo):
    if instance not in memo:
        found = list(sinks.get(instance, []))
        for child in children.get(instance, []):
            found.extend(leaf_sinks(child, children, sinks, memo))
        memo[instance] = found
    return memo[instance]


def named_unit(name):
    """Unit of an instance from its own name, or None when synthesis or repair named it."""
    parts = plain(name).split(".")
    if len(parts) == 1 and "$" in parts[0]:
        return "itp"
    if len(parts) == 1 or not parts[0].startswith("u_"):
        return None
    if parts[0] != "u_walk_pipeline":
        return parts[0]
    if parts[1].startswith("gen_context"):
        return "u_walk_pipeline.gen_context"
    if parts[1] in SUB_UNITS:
        return "u_walk_pipeline." + parts[1]
    return "u_walk_pipeline"


def bank_name(name):
    text = re.sub(r"\$.*", "", plain(name))
    return re.sub(r"\[\d+\]", "", text)


def cone_endpoints(start_nets, step, endpoint, limit=200000):
    """Endpoints reached first from start_nets, at the smallest depth, one way through logic."""
    frontier = list(start_nets)
    seen = set(frontier)
    visited = 0
    while frontier:
        found = []
        following = []
        for net in frontier:
            for tag, item in step(net):
                hit = endpoint(tag, item)
                if hit is not None:
                    found.append(hit)
                elif tag == "through":
                    for nxt in item:
                        if nxt not in seen:
                            seen.add(nxt)
                            following.append(nxt)
            visited += 1
            if visited > limit:
                raise SplitError("a cone grows past %d nets" % limit)
        if found:
            return found
        frontier = following
    return []


def attribute(netlist, names, registers, macros, tree, children, sinks):
    """Unit shares and route of every instance."""
    shares = {}
    routes = {}
    for name in names:
        unit = named_unit(name)
        if unit is not None:
            shares[name] = {unit: 1.0}
            routes[name] = "prefix"

    def forward(net):
        items = [("port", port) for port in netlist.output_ports.get(net, [])]
        for instance, pin in netlist.loads.get(net, []):
            if instance in registers or instance in macros or instance in tree:
                items.append(("sink", instance))
            else:
                items.append(("through", netlist.outputs(instance)))
        return items

    def backward(net):
        source = netlist.driver.get(net)
        if source is None:
            return []
        instance = source[0]
        if instance in registers or instance in macros or instance in tree:
            return [("sink", instance)]
        return [("through", netlist.inputs(instance))]

    def known(tag, item):
        if tag == "sink":
            return shares.get(item)
        if tag == "port":
            return port_units.get(item)
        return None

    # Units of the output ports, from the registers behind them
    port_units = {}
    for net, ports in netlist.output_ports.items():
        found = cone_endpoints([net], backward, known)
        for port in ports:
            port_units[port] = merge(found) if found else {"itp": 1.0}

    # Unnamed registers first, then the logic, each from the units its output reaches
    clock_memo = {}
    parents = {child: parent for parent, group in children.items() for child in group}
    for group in ("registers", "logic"):
        for name in names:
            if name in shares:
                continue
            is_register = name in registers
            if (group == "registers") != is_register:
                continue
            if name in tree:
                # Take the driver's clock pins for a dummy load of the tree, which drives none
                source = name
                while source is not None and not leaf_sinks(source, children, sinks, clock_memo):
                    source = parents.get(source)
                found = [shares.get(sink) for sink in leaf_sinks(source, children, sinks, clock_memo)]
                if not found or None in found:
                    raise SplitError("clock cell %s drives no attributed clock pin" % plain(name))
                shares[name] = merge(found)
                routes[name] = "clock-sinks"
                continue
            outputs = netlist.outputs(name)
            if netlist.master_kind(name) == "none" and not outputs:
                shares[name] = {"(physical)": 1.0}
                routes[name] = "physical"
                continue
            found = cone_endpoints(outputs, forward, known)
            route = "cone"
            if not found:
                found = cone_endpoints(netlist.inputs(name), backward, known)
                route = "fan-in"
            if not found:
                shares[name] = {"itp": 1.0}
                routes[name] = "top"
                continue
            shares[name] = merge(found)
            routes[name] = route if route == "fan-in" or len(shares[name]) == 1 else "cone-split"
    return shares, routes


def merge(found):
    total = collections.Counter()
    for share in found:
        for unit, part in share.items():
            total[unit] += part / len(found)
    return dict(total)


def unit_order(unit):
    order = ["u_crossing_detector", "u_recent_pages", "u_crossing_queue", "u_walk_pipeline",
             "u_walk_pipeline.gen_context", "u_walk_pipeline.u_l2_port", "u_walk_pipeline.u_guest_cache",
             "u_walk_pipeline.u_host_cache", "u_walk_pipeline.u_nested_tlb", "u_prefetch_tlb",
             "u_fill_pipeline", "u_registers", "u_clk_reset_sync", "u_pclk_reset_sync", "itp", "(physical)"]
    return (order.index(unit) if unit in order else len(order), unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", default="build/signoff/full", help="sign-off output folder")
    parser.add_argument("--db", default="build/flow/final.odb", help="final database")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", default="signoff/itp.limits.toml")
    parser.add_argument("--out", default="build/power", help="folder for split.txt, split.tsv and the netlist dump")
    args = parser.parse_args()

    try:
        return run(args)
    except SplitError as error:
        print("power_split: FAIL %s" % error, file=sys.stderr)
        return 1


def run(args):
    # Read the sign-off results
    progress("reading %s" % args.signoff)
    figures = read_report(os.path.join(args.signoff, "report.json"))
    powers = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    libs = read_power_libs(os.path.join(args.signoff, "power", "power.tcl"))
    tool_groups = read_tool_groups(os.path.join(args.signoff, "power", "clocks.log"))
    adders = read_macro_adders(args.limits)
    if not os.path.isfile(args.design):
        raise SplitError("%s is missing" % args.design)
    with open(args.design) as handle:
        clock_ports = [clock["port"] for clock in json.load(handle)["clocks"]]
    progress("%d instances, total %.4f mW in report.json" % (len(powers), figures["power_mw"]))

    # Dump and read the connectivity
    os.makedirs(args.out, exist_ok=True)
    dump = os.path.join(args.out, "netlist.txt")
    progress("writing the connectivity of %s" % args.db)
    dump_netlist(args.db, libs, dump)
    netlist = Netlist(dump)
    progress("%d instances, %d nets with a driver" % (len(netlist.cell), len(netlist.driver)))

    # Match the instances both ways
    names = {plain(name): name for name in netlist.cell}
    absent = [name for name in powers if name not in names]
    if absent:
        raise SplitError("%d instances of instances.tsv are not in the database, first %s" % (len(absent), absent[0]))
    unpowered = [name for name in names if name not in powers]
    if unpowered:
        raise SplitError("%d instances of the database have no row in instances.tsv, first %s"
                         % (len(unpowered), unpowered[0]))
    for name, raw in names.items():
        if powers[name][0] != netlist.cell[raw]:
            raise SplitError("%s is %s in instances.tsv and %s in the database"
                             % (name, powers[name][0], netlist.cell[raw]))
    missing_ports = [port for port in clock_ports if port not in netlist.input_ports]
    if missing_ports:
        raise SplitError("clock port %s is not in the database" % missing_ports[0])

    # Group the instances
    progress("tracing the clock network from %s" % ", ".join(clock_ports))
    tree, children, sinks, other_loads = trace_clock_tree(netlist, clock_ports)
    registers = {name for name in netlist.cell if netlist.master_kind(name) == "register"}
    macros = {name for name in netlist.cell if netlist.master_kind(name) == "macro"}
    group = {}
    for name in netlist.cell:
        if name in macros:
            group[name] = "macros"
        elif name in tree:
            group[name] = "clock"
        elif name in registers:
            group[name] = "registers"
        elif HOLD_BUFFER.match(plain(name)):
            group[name] = "hold"
        else:
            group[name] = "combinational"
    sink_count = sum(len(found) for found in sinks.values())
    progress("clock tree: %d gates, %d buffers and inverters, %d clock pins"
             % (sum(1 for kind in tree.values() if kind == "gate"), sum(1 for kind in tree.values() if kind != "gate"),
                sink_count))
    progress("%d hold buffers" % sum(1 for kind in group.values() if kind == "hold"))

    def watts(name):
        return powers[plain(name)][4]

    group_mw = collections.Counter()
    group_count = collections.Counter()
    spare_mw = collections.Counter()
    spare_count = collections.Counter()
    for name, kind in group.items():
        group_mw[kind] += watts(name) * 1e3
        group_count[kind] += 1
        if plain(name).startswith("spare_"):
            spare_mw[kind] += watts(name) * 1e3
            spare_count[kind] += 1
    macro_cells = collections.Counter(netlist.cell[name] for name in macros)
    no_adder = [cell for cell in macro_cells if cell not in adders]
    if no_adder:
        raise SplitError("macro %s has no fixed power in %s" % (no_adder[0], args.limits))
    fixed_mw = sum(adders[cell] * count for cell, count in macro_cells.items())
    total_mw = sum(group_mw.values()) + fixed_mw
    error = abs(total_mw - figures["power_mw"]) / figures["power_mw"]
    progress("total %.4f mW against %.4f mW in report.json (%.4f %%)" % (total_mw, figures["power_mw"], 100 * error))
    if error > TOLERANCE:
        raise SplitError("the instances and the macros' fixed power add up to %.4f mW, and report.json has %.4f mW"
                         % (total_mw, figures["power_mw"]))

    # Compare with the tool's grouping, instance by instance
    tool_group = {}
    for name in netlist.cell:
        if plain(name) in tool_groups["clock"]:
            tool_group[name] = "clock"
        elif name in macros:
            tool_group[name] = "macros"
        elif plain(name) in tool_groups["sequential"]:
            tool_group[name] = "registers"
        else:
            tool_group[name] = "combinational"
    moved = collections.Counter()
    moved_count = collections.Counter()
    tool_sum = collections.Counter()
    for name in netlist.cell:
        tool_sum[tool_group[name]] += watts(name) * 1e3
        own_group = "combinational" if group[name] == "hold" else group[name]
        if tool_group[name] != own_group:
            moved[(tool_group[name], own_group)] += watts(name) * 1e3
            moved_count[(tool_group[name], own_group)] += 1
    tool_sum["macros"] += fixed_mw

    # Attribute every instance to a unit
    progress("attributing %d instances to units" % len(netlist.cell))
    shares, routes = attribute(netlist, sorted(netlist.cell), registers, macros, tree, children, sinks)
    unit_mw = collections.defaultdict(collections.Counter)
    unit_cells = collections.Counter()
    register_count = collections.Counter()
    route_mw = collections.Counter()
    route_count = collections.Counter()
    bank_mw = collections.Counter()
    bank_count = collections.Counter()
    bank_unit = {}
    for name in netlist.cell:
        power = watts(name) * 1e3
        route_mw[routes[name]] += power
        route_count[routes[name]] += 1
        for unit, part in shares[name].items():
            unit_mw[unit][group[name]] += power * part
            unit_cells[unit] += part
            if name in macros:
                unit_mw[unit]["fixed"] += adders[netlist.cell[name]] * part
            if name in registers:
                register_count[unit] += part
        if name in registers:
            unit = max(shares[name], key=shares[name].get)
            bank = bank_name(name) if routes[name] == "prefix" else "%s (no prefix)" % unit
            bank_mw[bank] += power
            bank_count[bank] += 1
            bank_unit[bank] = unit
    unit_total = sum(sum(parts.values()) for parts in unit_mw.values())
    if abs(unit_total - total_mw) > TOLERANCE * total_mw:
        raise SplitError("the units add up to %.4f mW, not %.4f mW" % (unit_total, total_mw))

    # Write the table and the TSV
    table = os.path.join(args.out, "split.txt")
    tsv = os.path.join(args.out, "split.tsv")
    columns = ["table", "name", "cells", "registers", "clock_mw", "registers_mw", "combinational_mw", "hold_mw",
               "macro_liberty_mw", "macro_fixed_mw", "total_mw", "tool_mw"]
    rows = []
    lines = [
        "Power split of %s" % os.path.abspath(args.db),
        "Written by scripts/power_split.py from %s" % os.path.abspath(args.signoff),
        "Sign-off power: %s" % figures.get("power_text", "no text in report.json"),
        "",
        "Groups. The clock tree holds every clock gate, buffer and inverter reached from the ports %s"
        % " and ".join(clock_ports),
        "through buffers, inverters and clock-gate clock inputs, up to the register and macro clock pins.",
        "Registers are the sequential cells. Macros are the SRAMs, with the fixed power that the",
        "specification's limits add to each instance. Hold buffers are the buffers that hold repair",
        "inserted, named hold<n>. Every other cell is combinational. The tool counts the hold buffers",
        "as combinational, so the two groups are compared with its figure together.",
        "",
        "%-22s %8s %11s %11s %10s" % ("group", "cells", "mW", "tool mW", "diff mW"),
    ]
    for kind in ("clock", "registers", "combinational", "macros"):
        label = kind
        cells = group_count[kind]
        own = group_mw[kind] + (fixed_mw if kind == "macros" else 0.0)
        tool = figures[TOOL_GROUPS[kind]]
        if kind == "combinational":
            lines.append("%-22s %8d %11.4f" % (kind, cells, own))
            lines.append("%-22s %8d %11.4f" % ("hold buffers", group_count["hold"], group_mw["hold"]))
            rows.append({"table": "group", "name": kind, "cells": cells, "total_mw": own})
            rows.append({"table": "group", "name": "hold buffers", "cells": group_count["hold"],
                         "total_mw": group_mw["hold"]})
            label = "  both"
            cells += group_count["hold"]
            own += group_mw["hold"]
        lines.append("%-22s %8d %11.4f %11.4f %+10.4f" % (label, cells, own, tool, own - tool))
        row = {"table": "group", "name": kind, "cells": cells, "total_mw": own, "tool_mw": tool}
        if kind == "combinational":
            row["name"] = "combinational and hold buffers"
        if kind == "macros":
            lines.append("%-22s %8s %11.4f" % ("  Liberty", "", group_mw[kind]))
            lines.append("%-22s %8s %11.4f" % ("  fixed", "", fixed_mw))
            row.update(macro_liberty_mw=group_mw[kind], macro_fixed_mw=fixed_mw)
        rows.append(row)
    lines.append("%-22s %8d %11.4f %11.4f %+10.4f" % ("total", len(netlist.cell), total_mw, figures["power_mw"],
                                                     total_mw - figures["power_mw"]))
    rows.append({"table": "group", "name": "total", "cells": len(netlist.cell), "total_mw": total_mw,
                 "tool_mw": figures["power_mw"]})
    lines.append("%-22s %8d %11.4f" % ("spares", sum(spare_count.values()), sum(spare_mw.values())))
    for kind in ("clock", "registers", "combinational"):
        lines.append("%-22s %8d %11.4f" % ("  " + kind, spare_count[kind], spare_mw[kind]))
    rows.append({"table": "group", "name": "spares", "cells": sum(spare_count.values()),
                 "total_mw": sum(spare_mw.values()), "clock_mw": spare_mw["clock"],
                 "registers_mw": spare_mw["registers"], "combinational_mw": spare_mw["combinational"]})
    lines.append("The spare cells (named spare_*) are counted in the groups above as well: their clock gates")
    lines.append("in the clock tree, their flops with the registers, their gates and ties as combinational.")
    lines.append("")
    lines.append("The tool counts as clock every instance whose output carries a clock, and as sequential every")
    lines.append("register and macro of its timing graph. Its groups, taken from its own instance lists, add up to")
    lines.append("clock %.4f, registers %.4f, combinational %.4f and macros %.4f mW."
                 % (tool_sum["clock"], tool_sum["registers"], tool_sum["combinational"], tool_sum["macros"]))
    if moved:
        lines.append("Instances that the two groupings place differently:")
        for (tool, own), power in sorted(moved.items()):
            lines.append("  %d from the tool's %s to %s, %.4f mW" % (moved_count[(tool, own)], tool, own, power))
    else:
        lines.append("Every instance is in the same group in both, so the groups differ by rounding only.")
    if other_loads:
        lines.append("%d loads on clock nets are neither a clock pin nor a buffer, first %s/%s"
                     % (len(other_loads), plain(other_loads[0][0]), other_loads[0][1]))
    lines += [
        "",
        "Units. A cell belongs to the unit of its instance-name prefix, with u_walk_pipeline split one",
        "level further, and a top-level register named after its signal belongs to itp. A combinational",
        "cell without a prefix belongs to the unit of the registers, macros or output ports that its",
        "output reaches first through combinational logic. Where the endpoints at that smallest depth lie",
        "in several units, its power is split evenly over them. An output port belongs to the unit of the",
        "registers that its input cone reaches first. A clock buffer or inverter without a prefix is split",
        "over the units of the register and macro clock pins below it. The registers without a prefix",
        "follow the rule of combinational cells. Power by route:",
        "",
        "%-12s %8s %11s  %s" % ("route", "cells", "mW", "rule"),
    ]
    for route, text in ROUTES:
        if route_count[route]:
            lines.append("%-12s %8d %11.4f  %s" % (route, route_count[route], route_mw[route], text))
            rows.append({"table": "route", "name": route, "cells": route_count[route], "total_mw": route_mw[route]})
    lines += [
        "",
        "%-30s %9s %9s %9s %9s %9s %9s %9s %9s %11s" % ("unit", "clock", "registers", "logic", "hold", "macro",
                                                        "macro", "total", "registers", "register"),
        "%-30s %9s %9s %9s %9s %9s %9s %9s %9s %11s" % ("", "mW", "mW", "mW", "buffers mW", "Liberty mW",
                                                        "fixed mW", "mW", "count", "uW each"),
    ]
    for unit in sorted(unit_mw, key=unit_order):
        parts = unit_mw[unit]
        total = sum(parts.values())
        count = register_count[unit]
        each = parts["registers"] * 1e3 / count if count else 0.0
        lines.append("%-30s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f %9.0f %11.3f"
                     % (unit, parts["clock"], parts["registers"], parts["combinational"], parts["hold"],
                        parts["macros"], parts["fixed"], total, count, each))
        rows.append({"table": "unit", "name": unit, "cells": round(unit_cells[unit], 2),
                     "registers": int(count) if float(count).is_integer() else round(count, 2),
                     "clock_mw": float(parts["clock"]), "registers_mw": float(parts["registers"]),
                     "combinational_mw": float(parts["combinational"]), "hold_mw": float(parts["hold"]),
                     "macro_liberty_mw": float(parts["macros"]),
                     "macro_fixed_mw": float(parts["fixed"]), "total_mw": total})
    lines.append("%-30s %9s %9s %9s %9s %9s %9s %9.4f %9d" % ("total", "", "", "", "", "", "", unit_total,
                                                            len(registers)))
    lines += [
        "",
        "Register banks by netlist name, indices dropped. Synthesis merged some equivalent registers, so a",
        "bank of the RTL can be missing or carry another bank's name. The power is the register cells' own.",
        "",
        "%-56s %7s %10s %10s" % ("bank", "count", "mW", "uW each"),
    ]
    for bank in sorted(bank_mw, key=lambda name: (unit_order(bank_unit[name]), name)):
        lines.append("%-56s %7d %10.4f %10.3f" % (bank, bank_count[bank], bank_mw[bank],
                                                  bank_mw[bank] * 1e3 / bank_count[bank]))
        rows.append({"table": "bank", "name": bank, "cells": bank_count[bank], "registers": bank_count[bank],
                     "registers_mw": bank_mw[bank], "total_mw": bank_mw[bank]})

    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(tsv, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(columns)
        for row in rows:
            writer.writerow([format_field(row.get(column, "")) for column in columns])
    progress("wrote %s and %s" % (table, tsv))
    return 0


def format_field(value):
    if isinstance(value, float):
        return "%.6f" % value
    return str(value)


if __name__ == "__main__":
    sys.exit(main())
