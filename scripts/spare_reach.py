#!/usr/bin/env python3
# ==============================================================================
# spare_reach.py    Reach of the spare cells by kind
# ==============================================================================

import argparse
import os
import re
import sys

import numpy

from check_floorplan import read_lef, read_settings

SPARE_SETTINGS = ["spare_kinds", "spare_tie", "spare_flop", "spare_gates",
                  "spare_reach_gate", "spare_reach_flop"]

# Cells that carry no logic of the design
SKIPPED_CLASSES = ("BLOCK", "CORE WELLTAP", "CORE SPACER", "CORE TIEHIGH", "CORE TIELOW", "ENDCAP")
ROTATED = ("E", "W", "FE", "FW")
CHUNK = 8192


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_components(path):
    """Name, master, lower left corner in um and orientation of every component."""
    units = None
    declared = None
    statements = None
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    text = []
                continue
            if line.startswith("END COMPONENTS"):
                statements = [s.split() for s in "".join(text).split(";") if s.strip()]
                break
            text.append(line)
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if statements is None:
        raise InputError(f"{path}: the COMPONENTS section has no end")

    components = []
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: cannot read component '{' '.join(words)[:80]}'")
        status = next((k for k, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")), None)
        if status is None or len(words) < status + 6 or words[status + 1] != "(" or words[status + 4] != ")":
            raise InputError(f"{path}: component {words[1]} has no place")
        x, y = int(words[status + 2]) / units, int(words[status + 3]) / units
        components.append((words[1], words[2], x, y, words[status + 5]))
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def spare_kinds(settings):
    missing = [name for name in SPARE_SETTINGS if name not in settings]
    if missing:
        raise InputError(f"the settings name no spares ({', '.join(missing)} missing)")
    words = settings["spare_kinds"].split()
    if not words or len(words) % 2:
        raise InputError(f"cannot read spare_kinds '{settings['spare_kinds']}'")
    masters = dict(zip(words[0::2], words[1::2]))
    try:
        gate_limit = float(settings["spare_reach_gate"])
        flop_limit = float(settings["spare_reach_flop"])
    except ValueError as error:
        raise InputError(f"reach limit: {error}")
    limits = {kind: gate_limit for kind in settings["spare_gates"].split()}
    for kind in settings["spare_flop"].split():
        limits[kind] = flop_limit
    unnamed = [kind for kind in list(limits) + settings["spare_tie"].split() if kind not in masters]
    if unnamed:
        raise InputError(f"kinds without a master in spare_kinds: {unnamed}")
    return masters, limits


# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

def centre(x, y, orient, size):
    width, height = size
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2


def reach(cells, spares):
    """Largest distance from a cell to its nearest spare, and that cell's index."""
    worst = -1.0
    worst_index = -1
    for start in range(0, len(cells), CHUNK):
        block = cells[start:start + CHUNK]
        distance = numpy.abs(block[:, None, :] - spares[None, :, :]).sum(axis=2).min(axis=1)
        k = int(distance.argmax())
        if distance[k] > worst:
            worst = float(distance[k])
            worst_index = start + k
    return worst, worst_index


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Measure the reach of the placed spare cells by kind.")
    parser.add_argument("--build", default="build/compact")
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF, default BUILD/final.def")
    parser.add_argument("--settings", default=os.environ.get("LAYOUT_SETTINGS", ""),
                        help="the build's own settings, read after flow/settings.tcl")
    parser.add_argument("--report", help="copy of the table")
    arguments = parser.parse_args()
    def_file = arguments.def_file or os.path.join(arguments.build, "final.def")

    try:
        settings = read_settings(arguments.build, arguments.settings,
                                 ["tech_lef", "cell_lefs", "macro_lefs"], SPARE_SETTINGS)
        masters, limits = spare_kinds(settings)
        lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
        library = read_lef(lefs)
        components = read_components(def_file)
    except (OSError, InputError) as error:
        print(f"FAIL  spare reach: {error}")
        return 1

    island = r"([gf]\d\d_\d\d|[cd]\d+_\d+)"
    spare_name = re.compile(rf"^spare_{island}_({'|'.join(map(re.escape, masters))})$")
    cell_names = []
    cell_places = []
    spare_places = {kind: [] for kind in limits}
    wrong_master = []
    for name, master, x, y, orient in components:
        if master not in library:
            print(f"FAIL  spare reach: {name} is a {master}, which no LEF holds")
            return 1
        place = centre(x, y, orient, library[master]["size"])
        match = spare_name.match(name)
        if match:
            kind = match.group(2)
            if master != masters[kind]:
                wrong_master.append(f"{name} is a {master}")
            elif kind in spare_places:
                spare_places[kind].append(place)
            continue
        if library[master]["class"].startswith(SKIPPED_CLASSES):
            continue
        cell_names.append(name)
        cell_places.append(place)
    if not cell_names:
        print(f"FAIL  spare reach: no logic cell in {def_file}")
        return 1
    cells = numpy.array(cell_places)

    failed = 0
    rows = []
    for kind, limit in limits.items():
        if not spare_places[kind]:
            rows.append((kind, 0, None, "(no spare)", limit, "FAIL"))
            failed += 1
            continue
        distance, index = reach(cells, numpy.array(spare_places[kind]))
        ok = distance <= limit
        failed += not ok
        rows.append((kind, len(spare_places[kind]), distance, cell_names[index], limit,
                     "PASS" if ok else "FAIL"))

    width = max(len(row[3]) for row in rows)
    lines = [f"Spare reach of {def_file}: {len(cell_names)} logic cells, Manhattan distance "
             f"between cell centres, um", ""]
    lines.append(f"{'kind':<8} {'count':>5} {'reach':>8}  {'cell':<{width}} {'limit':>7}  result")
    for kind, count, distance, cell, limit, result in rows:
        figure = f"{distance:8.2f}" if distance is not None else f"{'-':>8}"
        lines.append(f"{kind:<8} {count:>5} {figure}  {cell:<{width}} {limit:>7.1f}  {result}")
    lines.append("")
    for fault in wrong_master:
        lines.append(f"FAIL  spare of another master: {fault}")
    lines.append(f"{'FAIL' if failed or wrong_master else 'PASS'}  spare reach: "
                 f"{len(rows) - failed} of {len(rows)} kinds within their limits"
                 + (f", {len(wrong_master)} with another master" if wrong_master else ""))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
        with open(arguments.report, "w") as report:
            report.write(text)
    return 1 if failed or wrong_master else 0


if __name__ == "__main__":
    sys.exit(main())
