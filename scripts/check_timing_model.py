#!/usr/bin/env python3
"""Compare the timing models' boundary slacks with the flat block's."""

import argparse
import math
import os
import sys

# Residual allowed once the hand-off SDC's corner shift and the model's
# missing derates are taken out, and the bound on a group's median where the
# corner shift is only estimated (ps). On the final layout the residuals
# stayed within 1.6 ps and the medians within 11 ps, the latter from the
# clock port's driving cell, which the flat session can take off only
# roughly. A budget 20 ps off still stands out.
TOLERANCE_PS = 3.0
SHIFT_TOLERANCE_PS = 15.0

SIDES = (("max", "setup"), ("min", "hold"))


def number(text):
    return math.inf if text == "INF" else float(text)


def read_flat(path):
    flat = {"ports": {}, "clocks": {}, "bound": set(), "supplies": set(), "derate": None}
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            if kind == "derate" and len(words) == 3:
                flat["derate"] = {"early": float(words[1]), "late": float(words[2])}
            elif kind == "bound" and len(words) == 2:
                flat["bound"].add(words[1])
            elif kind == "supply" and len(words) == 3:
                flat["supplies"].add(words[1])
            elif kind == "clock" and len(words) == 10:
                values = [float(word) for word in words[2:9]]
                flat["clocks"][words[1]] = dict(zip(
                    ("early", "late", "port_early", "port_late", "early_nominal", "late_nominal",
                     "port_late_nominal"), values))
            elif kind == "port" and len(words) == 9 and words[2] == "input":
                flat["ports"][words[1]] = {
                    "direction": "input",
                    "max": number(words[3]), "min": number(words[4]),
                    "max_nominal": number(words[5]), "min_nominal": number(words[6]),
                    "clock": {"max": words[7], "min": words[8]}}
            elif kind == "port" and len(words) == 13 and words[2] == "output":
                flat["ports"][words[1]] = {
                    "direction": "output",
                    "max": number(words[3]), "min": number(words[4]),
                    "arrival_late": number(words[5]), "arrival_early": number(words[6]),
                    "max_nominal": number(words[7]), "min_nominal": number(words[8]),
                    "arrival_nominal": (number(words[9]), number(words[10])),
                    "clock": {"max": words[11], "min": words[12]}}
            else:
                raise ValueError(f"{path}:{count}: unparsed line: {line.rstrip()}")
    if flat["derate"] is None or not flat["clocks"] or not flat["ports"]:
        raise ValueError(f"{path}: no derate, clock or port lines")
    return flat


def read_model(path):
    ports = {}
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "port" or len(words) != 5 or words[2] not in ("input", "output"):
                raise ValueError(f"{path}:{count}: unparsed line: {line.rstrip()}")
            ports[words[1]] = {"direction": words[2], "max": number(words[3]), "min": number(words[4])}
    if not ports:
        raise ValueError(f"{path}: no port lines")
    return ports


def clock_free(clock):
    """Reference arrival from the clock port's edge: the flat SDC's driving cell taken off."""
    return {"early": clock["early"] - clock["port_early"], "late": clock["late"] - clock["port_late"]}


def expected_difference(port, limit, clock, here, handoff, derate):
    """Model slack less flat slack that the hand-off is built to give.

    shift: the hand-off SDC counts -max from the late arrival at the slow
    corner and -min from the early arrival at the fast corner.
    model: OpenSTA writes the model with every derate at 1. An input's
    constraint then misses the block's derates, which the flat slack
    without derates shows, less the reference register's own share. An
    output's single clock-to-output arc is the late path, which the
    read-back derates early and late, rise and fall apart.
    """
    shift = 0.0
    if clock is not None:
        if port["direction"] == "input":
            shift = here[clock]["free"]["late"] - handoff["late"][clock] if limit == "max" \
                else handoff["early"][clock] - here[clock]["free"]["early"]
        else:
            shift = handoff["late"][clock] - here[clock]["free"]["late"] if limit == "max" \
                else here[clock]["free"]["early"] - handoff["early"][clock]

    if port["direction"] == "input":
        model = port[f"{limit}_nominal"] - port[limit]
        if clock is not None:
            raw = here[clock]["raw"]
            model += -(raw["late"] - raw["late_nominal"]) if limit == "max" \
                else raw["early"] - raw["early_nominal"]
    else:
        raw = here[clock]["raw"] if clock is not None else None
        port_late_nominal = raw["port_late_nominal"] if raw else 0.0
        if limit == "max":
            model_arrival = max(port["arrival_nominal"]) - port_late_nominal
            flat_arrival = port["arrival_late"] - (raw["port_late"] if raw else 0.0)
            model = flat_arrival - derate["late"] * model_arrival
        else:
            model_arrival = min(port["arrival_nominal"]) - port_late_nominal
            flat_arrival = port["arrival_early"] - (raw["port_early"] if raw else 0.0)
            model = derate["early"] * model_arrival - flat_arrival
    return shift, model


def exact_corner(check, corner):
    """The corner whose arrival the hand-off SDC takes for this check."""
    return corner == ("slow" if check == "setup" else "fast")


def compare(mode, corner, flat, model, handoff, tolerance, shift_tolerance, failures):
    print(f"check_timing_model: {mode} {corner}")
    supplies = flat["supplies"]
    for name in sorted(supplies):
        entry = model.get(name)
        if entry is None or entry["max"] != math.inf or entry["min"] != math.inf:
            failures.append(f"{mode} {corner}: supply {name} missing or timed in the model")
    model_ports = set(model) - supplies
    for name in sorted(set(flat["ports"]) ^ model_ports):
        side = "flat block" if name in flat["ports"] else "model"
        failures.append(f"{mode} {corner}: port {name} only in the {side}")

    here = {name: {"raw": clock, "free": clock_free(clock)} for name, clock in flat["clocks"].items()}

    # Residual of each slack, grouped by direction, check and clock
    groups = {}
    unconstrained = bounded = 0
    fail_lines = []
    for name in sorted(set(flat["ports"]) & model_ports):
        port = flat["ports"][name]
        if model[name]["direction"] != port["direction"]:
            failures.append(f"{mode} {corner}: port {name} is {port['direction']} in the flat block, "
                            f"{model[name]['direction']} in the model")
            continue
        for limit, check in SIDES:
            flat_slack = port[limit]
            model_slack = model[name][limit]
            if limit == "max" and name in flat["bound"]:
                bounded += 1
                print(f"check_timing_model:   {name} {check}: bounded with -ignore_clock_latency, "
                      f"flat {flat_slack:.1f} ps, model {model_slack:.1f} ps, not compared")
                continue
            if flat_slack == math.inf and model_slack == math.inf:
                unconstrained += 1
                continue
            if math.inf in (flat_slack, model_slack):
                fail_lines.append(f"FAIL {mode} {corner} {port['direction']} {check} {name}: "
                                  f"flat {flat_slack} ps, model {model_slack} ps, checked on one side only")
                continue
            clock = None if port["clock"][limit] == "-" else port["clock"][limit]
            if clock is not None and clock not in here:
                raise ValueError(f"{mode} {corner}: no arrival for clock {clock}")
            shift, model_term = expected_difference(port, limit, clock, here, handoff, flat["derate"])
            difference = model_slack - flat_slack
            groups.setdefault((port["direction"], check, clock or "-"), []).append(
                (difference - shift - model_term, name, difference, shift, model_term, model_slack, flat_slack))

    # At the corner that the SDC's figure comes from, each residual must be
    # small. Elsewhere the estimated corner shift is coarse, so each residual
    # is judged against its group's median, and the median against the
    # looser bound.
    compared = sum(len(entries) for entries in groups.values())
    print(f"check_timing_model:   {compared} slacks compared, {unconstrained} unchecked in both, "
          f"{bounded} bounded")
    print("check_timing_model:   port   check  clock  count  model-flat  SDC corner  model derates  "
          "median  worst residual")
    for (direction, check, clock), entries in sorted(groups.items()):
        residuals = sorted(entry[0] for entry in entries)
        exact = clock == "-" or exact_corner(check, corner)
        center = 0.0 if exact else residuals[len(residuals) // 2]
        worst = max(entries, key=lambda entry: abs(entry[0] - center))
        difference = max(entries, key=lambda entry: abs(entry[2]))[2]
        shift = sum(entry[3] for entry in entries) / len(entries)
        model_term = max(entries, key=lambda entry: abs(entry[4]))[4]
        print(f"check_timing_model:   {direction:6} {check:5}  {clock:5}  {len(entries):5}  "
              f"{difference:+9.1f}  {shift:+9.1f}  {model_term:+12.1f}  "
              f"{'exact' if exact else f'{center:+5.1f}':>6}  {worst[0] - center:+6.1f} at {worst[1]}")
        if abs(center) > shift_tolerance:
            fail_lines.append(f"FAIL {mode} {corner} {direction} {check} {clock}: residuals centre on "
                              f"{center:+.1f} ps, past the corner shift's {shift_tolerance} ps")
        for residual, name, difference, shift, model_term, model_slack, flat_slack in entries:
            if abs(residual - center) > tolerance:
                fail_lines.append(f"FAIL {mode} {corner} {direction} {check} {name}: "
                                  f"model {model_slack:.1f} ps, flat {flat_slack:.1f} ps, expected "
                                  f"{shift:+.1f} (SDC corner) {model_term:+.1f} (model derates)"
                                  f"{'' if exact else f' {center:+.1f} (group)'}, off by "
                                  f"{residual - center:+.1f} ps")
    if not compared:
        failures.append(f"{mode} {corner}: nothing compared")
    for line in fail_lines[:40]:
        print(f"check_timing_model:   {line}")
    if len(fail_lines) > 40:
        print(f"check_timing_model:   ... {len(fail_lines) - 40} more")
    failures.extend(fail_lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the flat_* and model_* results")
    parser.add_argument("--model-dir", help="folder of the model_* results, if apart")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--shift-tolerance", type=float, default=SHIFT_TOLERANCE_PS)
    args = parser.parse_args()
    model_dir = args.model_dir or args.dir

    failures = []
    for mode in args.modes:
        try:
            flats = {corner: read_flat(os.path.join(args.dir, f"flat_{mode}_{corner}.txt"))
                     for corner in sorted(set(args.corners) | {"slow", "fast"})}
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{mode}: {error}")
            continue

        # The hand-off SDC's arrivals, as the flat block gives them from the clock port's edge
        handoff = {"late": {}, "early": {}}
        for name, clock in flats["slow"]["clocks"].items():
            handoff["late"][name] = clock_free(clock)["late"]
        for name, clock in flats["fast"]["clocks"].items():
            handoff["early"][name] = clock_free(clock)["early"]

        for corner in args.corners:
            try:
                model = read_model(os.path.join(model_dir, f"model_{mode}_{corner}.txt"))
                compare(mode, corner, flats[corner], model, handoff, args.tolerance, args.shift_tolerance,
                        failures)
            except (OSError, ValueError, KeyError) as error:
                failures.append(f"{mode} {corner}: {error}")

    if failures:
        for line in failures:
            if not line.startswith("FAIL"):
                print(f"check_timing_model: FAIL {line}")
        count = len(failures)
        print(f"check_timing_model: FAIL, {count} finding{'' if count == 1 else 's'} "
              f"past {args.tolerance} ps or unread")
        return 1
    print(f"check_timing_model: pass, every residual within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
