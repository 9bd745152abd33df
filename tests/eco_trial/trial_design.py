#!/usr/bin/env python3
"""Design file of the trial change: design.json with its RTL in the trial's copy."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", required=True, help="the trial's RTL folder, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    # Move every RTL file; a file outside rtl/ would keep the release's copy
    outside = [name for name in design["files"] if not name.startswith("rtl/")]
    if outside:
        print(f"trial_design: FAIL {args.design} lists files outside rtl/: {' '.join(outside)}")
        return 1
    folder = args.rtl.rstrip("/")
    design["files"] = [folder + name[len("rtl"):] for name in design["files"]]

    with open(args.out + ".new", "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    os.replace(args.out + ".new", args.out)
    print(f"trial_design: wrote {args.out}, {len(design['files'])} RTL files in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
