#!/usr/bin/env python3
"""Stage margins, clock gating, SLVT share and floorplan utilization of the layout."""

import argparse
import os
import re
import sys

# Setup margins by stage (ps), the specification's
MARGINS = {"place": 60, "cts": 30, "grt": 15, "final": 0}
SLVT_CAP_PCT = 35
UTILIZATION_PCT = (52.0, 54.0)
WNS_DRIFT_PS = 30
GATING_MODES = ("func", "shift")
CORNERS = ("slow", "fast")

failures = []


def judge(ok, text):
    print("check_stages: %s %s" % ("PASS" if ok else "FAIL", text))
    if not ok:
        failures.append(text)


FINAL_REPORTS = None


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        judge(False, "cannot read %s (%s)" % (path, error))
        return None


def folder(reports, stage):
    """A metal-only change's final reports lie apart from its base's stages."""
    return FINAL_REPORTS if stage == "final" and FINAL_REPORTS else reports


def stage_wns(reports, stage):
    """Setup WNS of a stage report at each corner, in ps."""
    reports = folder(reports, stage)
    if stage == "place":
        text = read(os.path.join(reports, "timing_func.txt"))
        if text is None:
            return {}
        found = re.search(r"^func: setup WNS ([-0-9.]+) ps", text, re.M)
        return {"slow": float(found.group(1))} if found else {}
    text = read(os.path.join(reports, stage + ".txt"))
    if text is None:
        return {}
    return {corner: float(value) for corner, value in
            re.findall(r"^%s (\w+): setup WNS ([-0-9.]+) ps" % stage, text, re.M)}


def mode_report(reports, stage, mode):
    reports = folder(reports, stage)
    if stage == "place":
        return os.path.join(reports, "timing_%s.txt" % mode)
    if mode == "func":
        return os.path.join(reports, stage + ".txt")
    return os.path.join(reports, "%s_%s.txt" % (stage, mode))


def gating_slacks(reports, stage, mode):
    """Clock-gating and gated-register setup and hold WNS by corner, in ps."""
    text = read(mode_report(reports, stage, mode))
    if text is None:
        return {}
    pattern = (r"^%s %s (\w+): (clock gating|gated registers) setup WNS ([-0-9.]+) ps at \S+, "
               r"hold WNS ([-0-9.]+) ps at \S+;" % (stage, mode))
    return {(corner, kind): (float(setup), float(hold)) for corner, kind, setup, hold in
            re.findall(pattern, text, re.M)}


def judge_gating(reports):
    """Gating setup against each stage's margin, gating hold at least 0, in
    both modes; in shift also the registers behind the gates. Hold ahead of
    the tree is left out for those registers, since hold is repaired with
    the tree."""
    for stage, margin in MARGINS.items():
        for mode in GATING_MODES:
            slacks = gating_slacks(reports, stage, mode)
            kinds = ["clock gating"] + (["gated registers"] if mode == "shift" else [])
            for corner in CORNERS:
                for kind in kinds:
                    name = "%s %s %s %s" % (stage, mode, corner, kind)
                    if (corner, kind) not in slacks:
                        judge(False, "%s: report gives no setup and hold WNS" % name)
                        continue
                    setup, hold = slacks[(corner, kind)]
                    judge(setup >= margin, "%s setup WNS %.1f ps >= margin %d ps" % (name, setup, margin))
                    if kind == "gated registers" and stage == "place":
                        continue
                    judge(hold >= 0, "%s hold WNS %.1f ps >= 0 ps" % (name, hold))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="?", default="build/flow/reports")
    parser.add_argument("--final", help="final-stage reports of a metal-only change on the base in REPORTS")
    args = parser.parse_args()
    global FINAL_REPORTS
    FINAL_REPORTS = args.final
    print("check_stages: reading %s%s" % (args.reports, ", final stage from %s" % args.final if args.final else ""))

    # Each stage meets its own margin at every corner it reports
    wns = {}
    for stage, margin in MARGINS.items():
        wns[stage] = stage_wns(args.reports, stage)
        if not wns[stage]:
            judge(False, "%s report gives no setup WNS" % stage)
            continue
        for corner, value in sorted(wns[stage].items()):
            judge(value >= margin, "%s %s setup WNS %.1f ps >= margin %d ps" % (stage, corner, value, margin))

    # Extracted WNS stays near the WNS after the tree
    if "slow" in wns.get("cts", {}) and "slow" in wns.get("final", {}):
        drift = wns["final"]["slow"] - wns["cts"]["slow"]
        judge(abs(drift) <= WNS_DRIFT_PS, "extracted WNS %.1f ps within %d ps of the tree's %.1f ps (%+.1f ps)" % (
            wns["final"]["slow"], WNS_DRIFT_PS, wns["cts"]["slow"], drift))
    else:
        judge(False, "no slow-corner WNS for the tree and the extracted layout")

    # SLVT share of the final layout
    text = read(os.path.join(folder(args.reports, "final"), "final.txt"))
    found = re.search(r"^cells: (\d+) instances, (\d+) SLVT, ([0-9.]+)%", text or "", re.M)
    if found:
        judge(float(found.group(3)) <= SLVT_CAP_PCT, "SLVT %s of %s instances, %s%% <= %d%%" % (
            found.group(2), found.group(1), found.group(3), SLVT_CAP_PCT))
    else:
        judge(False, "final report gives no SLVT share")

    # Utilization at the floorplan
    text = read(os.path.join(args.reports, "floorplan.txt"))
    found = re.search(r"^utilization_pct ([0-9.]+)", text or "", re.M)
    if found:
        value = float(found.group(1))
        judge(UTILIZATION_PCT[0] <= value <= UTILIZATION_PCT[1], "floorplan utilization %.2f%% in %.0f..%.0f%%" % (
            value, UTILIZATION_PCT[0], UTILIZATION_PCT[1]))
    else:
        judge(False, "floorplan report gives no utilization")

    # Clock gates and the registers behind them, in both modes
    judge_gating(args.reports)

    if failures:
        print("check_stages: %d failed" % len(failures))
        sys.exit(1)
    print("check_stages: all passed")


if __name__ == "__main__":
    main()
