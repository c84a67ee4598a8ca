#!/usr/bin/env python3
# ==============================================================================
# design.py    Design description of the patched sources
# ==============================================================================
"""Writes the sign-off design description of the patched sources, with every
path moved into the sources' folder and, for a speed grade, its own core
clock and constraints. The file is rewritten only when its text changes."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", required=True, help="folder of the patched sources")
    parser.add_argument("--out", required=True, help="design description to write")
    parser.add_argument("--period", type=float, help="core clock period in ns")
    parser.add_argument("--sdc", help="functional constraints of the flow")
    arguments = parser.parse_args()

    with open(os.path.join(arguments.sources, "design.json")) as handle:
        design = json.load(handle)
    root = arguments.sources
    design["files"] = [f"{root}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{root}/{path}" for path in design["bench"]["files"]]
    design["model"] = f"{root}/{design['model']}"

    if arguments.period is not None:
        cores = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(cores) != 1:
            sys.exit("design.py: no single clk in the design description")
        cores[0]["period_ns"] = arguments.period
        cores[0]["target_ns"] = arguments.period
    if arguments.sdc:
        design["flow"]["sdc"] = [arguments.sdc]

    text = json.dumps(design, indent=2) + "\n"
    if os.path.exists(arguments.out) and open(arguments.out).read() == text:
        return
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
