#!/usr/bin/env python3
"""Enable activity of the register banks over the workload."""

import argparse
import collections
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = "sim/enable_probe.sv"
UNITS = ["u_crossing_detector", "u_recent_pages", "u_crossing_queue", "u_walk_pipeline",
         "u_walk_pipeline.gen_context[*].u_context", "u_walk_pipeline.u_l2_port", "u_walk_pipeline.u_guest_cache",
         "u_walk_pipeline.u_host_cache", "u_walk_pipeline.u_nested_tlb", "u_prefetch_tlb", "u_fill_pipeline",
         "u_registers"]
CLOCK_GATE_CELL = """module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class ProbeError(Exception):
    pass


def progress(message):
    print("enable_activity: " + message, flush=True)


def read_sources(design_path, signoff_path):
    """RTL, macro models and bench of the project, as the sign-off builds the bench."""
    for path in (design_path, signoff_path):
        if not os.path.isfile(path):
            raise ProbeError("%s is missing" % path)
    with open(design_path) as handle:
        design = json.load(handle)
    with open(signoff_path, "rb") as handle:
        config = tomllib.load(handle)
    bench = design["bench"]
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    workload = [entry for entry in bench["plusargs"] if "test=workload" in entry]
    if len(workload) != 1:
        raise ProbeError("%s has no single workload run among the bench's plusargs" % design_path)
    return {
        "top": bench["top"],
        "rtl": design["files"],
        "models": models,
        "bench": bench["files"],
        "inc": bench.get("inc", []),
        "defines": bench.get("defines", []) or [],
        "timescale": bench.get("timescale", "1ns/1ps"),
        "plusargs": workload[0].split(),
        "period_ns": design["clocks"][0]["period_ns"],
    }


def build(sources, work, gates_only, threads):
    os.makedirs(work, exist_ok=True)
    cell = os.path.join(work, "clock_gate_cell.v")
    with open(cell, "w") as handle:
        handle.write(CLOCK_GATE_CELL)
    files = sources["rtl"] + sources["models"] + [cell] + sources["bench"] + [PROBE]
    absent = [path for path in files if not os.path.isfile(os.path.join(ROOT, path))]
    if absent:
        raise ProbeError("%s is missing" % absent[0])
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", sources["timescale"], "--Mdir", os.path.join(work, "obj"),
               "--top-module", sources["top"], "-o", "bench"]
    command += ["-I" + path for path in sources["inc"]]
    command += ["-D" + define for define in sources["defines"]]
    if gates_only:
        command.append("-DITP_PROBE_GATES_ONLY")
    command += files
    log = os.path.join(work, "build.log")
    with open(os.path.join(work, "build.log.cmd"), "w") as handle:
        handle.write("cd %s && %s\n" % (ROOT, shlex.join(command)))
    progress("building the bench with the probe, see %s" % log)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ProbeError("the build failed, see %s" % log)
    return os.path.join(work, "obj", "bench")


def run(binary, sources, work, timeout):
    command = [binary] + sources["plusargs"] + ["+period_ns=%g" % sources["period_ns"]]
    log = os.path.join(work, "run.log")
    with open(os.path.join(work, "run.log.cmd"), "w") as handle:
        handle.write("cd %s && %s\n" % (ROOT, shlex.join(command)))
    progress("running %s" % " ".join(command[1:]))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ProbeError("the run took more than %d s, see %s" % (timeout, log))
    with open(log) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if "BENCH PASS" not in lines:
        raise ProbeError("the bench did not print BENCH PASS (%s), see %s"
                         % (verdicts[-1] if verdicts else "no verdict", log))
    if any(line.startswith("BENCH FAIL") for line in lines):
        raise ProbeError("the bench printed BENCH FAIL, see %s" % log)
    if result.returncode != 0:
        raise ProbeError("the bench exited with %d, see %s" % (result.returncode, log))
    return lines, command


def unit_of(path):
    """Unit of a probe from its instance path, with generate indices kept apart."""
    parts = path.split(".")
    if "dut" not in parts or "u_enable_probe" not in parts:
        raise ProbeError("probe path %s is not inside the design" % path)
    inner = parts[parts.index("dut") + 1:parts.index("u_enable_probe")]
    return ".".join(inner) if inner else "itp"


def parse(lines):
    banks = collections.OrderedDict()
    gates = []
    domains = {}
    for line in lines:
        if not line.startswith("ENABLE_PROBE\t"):
            continue
        fields = line.split("\t")
        try:
            if fields[1] == "error":
                raise ProbeError("probe " + " ".join(fields[2:]))
            if fields[1] == "domain" and len(fields) == 5:
                domains[fields[2]] = (int(fields[3]), int(fields[4]))
            elif fields[1] in ("bank", "gate") and len(fields) == 12:
                path, bank, enable, domain = fields[2:6]
                copies, width, copy, cycles, enabled, changed = (int(value) for value in fields[6:])
                unit = unit_of(path)
                if fields[1] == "gate":
                    gates.append({"unit": unit, "domain": domain, "cycles": cycles, "enabled": enabled,
                                  "test": changed})
                    continue
                # Copies of one bank in several generate instances share a row
                key = (re.sub(r"\[\d+\]", "[*]", unit), bank, enable)
                row = banks.setdefault(key, {"domain": domain, "width": width, "copies": [], "cycles": set()})
                row["copies"].append((unit, copy, enabled, changed, cycles))
                row["cycles"].add(cycles)
            else:
                raise ProbeError("probe line cannot be read: %s" % line.strip())
        except ValueError:
            raise ProbeError("probe line cannot be read: %s" % line.strip())
    if set(domains) != {"clk", "pclk"}:
        raise ProbeError("the run printed no cycle count for each domain")
    if not gates:
        raise ProbeError("the run printed no clock-gate count")
    for key, row in banks.items():
        if len(row["cycles"]) != 1 or 0 in row["cycles"]:
            raise ProbeError("bank %s %s counted no cycles, or different counts per copy" % key[:2])
    return banks, gates, domains


def unit_order(unit):
    return UNITS.index(unit) if unit in UNITS else len(UNITS)


def fraction(count, total):
    return count / total if total else 0.0


def align(rows, right):
    """Columns padded to their widest cell; the columns in right are right-aligned."""
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [cell.rjust(width) if column in right else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def write_tables(banks, gates, domains, command, out, gates_only):
    table = os.path.join(out, "enable_activity.txt")
    tsv = os.path.join(out, "enable_activity.tsv")
    columns = ["section", "unit", "bank", "enable", "domain", "copies", "bits_per_copy", "bits", "cycles",
               "enabled_cycles", "enabled_per_copy", "enabled_fraction", "changed_cycles", "changed_fraction"]
    rows = []
    lines = [
        "Enable activity of the register banks",
        "Written by scripts/enable_activity.py with %s bound into the RTL" % PROBE,
        "Run: cd %s && %s" % (ROOT, " ".join(command)),
        "",
        "A cycle is a rising edge of the bank's clock at which its domain's reset is low. The enable is",
        "sampled at that edge. A copy has changed in a cycle when any of its bits differs after the edge.",
        "Fractions are per copy: the count summed over the copies, divided by copies times cycles.",
        "",
    ]
    cells = [["domain", "edges", "out of reset"]]
    for domain in ("clk", "pclk"):
        cells.append([domain, str(domains[domain][0]), str(domains[domain][1])])
        rows.append({"section": "domain", "domain": domain, "cycles": domains[domain][1],
                     "bank": "edges %d" % domains[domain][0]})
    lines += align(cells, {1, 2}) + [""]

    if not gates_only:
        cells = [["unit", "bank", "enable", "domain", "copies", "bits", "total", "cycles", "enabled", "per copy",
                  "enabled", "changed"]]
        details = [["copy", "enable", "cycles", "enabled", "enabled", "changed"]]
        for (unit, bank, enable), row in sorted(banks.items(), key=lambda item: unit_order(item[0][0])):
            copies = len(row["copies"])
            cycles = next(iter(row["cycles"]))
            enabled = sum(copy[2] for copy in row["copies"])
            changed = sum(copy[3] for copy in row["copies"])
            cells.append([unit, bank, enable, row["domain"], str(copies), str(row["width"]),
                          str(copies * row["width"]), str(cycles), str(enabled), "%.1f" % (enabled / copies),
                          "%.4f" % fraction(enabled, copies * cycles), "%.4f" % fraction(changed, copies * cycles)])
            rows.append({"section": "bank", "unit": unit, "bank": bank, "enable": enable, "domain": row["domain"],
                         "copies": copies, "bits_per_copy": row["width"], "bits": copies * row["width"],
                         "cycles": cycles, "enabled_cycles": enabled, "enabled_per_copy": enabled / copies,
                         "enabled_fraction": fraction(enabled, copies * cycles), "changed_cycles": changed,
                         "changed_fraction": fraction(changed, copies * cycles)})

            # Show each context and each counter on its own
            if "gen_context" not in unit and bank != "counter_q":
                continue
            for copy_unit, copy, copy_enabled, copy_changed, copy_cycles in row["copies"]:
                label = copy_unit if "gen_context" in unit else "%s.%s[%d]" % (unit, bank, copy)
                details.append([label, enable, str(copy_cycles), str(copy_enabled),
                                "%.4f" % fraction(copy_enabled, copy_cycles),
                                "%.4f" % fraction(copy_changed, copy_cycles)])
                rows.append({"section": "copy", "unit": copy_unit, "bank": label, "enable": enable,
                             "domain": row["domain"], "copies": 1, "bits_per_copy": row["width"],
                             "bits": row["width"], "cycles": copy_cycles, "enabled_cycles": copy_enabled,
                             "enabled_per_copy": copy_enabled, "enabled_fraction": fraction(copy_enabled, copy_cycles),
                             "changed_cycles": copy_changed, "changed_fraction": fraction(copy_changed, copy_cycles)})
        lines += align(cells, set(range(4, 12)))
        lines += ["", "Each walk context and each event counter:", ""]
        lines += align(details, {2, 3, 4, 5}) + [""]

    lines += ["Clock gates (itp_clock_gate instances), with the enable sampled at each edge of the gate's clock.",
              "The test column counts the edges at which the test enable was not 0.", ""]
    cells = [["gate", "domain", "cycles", "enabled", "enabled", "test"]]
    for gate in sorted(gates, key=lambda item: item["unit"]):
        cells.append([gate["unit"], gate["domain"], str(gate["cycles"]), str(gate["enabled"]),
                      "%.4f" % fraction(gate["enabled"], gate["cycles"]), str(gate["test"])])
        rows.append({"section": "gate", "unit": gate["unit"], "bank": "clock gate", "enable": "enable",
                     "domain": gate["domain"], "copies": 1, "cycles": gate["cycles"],
                     "enabled_cycles": gate["enabled"], "enabled_per_copy": gate["enabled"],
                     "enabled_fraction": fraction(gate["enabled"], gate["cycles"])})
    lines += align(cells, {2, 3, 4, 5})

    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(tsv, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(columns)
        for row in rows:
            writer.writerow([format_field(row.get(column, "")) for column in columns])
    progress("wrote %s and %s" % (table, tsv))


def format_field(value):
    if isinstance(value, float):
        return "%.6f" % value
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/power/enable_probe", help="build and run folder")
    parser.add_argument("--out", default="build/power", help="folder for enable_activity.txt and .tsv")
    parser.add_argument("--gates-only", action="store_true", help="bind only the clock-gate and domain probes")
    parser.add_argument("--plusargs", help="the run's plusargs instead of the workload's, +period_ns aside")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the run")
    args = parser.parse_args()

    try:
        sources = read_sources(os.path.join(ROOT, "design.json"), os.path.join(ROOT, "signoff", "itp.toml"))
        if args.plusargs:
            sources["plusargs"] = args.plusargs.split()
        work = os.path.abspath(args.work)
        binary = build(sources, work, args.gates_only, args.threads)
        lines, command = run(binary, sources, work, args.timeout)
        banks, gates, domains = parse(lines)
        progress("%d banks, %d clock gates, clk %d cycles out of reset, pclk %d"
                 % (len(banks), len(gates), domains["clk"][1], domains["pclk"][1]))
        os.makedirs(args.out, exist_ok=True)
        inside = os.path.commonpath([binary, ROOT]) == ROOT
        shown = [os.path.relpath(binary, ROOT) if inside else binary] + command[1:]
        write_tables(banks, gates, domains, shown, args.out, args.gates_only)
    except ProbeError as error:
        print("enable_activity: FAIL %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
