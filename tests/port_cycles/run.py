#!/usr/bin/env python3
# Port cycles against release 1.3.1

import argparse
import concurrent.futures
import filecmp
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests/port_cycles"
RELEASE = "439f723"
RELEASE_NAME = "release 1.3.1"
MENDED_NAME = "release 1.3.1 with the reserved-bit check"
PATCH = HERE / "reserved_bits.patch"

# Release 1.3.1 lets entries with reserved bits pass. Against it, only the runs
# of this test may differ, and only from the start of this section of the bench.
CHANGED_TEST = "test=walks"
CHANGED_SECTION = "walks: reserved bits"


def say(text):
    print(text, flush=True)


def git_show(path):
    result = subprocess.run(["git", "show", f"{RELEASE}:{path}"], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL git show {RELEASE}:{path}: {result.stderr.decode().strip()}")
    return result.stdout


def top_ports(files, top):
    """Directions and names of the ports of module top, from its ANSI header."""
    for path in files:
        text = Path(path).read_text()
        match = re.search(rf"^\s*module\s+{top}\b(.*?)\);", text, re.S | re.M)
        if match:
            header = re.sub(r"//[^\n]*", "", match.group(1))
            return re.findall(r"\b(input|output|inout)\b[^,;)]*?(\w+)\s*(?:,|$)", header, re.M)
    raise SystemExit(f"FAIL no module {top} in {' '.join(map(str, files))}")


def bench_verdict(log_path, returncode, timed_out):
    if timed_out:
        return "time-out"
    lines = [line.rstrip() for line in log_path.read_text(errors="replace").splitlines()]
    # Verilator's own closing lines start with "- "
    lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if any(line.startswith("%Error") or "Assertion failed" in line or "$error" in line for line in lines):
        return "error"
    if returncode != 0:
        return f"exit {returncode}"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS"
    return "pass"


def read_edges(path):
    """Yield (time_ps, clock, cycle, changes) per edge, then (time_ps, 'end', counts, None)."""
    with open(path) as record:
        edge = None
        changes = {}
        for number, line in enumerate(record, 1):
            fields = line.split()
            if len(fields) == 4 and fields[1] == "end":
                if edge:
                    yield (*edge, changes)
                yield (int(fields[0].replace(".", "")), "end", (int(fields[2]), int(fields[3])), None)
                return
            if len(fields) != 5 or fields[1] not in ("clk", "pclk") or "." not in fields[0]:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            key = (int(fields[0].replace(".", "")), fields[1], int(fields[2]))
            if key != edge:
                if edge:
                    yield (*edge, changes)
                edge, changes = key, {}
            changes[fields[3]] = fields[4]
    raise ValueError(f"{path}: the record has no end line")


def section_start(log_path):
    """Time in ps at which the bench log notes the section of changed behaviour."""
    pattern = re.compile(rf"^\[\s*(\d+\.\d+) ns\] {re.escape(CHANGED_SECTION)}\s*$")
    for line in log_path.read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if match:
            return round(float(match.group(1)) * 1000)
    return None


def record_end(path):
    """Clock edges in a record, from its end line."""
    with open(path, "rb") as record:
        record.seek(0, 2)
        record.seek(max(0, record.tell() - 200))
        lines = record.read().decode(errors="replace").splitlines()
    fields = lines[-1].split() if lines else []
    if len(fields) != 4 or fields[1] != "end" or int(fields[2]) == 0 or int(fields[3]) == 0:
        raise ValueError(f"{path}: the record has no end line or no edges")
    return int(fields[2]), int(fields[3])


def compare(release_path, current_path, name=RELEASE_NAME):
    """Return the first difference, each port's first difference and a note on the run length."""
    record_end(release_path)
    record_end(current_path)
    if filecmp.cmp(release_path, current_path, shallow=False):
        return None, {}, None

    streams = [read_edges(release_path), read_edges(current_path)]
    heads = [next(stream) for stream in streams]
    values = [{}, {}]
    first = None
    summary = {}

    while heads[0][1] != "end" or heads[1][1] != "end":
        time_ps = min(head[0] for head in heads if head[1] != "end")
        present = [head[1] != "end" and head[0] == time_ps for head in heads]
        edge = heads[0] if present[0] else heads[1]
        clock, cycle = edge[1], edge[2]
        touched = set()
        for side in (0, 1):
            if present[side]:
                for port, value in heads[side][3].items():
                    values[side][(clock, port)] = value
                    touched.add(port)
                heads[side] = next(streams[side])
        for port in sorted(touched - set(summary)):
            old, new = values[0].get((clock, port)), values[1].get((clock, port))
            if old != new:
                summary[port] = (time_ps, clock, cycle, old, new)
                if first is None:
                    first = (time_ps, clock, cycle, port, old, new)

    ends = [heads[0][2], heads[1][2]]
    length = None
    if heads[0][0] != heads[1][0] or ends[0] != ends[1]:
        length = (f"run ends at {heads[0][0] / 1000:.3f} ns (clk {ends[0][0]}, pclk {ends[0][1]}) on {name}, "
                  f"at {heads[1][0] / 1000:.3f} ns (clk {ends[1][0]}, pclk {ends[1][1]}) on the RTL under test")
    return first, summary, length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL under test (rtl/ by default)")
    parser.add_argument("--work", default=str(ROOT / "build/port_cycles"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--keep", action="store_true", help="keep the records of runs that compare equal")
    args = parser.parse_args()
    started = time.time()
    work = Path(args.work).resolve()
    rtl = Path(args.rtl).resolve()
    threads = max(1, args.threads)
    if not shutil.which("verilator"):
        raise SystemExit("FAIL verilator not found")

    # Read both file lists
    design = json.loads((ROOT / "design.json").read_text())
    release_design = json.loads(git_show("design.json"))
    bench = design["bench"]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    timeout = bench["seconds"]
    common = tomllib.loads((ROOT / "signoff/itp.common.toml").read_text())
    macro_models = [ROOT / model for macro in common.get("macro", []) for model in macro["model"]]
    if len(macro_models) != len(design["macros"]):
        raise SystemExit(f"FAIL {len(design['macros'])} macros in design.json, {len(macro_models)} models in the sign-off")

    # Extract the release RTL
    sides = {"release": work / "release", "mended": work / "mended", "current": work / "current"}
    for side in ("release", "mended"):
        if sides[side].exists():
            shutil.rmtree(sides[side])
    release_files = []
    for name in release_design["files"]:
        target = sides["release"] / "src" / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(git_show(name))
        release_files.append(target)
    say(f"extracted {len(release_files)} RTL files of {RELEASE_NAME} ({RELEASE})")

    # Apply the reserved-bit check to a copy of it
    shutil.copytree(sides["release"] / "src", sides["mended"] / "src")
    with open(PATCH, "rb") as patch:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(sides["mended"] / "src")], stdin=patch,
                                capture_output=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL {PATCH.name} does not apply to {RELEASE_NAME}: {result.stdout.decode().strip()}")
    mended_files = [sides["mended"] / "src" / name for name in release_design["files"]]
    say(f"applied {PATCH.name} to a copy: {MENDED_NAME}")

    current_files = []
    for name in design["files"]:
        path = rtl / name[len("rtl/"):] if name.startswith("rtl/") else ROOT / name
        if not path.is_file():
            raise SystemExit(f"FAIL missing {path}")
        current_files.append(path)
    sources = {"release": release_files, "mended": mended_files, "current": current_files}

    # Check that the recorder covers every port
    recorder = HERE / "port_recorder.sv"
    recorded = [name for _, name in top_ports([recorder], "itp_port_recorder")]
    for side, files in sources.items():
        directions = dict((name, direction) for direction, name in top_ports(files, design["top"]))
        ports = list(directions)
        if sorted(ports) != sorted(recorded):
            missing = sorted(set(ports) - set(recorded))
            extra = sorted(set(recorded) - set(ports))
            raise SystemExit(f"FAIL ports of {design['top']} ({side}) and the recorder differ: "
                             f"not recorded {missing}, not ports {extra}")
    inputs = {name for name, direction in directions.items() if direction == "input"}
    say(f"recorder covers the {len(recorded)} ports of {design['top']}")

    # Build both benches
    def build(side):
        folder = sides[side]
        folder.mkdir(parents=True, exist_ok=True)
        command = ["verilator", "--binary", "--timing", "-j", str(max(1, threads // len(sides))), "-Wno-fatal",
                   "--timescale", bench.get("timescale", "1ns/1ps"), "--Mdir", str(folder / "obj"),
                   "--top-module", bench["top"], "-o", "bench"]
        command += [f"-I{ROOT / path}" for path in bench["inc"] + design["inc"]]
        command += [str(path) for path in sources[side]]
        command += [str(path) for path in macro_models]
        command += [str(HERE / "clock_gate_cell.v"), str(recorder)]
        command += [str(ROOT / path) for path in bench["files"]]
        (folder / "build.cmd").write_text(" ".join(command) + "\n")
        with open(folder / "build.log", "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        return result.returncode

    say(f"build the {len(sides)} benches ({threads} threads)")
    with concurrent.futures.ThreadPoolExecutor(len(sides)) as pool:
        builds = dict(zip(sides, pool.map(build, sides)))
    for side, returncode in builds.items():
        if returncode != 0 or not (sides[side] / "obj/bench").is_file():
            raise SystemExit(f"FAIL build of the {side} bench, see {sides[side] / 'build.log'}")
    say(f"built in {time.time() - started:.0f} s")

    # Run every bench run on both sides
    runs = []
    for plusargs in bench["plusargs"]:
        words = plusargs.split() + [period]
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        runs.append((name, words))
    for folder in sides.values():
        shutil.rmtree(folder / "runs", ignore_errors=True)
        (folder / "runs").mkdir()

    def simulate(job):
        side, name, words = job
        folder = sides[side] / "runs"
        record = folder / f"{name}.ports"
        log_path = folder / f"{name}.log"
        # Keep the sign-off's order, with the period last
        command = [str(sides[side] / "obj/bench"), f"+port_record={record}"] + words
        timed_out = False
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
                returncode = result.returncode
            except subprocess.TimeoutExpired:
                timed_out, returncode = True, None
        return side, name, bench_verdict(log_path, returncode, timed_out), record

    jobs = [(side, name, words) for name, words in runs for side in sides]
    verdicts = {}
    records = {}
    with concurrent.futures.ThreadPoolExecutor(threads) as pool:
        for side, name, verdict, record in pool.map(simulate, jobs):
            verdicts[(side, name)] = verdict
            records[(side, name)] = record
            say(f"  {side:8} {name:24} {verdict}")
    say(f"ran {len(jobs)} runs in {time.time() - started:.0f} s")

    # Compare the records run by run, against each baseline
    baselines = [("mended", MENDED_NAME), ("release", RELEASE_NAME)]
    failed = False
    rows = []
    details = []
    compared = set()
    for name, _ in runs:
        changed = CHANGED_TEST in name.split(",")
        current_verdict = verdicts[("current", name)]
        row = [name] + [verdicts[(side, name)] for side in sides]
        for side, side_name in baselines:
            verdict = verdicts[(side, name)]
            expect_change = changed and side == "release"
            try:
                first, summary, length = compare(records[(side, name)], records[("current", name)], side_name)
            except Exception as error:
                first, summary, length = None, {}, None
                result = f"record unreadable: {error}"
            else:
                if first:
                    time_ps, clock, cycle, port, old, new = first
                    result = (f"{port} differs at {time_ps / 1000:.3f} ns ({clock} cycle {cycle}): "
                              f"{old} on {side_name}, {new} on the RTL under test")
                elif length:
                    result = length
                else:
                    result = "same"
            problems = []
            if not expect_change:
                if result != "same":
                    problems.append(result)
                if verdict != "pass" or current_verdict != "pass":
                    problems.append(f"bench {verdict} on {side_name}, {current_verdict} on the RTL under test")
            else:
                # The change must show, and only from the section that sets reserved bits
                start = section_start(sides[side] / "runs" / f"{name}.log")
                if start is None or start != section_start(sides["current"] / "runs" / f"{name}.log"):
                    problems.append(f"no common start of the section '{CHANGED_SECTION}' in both bench logs")
                elif not first:
                    problems.append(f"no difference, where {side_name} lets reserved bits pass ({result})")
                elif first[0] < start:
                    problems.append(f"{result}, before the section '{CHANGED_SECTION}' at {start / 1000:.3f} ns")
                else:
                    result = f"{result}; expected, the section '{CHANGED_SECTION}' starts at {start / 1000:.3f} ns"
                if current_verdict != "pass":
                    problems.append(f"bench {current_verdict} on the RTL under test")
            for problem in problems:
                failed = True
                say(f"FAIL run {name} (against {side_name}): {problem}")
            if not problems:
                say(f"{'changed' if expect_change else 'same'} {name} (against {side_name})")
                compared.add((side, name))
            row.append(result)

            # List the ports that differ up to the first input that differs. From
            # there on the bench reacts to other outputs, so later differences are
            # its consequences.
            order = sorted(summary.items(), key=lambda item: item[1][0])
            stimulus = min((entry[0] for port, entry in order if port in inputs), default=None)
            for port, (time_ps, clock, cycle, old, new) in order:
                if stimulus is not None and time_ps > stimulus:
                    break
                kind = "input" if port in inputs else "output"
                details.append((name, side_name, f"{port} ({kind})", f"{time_ps / 1000:.3f}", f"{clock} {cycle}",
                                old, new))
        rows.append(row)
        if not args.keep and all((side, name) in compared for side, _ in baselines):
            for side in sides:
                records[(side, name)].unlink()

    # Write the report
    report = work / "report.txt"
    with open(report, "w") as out:
        out.write(f"Port cycles of {design['top']}, {RELEASE_NAME} ({RELEASE}) and {MENDED_NAME} "
                  f"({PATCH.name}) against {rtl}\n\n")
        out.write(f"No port is masked. Against {RELEASE_NAME}, the runs of {CHANGED_TEST} must differ, "
                  f"and only from the section '{CHANGED_SECTION}' on; every other comparison must be equal.\n\n")
        out.write(f"| Run | Bench on {RELEASE_NAME} | Bench on {MENDED_NAME} | Bench under test "
                  f"| Against {MENDED_NAME} | Against {RELEASE_NAME} |\n|---|---|---|---|---|---|\n")
        for row in rows:
            out.write("| " + " | ".join(row) + " |\n")
        if details:
            out.write("\nPorts that differ up to the first input that differs, with their first difference\n\n")
            out.write("| Run | Baseline | Port | First at (ns) | Edge | Baseline | Under test |\n")
            out.write("|---|---|---|---|---|---|---|\n")
            for row in details:
                out.write("| " + " | ".join(row) + " |\n")
        out.write(f"\n{len(runs)} runs on {len(sides)} benches, {time.time() - started:.0f} s\n")
    say(f"report in {report}")
    say(f"{'FAIL' if failed else 'PASS'} port cycles, {len(runs)} runs, {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
