#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py    Placed pifo against its floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = [
    "design_top", "build_dir", "netlist_file", "scan_chain_file",
    "tech_lef", "cell_lefs", "macro_lefs",
    "start_utilization", "die_aspect", "core_margin", "place_util_max", "place_density",
    "macro_places", "channels", "pin_regions", "channel_min",
    "signal_layers", "clock_layers",
    "scan_chain_count", "scan_chain_max", "scan_timer_chain",
    "scan_clock", "scan_timer_clock", "scan_enable_port", "scan_enable_fanout",
    "scan_in_pattern", "scan_out_pattern", "async_ports",
]

# Read only where a build's settings name spares
SPARE_SETTINGS = [
    "spare_kinds", "spare_tie", "spare_flop", "spare_gates",
    "spare_pitch", "spare_flop_pitch", "spare_row_width", "spare_clearance",
    "spare_channel_places", "spare_channel_flop_places", "site_width", "row_height", "report_dir",
]

# Read only where a build keeps an outline fixed at an earlier RTL freeze
FROZEN_SETTINGS = ["frozen_outline", "die_width", "die_height"]

TOP_SIGNAL_LAYER = 7
SUPPLY_LAYER = "M9"
ASPECT_TOLERANCE = 0.005
UTILIZATION_TOLERANCE = 0.02


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_settings(build, layout_settings, names=SETTINGS, optional=()):
    """Evaluate flow/settings.tcl and a build's own settings in tclsh, one value a line.
    A name in optional is left out when no settings file sets it."""
    script = "source flow/settings.tcl\n" + "".join(
        f'puts "{name}\\t[string map {{"\\n" " "}} [set {name}]]"\n' for name in names) + "".join(
        f'if {{[info exists {name}]}} {{puts "{name}\\t[string map {{"\\n" " "}} [set {name}]]"}}\n'
        for name in optional)
    env = dict(os.environ, BUILD=build)
    if layout_settings:
        env["LAYOUT_SETTINGS"] = layout_settings
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, env=env)
    if result.returncode != 0:
        sys.exit(f"FAIL settings: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def read_lef(paths):
    """Macro sizes, classes and pin directions."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.split() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout["units"] = units
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die

    components = {}
    for words in def_statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        location, orient, status = None, "N", "UNPLACED"
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (int(words[k + 2]) / units, int(words[k + 3]) / units)
                orient = words[k + 5]
        components[name] = {"master": master, "location": location,
                            "orient": orient, "status": status}
    layout["components"] = components

    pins = {}
    for words in def_statements(text, "PINS"):
        name = words[1]
        info = {"layers": [], "location": None, "use": "SIGNAL", "direction": "INPUT", "box": None}
        for k, word in enumerate(words):
            if word == "LAYER":
                info["layers"].append(words[k + 1])
                if info["box"] is None:
                    info["box"] = [int(words[k + i]) / units for i in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED") and info["location"] is None:
                info["location"] = (int(words[k + 2]) / units, int(words[k + 3]) / units)
            elif word == "USE":
                info["use"] = words[k + 1]
            elif word == "DIRECTION":
                info["direction"] = words[k + 1]
        pins[name] = info
    layout["pins"] = pins

    nets = {}
    for words in def_statements(text, "NETS"):
        name = words[1]
        terminals = []
        layers = set()
        k = 2
        # Terminals come before the first "+", and routed points after it
        wired = False
        while k < len(words):
            wired = wired or words[k] == "+"
            if not wired and words[k] == "(" and k + 3 < len(words) and words[k + 3] == ")":
                terminals.append((words[k + 1], words[k + 2]))
                k += 4
                continue
            if words[k] in ("ROUTED", "NEW", "FIXED") and k + 1 < len(words):
                layers.add(words[k + 1])
            k += 1
        nets[name] = {"terminals": terminals, "layers": layers}
    layout["nets"] = nets

    blockages = []
    for words in def_statements(text, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            k = words.index("RECT")
            box = [int(words[k + i]) / units for i in (2, 3, 6, 7)]
            blockages.append({"box": box, "soft": "SOFT" in words})
    layout["blockages"] = blockages
    return layout


# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

class Results:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
        if not ok:
            self.failed += 1

    def state(self, name, detail):
        """A figure that is stated with its reason and judged by no target."""
        print(f"OPEN  {name:<24} {detail}")


def near(a, b, tolerance=0.002):
    return abs(a - b) <= tolerance


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def bank_index(name):
    match = re.search(r"bank\D*?(\d+)", name)
    return int(match.group(1)) if match else -1


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(results, settings, layout, masters, core):
    die_width = layout["die"][2] - layout["die"][0]
    die_height = layout["die"][3] - layout["die"][1]
    aspect = die_width / die_height
    target = float(settings["die_aspect"])
    results.check("outline", abs(aspect - target) <= ASPECT_TOLERANCE * target,
                  f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.4f} (target {target})")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(settings["netlist_file"]) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) in masters:
                width, height = masters[match.group(1)]["size"]
                if masters[match.group(1)]["class"].startswith("BLOCK"):
                    macro_area += width * height
                else:
                    cell_area += width * height
    start = (cell_area + macro_area) / core_area
    target = float(settings["start_utilization"])
    frozen = settings.get("frozen_outline", "")
    if frozen:
        # The outline was set at the target from the netlist of the release
        # named, and a later netlist keeps it: the die is held to that outline,
        # and the starting utilization of this netlist is stated, not judged.
        width, height = float(settings["die_width"]), float(settings["die_height"])
        results.check("frozen outline", near(die_width, width) and near(die_height, height),
                      f"die {die_width:.2f} x {die_height:.2f} um, the outline of {frozen} "
                      f"is {width:.2f} x {height:.2f} um")
        results.state("starting utilization",
                      f"{100 * start:.1f} % of the core; the outline was fixed at "
                      f"{100 * target:.0f} % from the netlist of {frozen}")
    else:
        results.check("starting utilization", abs(start - target) <= UTILIZATION_TOLERANCE,
                      f"{100 * start:.1f} % of the core (target {100 * target:.0f} %)")

    placed_area = 0.0
    for component in layout["components"].values():
        width, height = masters[component["master"]]["size"]
        placed_area += width * height
    placed = placed_area / core_area
    limit = float(settings["place_util_max"])
    results.check("placed utilization", placed <= limit,
                  f"{100 * placed:.1f} % of the core (limit {100 * limit:.0f} %)")


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return [x, y, x + width, y + height]


ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S",
                "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
# Orientations whose pins, on the master's west edge, face east
FACING_EAST = {"FN", "S"}


def plain_name(name):
    return name.replace("\\", "")


def check_macros(results, settings, layout, masters, core):
    components = layout["components"]
    words = settings["macro_places"].split()
    places = {}
    for k in range(0, len(words) - 3, 4):
        name, x, y, orientation = words[k:k + 4]
        places[name] = ((float(x), float(y)), ORIENTATIONS.get(orientation, orientation))
    by_plain = {plain_name(n): n for n in components}
    macros = {plain_name(n) for n, c in components.items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    missing = sorted(set(places) - set(by_plain))
    unlisted = sorted(macros - set(places))
    found = len(words) % 4 == 0 and places and not missing and not unlisted
    results.check("macros found", found,
                  f"{len(places)} places in the settings, {len(macros)} macros in the layout"
                  + (f", missing {missing}" if missing else "") + (f", without a place {unlisted}" if unlisted else ""))
    if not found:
        return None

    names = [by_plain[n] for n in places]
    boxes = {n: box_of(components[n], masters) for n in names}
    moved = [plain_name(n) for n in names
             if components[n]["location"] is None
             or not near(components[n]["location"][0], places[plain_name(n)][0][0])
             or not near(components[n]["location"][1], places[plain_name(n)][0][1])
             or components[n]["orient"] != places[plain_name(n)][1]]
    results.check("macro places", not moved,
                  "every macro at its place and orientation in the settings"
                  if not moved else f"{len(moved)} elsewhere, such as {moved[:3]}")

    unplaced = [n for n in boxes if components[n]["status"] not in ("FIXED", "FIRM", "PLACED")]
    outside = [n for n, b in boxes.items()
               if b[0] < core[0] - 0.001 or b[1] < core[1] - 0.001
               or b[2] > core[2] + 0.001 or b[3] > core[3] + 0.001]
    overlaps = [(a, b) for i, a in enumerate(boxes) for b in list(boxes)[i + 1:]
                if overlap(boxes[a], boxes[b])]
    results.check("macros legal", not unplaced and not outside and not overlaps,
                  f"unplaced {unplaced or 'none'}, outside the core {outside or 'none'}, "
                  f"overlapping {overlaps or 'none'}")

    # The strip in front of each macro's pin edge, as wide as the narrowest
    # channel, must lie in the core and clear of the other macros.
    channel_min = float(settings["channel_min"])
    blocked = []
    for name, box in boxes.items():
        if components[name]["orient"] in FACING_EAST:
            front = [box[2], box[1], box[2] + channel_min, box[3]]
        else:
            front = [box[0] - channel_min, box[1], box[0], box[3]]
        if front[0] < core[0] - 0.001 or front[2] > core[2] + 0.001 or \
                any(overlap(front, b) for n, b in boxes.items() if n != name):
            blocked.append(plain_name(name))
    results.check("macro pin edges", not blocked,
                  f"every pin edge faces at least {channel_min} um of open core"
                  if not blocked else f"blocked: {blocked}")

    values = [float(v) for v in settings["channels"].split()]
    channels = [values[k:k + 4] for k in range(0, len(values) - 3, 4)]
    faults = []
    for channel in channels:
        width = min(channel[2] - channel[0], channel[3] - channel[1])
        if width < channel_min - 0.001:
            faults.append(f"channel at {channel[0]:.3f} {channel[1]:.3f} {width:.3f} um wide")
        if any(overlap(channel, b) for b in boxes.values()):
            faults.append(f"channel at {channel[0]:.3f} {channel[1]:.3f} on a macro")
    widths = sorted({round(min(c[2] - c[0], c[3] - c[1]), 3) for c in channels})
    results.check("channels", len(values) % 4 == 0 and not faults,
                  f"{len(channels)} channels, {widths} um wide (min {channel_min})"
                  if not faults else "; ".join(faults))
    return {"channels": channels, "boxes": boxes}


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 0.001 and min(a[3], b[3]) - max(a[1], b[1]) > 0.001


def check_density(results, settings, layout, masters, core, macros):
    """Cells and taps over the core less macros, channels and streets."""
    free = (core[2] - core[0]) * (core[3] - core[1])
    free -= sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros["boxes"].values())
    free -= sum((c[2] - c[0]) * (c[3] - c[1]) for c in macros["channels"])
    cells = 0.0
    for name, component in layout["components"].items():
        if name not in macros["boxes"]:
            width, height = masters[component["master"]]["size"]
            cells += width * height
    limit = float(settings["place_density"])
    results.check("placeable density", free > 0 and cells / free <= limit,
                  f"{cells:.0f} um2 of cells in {free:.0f} um2, {100 * cells / free:.1f} % (limit {100 * limit:.0f} %)"
                  if free > 0 else f"no placeable area ({free:.0f} um2)")


def check_keepouts(results, layout, masters, macros):
    covered = []
    for channel in macros["channels"]:
        covered.append(any(b["soft"] and b["box"][0] <= channel[0] + 0.001
                           and b["box"][2] >= channel[2] - 0.001
                           and b["box"][1] <= channel[1] + 0.001
                           and b["box"][3] >= channel[3] - 0.001 for b in layout["blockages"]))
    results.check("channel blockages", all(covered),
                  f"{sum(covered)} of {len(covered)} channels under a soft placement blockage")

    inside = []
    for name, component in layout["components"].items():
        if name in macros["boxes"] or component["location"] is None:
            continue
        cell = box_of(component, masters)
        for macro in macros["boxes"].values():
            if overlap(cell, macro):
                inside.append(name)
                break
    results.check("macro keep-out", not inside,
                  f"{len(inside)} cells on a macro" + (f", such as {inside[0]}" if inside else ""))


EDGES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}


def pin_regions(settings):
    """Edge, span and patterns of each pin region, in the settings' order."""
    text = settings["pin_regions"]
    regions = []
    for match in re.finditer(r"(\w+)\s+(\S+)\s+(\S+)\s+\{([^}]*)\}", text):
        edge, low, high, patterns = match.groups()
        span = None if low == "*" else (float(low), float(high))
        regions.append((EDGES.get(edge, edge), span, patterns.split()))
    return regions


def check_pins(results, settings, layout):
    die = layout["die"]
    regions = pin_regions(settings)
    misplaced = []
    layers = []
    supply_layers = set()
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.update(pin["layers"])
            continue
        if pin["location"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        shape = pin["box"] or [0.0, 0.0, 0.0, 0.0]
        if near(x + shape[0], die[0]):
            side = "west"
        elif near(x + shape[2], die[2]):
            side = "east"
        elif near(y + shape[3], die[3]):
            side = "north"
        elif near(y + shape[1], die[1]):
            side = "south"
        else:
            side = "inside"
        region = next((r for r in regions if any(fnmatch.fnmatchcase(name, p) for p in r[2])), None)
        if region is None:
            misplaced.append(f"{name} in no pin region")
            continue
        wanted, span = region[0], region[1]
        along = y if side in ("west", "east") else x
        if side != wanted:
            misplaced.append(f"{name} {side}, not {wanted}")
        elif span and not span[0] - 0.001 <= along <= span[1] + 0.001:
            misplaced.append(f"{name} at {along:.3f} um, outside {span[0]:.3f} to {span[1]:.3f}")
        for layer in pin["layers"]:
            number = layer_number(layer)
            if number is None or number > TOP_SIGNAL_LAYER:
                layers.append(f"{name} on {layer}")
    results.check("pin sides", not misplaced,
                  f"{sum(1 for p in layout['pins'].values() if p['use'] not in ('POWER', 'GROUND'))} pins "
                  f"in {len(regions)} regions" if not misplaced else f"{len(misplaced)} wrong, such as {misplaced[:3]}")
    results.check("supply pins", supply_layers == {SUPPLY_LAYER},
                  f"on {sorted(supply_layers) or 'no layer'} (wanted {SUPPLY_LAYER})")

    for name, net in layout["nets"].items():
        for layer in net["layers"]:
            number = layer_number(layer)
            if number is None or number > TOP_SIGNAL_LAYER:
                layers.append(f"net {name} on {layer}")
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings[key].partition("-")
        if (layer_number(low) or 0) < 1 or (layer_number(high) or 99) > TOP_SIGNAL_LAYER:
            layers.append(f"{key} {settings[key]}")
    results.check("routing layers", not layers,
                  f"signals on M1 to M{TOP_SIGNAL_LAYER} ({settings['signal_layers']}, clocks "
                  f"{settings['clock_layers']})" if not layers else f"{layers[:3]}")


class Netlist:
    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.masters = masters
        self.pins = layout["pins"]
        self.net_of = {}
        self.terminals = {}
        for name, net in layout["nets"].items():
            self.terminals[name] = net["terminals"]
            for instance, pin in net["terminals"]:
                key = pin if instance == "PIN" else (instance, pin)
                self.net_of[key] = name

    def master(self, instance):
        return self.components[instance]["master"]

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.pins.get(pin, {}).get("direction") == "INPUT"
        return self.masters[self.master(instance)]["pins"].get(pin) == "OUTPUT"

    def driver(self, net):
        for instance, pin in self.terminals.get(net, []):
            if self.is_output(instance, pin):
                return instance, pin
        return None

    def is_flop(self, instance):
        return self.master(instance).startswith(("SDF", "DFF"))

    def is_repeater(self, instance):
        return self.master(instance).startswith(("BUF", "INV", "CKINV", "HB"))

    def clock_root(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = source[0]
            if (cell, "CLK") in self.net_of:
                net = self.net_of[(cell, "CLK")]
            elif (cell, "A") in self.net_of:
                net = self.net_of[(cell, "A")]
            else:
                return None
        return None

    def data_source(self, instance):
        net = self.net_of.get((instance, "D"))
        for _ in range(16):
            if net is None:
                return ("logic", None)
            source = self.driver(net)
            if source is None:
                return ("logic", None)
            if source[0] == "PIN":
                return ("port", source[1])
            if self.is_flop(source[0]):
                return ("flop", source[0])
            if not self.is_repeater(source[0]):
                return ("logic", None)
            net = self.net_of.get((source[0], "A"))
        return ("logic", None)

    def scan_targets(self, net, scan_out):
        """Scan inputs, and the scan output, that a net reaches through repeaters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.terminals.get(current, []):
                if instance == "PIN":
                    if pin == scan_out:
                        found.append(("PIN", pin, inversions))
                elif pin == "SI" and self.master(instance).startswith("SDF"):
                    found.append((instance, pin, inversions))
                elif self.is_repeater(instance) and pin == "A" and (instance, "Y") in self.net_of:
                    flip = 1 if self.master(instance).startswith(("INV", "CKINV")) else 0
                    stack.append((self.net_of[(instance, "Y")], inversions + flip))
        return found


def check_scan(results, settings, layout, masters):
    netlist = Netlist(layout, masters)
    flops = {n for n in layout["components"] if netlist.is_flop(n)}
    plain = sorted(n for n in flops if not netlist.master(n).startswith("SDF"))
    results.check("scan flops", not plain,
                  f"{len(flops)} flops, {len(plain)} without scan" + (f", such as {plain[0]}" if plain else ""))

    count = int(settings["scan_chain_count"])
    limit = int(settings["scan_chain_max"])
    timer_chain = int(settings["scan_timer_chain"])
    async_ports = settings["async_ports"].split()
    domain = {n: netlist.clock_root(n) for n in flops}
    chains = []
    faults = []
    for chain in range(count):
        port_in = f"{settings['scan_in_pattern']}[{chain}]"
        port_out = f"{settings['scan_out_pattern']}[{chain}]"
        net = netlist.net_of.get(port_in)
        members = []
        inversions = 0
        while True:
            targets = netlist.scan_targets(net, port_out) if net else []
            if len(targets) != 1:
                faults.append(f"chain {chain} branches or breaks after {len(members)} flops")
                break
            instance, pin, flips = targets[0]
            inversions += flips
            if instance == "PIN":
                break
            if instance in members or len(members) > len(flops):
                faults.append(f"chain {chain} loops at {instance}")
                break
            members.append(instance)
            inversions += 1
            net = netlist.net_of.get((instance, "QN"))
        if inversions % 2:
            faults.append(f"chain {chain} inverts its data")
        chains.append(members)

    lengths = [len(m) for m in chains]
    stitched = [n for m in chains for n in m]
    missing = len(flops) - len(set(stitched))
    results.check("scan chains", not faults and missing == 0 and len(stitched) == len(set(stitched)),
                  f"{len(chains)} chains, {len(stitched)} flops stitched, {missing} left out"
                  + (f"; {faults[:3]}" if faults else ""))
    results.check("chain length", max(lengths) <= limit,
                  f"{min(lengths)} to {max(lengths)} flops (limit {limit})")

    # The timer chain ends on every tclk flop. Ahead of them it may hold clk
    # flops that the other chains have no room for, and only when they are full.
    mixed = []
    for chain, members in enumerate(chains):
        clocks = [domain[n] for n in members]
        if chain == timer_chain:
            timer_count = clocks.count(settings["scan_timer_clock"])
            borrowed_count = len(clocks) - timer_count
            if clocks[borrowed_count:] != [settings["scan_timer_clock"]] * timer_count or \
                    any(c != settings["scan_clock"] for c in clocks[:borrowed_count]):
                mixed.append(chain)
        elif any(c != settings["scan_clock"] for c in clocks):
            mixed.append(chain)
    timer_flops = sum(1 for d in domain.values() if d == settings["scan_timer_clock"])
    clock_flops = sum(1 for d in domain.values() if d == settings["scan_clock"])
    borrowed = len(chains[timer_chain]) - timer_flops
    needed = clock_flops > (count - 1) * limit
    results.check("chain clocks", not mixed and borrowed >= 0 and (borrowed == 0 or needed),
                  f"chain {timer_chain} holds the {timer_flops} {settings['scan_timer_clock']} flops"
                  + (f" behind {borrowed} {settings['scan_clock']} flops" if borrowed else " alone")
                  + f", the others {settings['scan_clock']}" if not mixed else f"mixed chains {mixed}")

    first_stages = []
    for chain, members in enumerate(chains):
        if not members:
            continue
        kind, source = netlist.data_source(members[-1])
        if (kind == "port" and source in async_ports) or \
           (kind == "flop" and domain.get(source) != domain[members[-1]]):
            first_stages.append(f"chain {chain} on {members[-1]}")
    results.check("chain ends", not first_stages,
                  "no chain ends on a synchronizer's first stage" if not first_stages else f"{first_stages}")

    listed = defaultdict(list)
    try:
        with open(settings["scan_chain_file"]) as chain_file:
            for line in chain_file:
                words = line.split()
                if words and not words[0].startswith("#"):
                    listed[int(words[0])].append(words[-1])
        agree = all(listed[c] == chains[c] for c in range(count))
        detail = "the chain file lists every chain in stitched order" if agree else \
            f"chain file differs on chains {[c for c in range(count) if listed[c] != chains[c]]}"
    except OSError as error:
        agree, detail = False, str(error)
    results.check("chain file", agree, detail)

    enable = netlist.net_of.get(settings["scan_enable_port"])
    fanout = 0
    stack = [enable] if enable else []
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = [(i, p) for i, p in netlist.terminals[net] if not netlist.is_output(i, p)]
        fanout = max(fanout, len(loads))
        for instance, pin in loads:
            if instance != "PIN" and netlist.is_repeater(instance) and (instance, "Y") in netlist.net_of:
                stack.append(netlist.net_of[(instance, "Y")])
    limit = int(settings["scan_enable_fanout"])
    results.check("scan enable tree", enable is not None and fanout <= limit,
                  f"largest fanout {fanout} over {len(seen)} nets (limit {limit})")


# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

SPARE_NAME = re.compile(r"^spare_([gf]\d\d_\d\d|[cd]\d+_\d+)_(.+)$")
CHANNEL_REACH = 1.0


def read_spare_report(path):
    """dont_touch flags of the spare cells and nets, as the place stage wrote them."""
    flags = {"cell": {}, "net": {}}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or words[0] not in flags or words[2] not in ("0", "1"):
                raise ValueError(f"{path} line {number}: cannot read '{line.strip()}'")
            flags[words[0]][words[1]] = words[2] == "1"
    return flags


def trace_to_port(netlist, net):
    """Port that drives a net through repeaters alone, the repeaters and the inversions."""
    path = []
    inversions = 0
    for _ in range(64):
        source = netlist.driver(net) if net else None
        if source is None:
            return None, path, inversions, "no driver"
        if source[0] == "PIN":
            return source[1], path, inversions, ""
        cell = source[0]
        if not netlist.is_repeater(cell):
            return None, path, inversions, f"{cell} ({netlist.master(cell)})"
        path.append(cell)
        inversions += netlist.master(cell).startswith(("INV", "CKINV"))
        net = netlist.net_of.get((cell, "A"))
    return None, path, inversions, "a loop"


def cut_rows(kinds, widths, row_width):
    """Kinds cut into rows of at most row_width, in their order."""
    rows = [[]]
    used = 0
    for kind in kinds:
        if rows[-1] and used + widths[kind] > row_width:
            rows.append([])
            used = 0
        rows[-1].append(kind)
        used += widths[kind]
    return rows


def tcl_round(value):
    return math.floor(value + 0.5)


def inside(box, area):
    return box[0] >= area[0] and box[1] >= area[1] and box[2] <= area[2] and box[3] <= area[3]


def check_spares(results, settings, layout, masters, core, spare_report):
    components = layout["components"]
    netlist = Netlist(layout, masters)
    words = settings["spare_kinds"].split()
    kind_master = dict(zip(words[0::2], words[1::2]))
    tie = settings["spare_tie"]
    flop = settings["spare_flop"]
    gates = settings["spare_gates"].split()

    # Geometry in database units
    units = layout["units"]

    def dbu(value):
        return round(float(value) * units)

    def um(value):
        return f"{value / units:.3f}"

    site = dbu(settings["site_width"])
    row_height = dbu(settings["row_height"])
    row_width = dbu(settings["spare_row_width"])
    clearance = dbu(settings["spare_clearance"])
    pitches = {"g": dbu(settings["spare_pitch"]), "f": dbu(settings["spare_flop_pitch"])}
    fractions = {"c": [float(v) for v in settings["spare_channel_places"].split()],
                 "d": [float(v) for v in settings["spare_channel_flop_places"].split()]}
    values = [dbu(v) for v in settings["channels"].split()]
    channels = [values[k:k + 4] for k in range(0, len(values) - 3, 4)]
    core_box = [dbu(v) for v in core]

    # Kinds and masters
    faults = [f"{k} has no master" for k in [tie, flop] + gates if k not in kind_master]
    faults += [f"{k}: no LEF holds {m}" for k, m in kind_master.items() if m not in masters]
    if len(words) % 2 or faults:
        results.check("spare kinds", False, f"{faults[:3] or 'cannot read spare_kinds'}")
        return
    results.check("spare kinds", True, f"{len(gates)} gates, {flop} and {tie}, "
                  f"{len(set(kind_master.values()))} masters")
    widths = {kind: dbu(masters[master]["size"][0]) for kind, master in kind_master.items()}

    def kinds_of(island):
        return [tie] + (gates if island[0] in "gc" else [flop])

    # Cells by island
    islands = defaultdict(dict)
    strays = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in kind_master:
            strays.append(name)
            continue
        islands[match.group(1)][match.group(2)] = name

    faults = [f"{n} is no spare of the settings" for n in strays]
    for island, cells in sorted(islands.items()):
        wanted = kinds_of(island)
        missing = [k for k in wanted if k not in cells]
        extra = [k for k in cells if k not in wanted]
        other = [n for k, n in cells.items() if components[n]["master"] != kind_master[k]]
        if missing or extra or other:
            faults.append(f"{island}: missing {missing}, extra {extra}, other masters {other}")
    if not islands:
        results.check("spare cells", False, "no spare in the layout")
        return
    flops = [cells[flop] for cells in islands.values() if flop in cells]
    cell_count = sum(len(cells) for cells in islands.values())
    by_type = " ".join(f"{sum(1 for i in islands if i[0] == p)} {p}" for p in "gfcd")
    results.check("spare cells", not faults,
                  f"{len(islands)} islands ({by_type}), {cell_count} cells, {len(flops)} flops"
                  if not faults else f"{len(faults)} faults, such as {faults[:2]}")

    def cell_box(name):
        return [dbu(v) for v in box_of(components[name], masters)]

    boxes = {}
    for island, cells in islands.items():
        corners = [cell_box(n) for n in cells.values()]
        boxes[island] = [min(b[0] for b in corners), min(b[1] for b in corners),
                         max(b[2] for b in corners), max(b[3] for b in corners)]
    keepouts = [[b[0] - clearance, b[1] - clearance, b[2] + clearance, b[3] + clearance]
                for c in components.values() if masters[c["master"]]["class"].startswith("BLOCK")
                for b in [[dbu(v) for v in box_of(c, masters)]]]

    def wanted_corner(centre, island):
        rows = cut_rows(kinds_of(island), widths, row_width)
        wide = max(sum(widths[k] for k in row) for row in rows)
        x = core_box[0] + (centre[0] - wide // 2 - core_box[0]) // site * site
        y = core_box[1] + (centre[1] - len(rows) * row_height // 2 - core_box[1]) // row_height * row_height
        return x, y

    # A grid place left out fails only where its centre has a clearance of open
    # core around it, since an island of 2 um fits there without a search.
    def open_core(point):
        grown = [[b[0] - clearance, b[1] - clearance, b[2] + clearance, b[3] + clearance]
                 for b in keepouts + channels]
        in_core = core_box[0] <= point[0] <= core_box[2] and core_box[1] <= point[1] <= core_box[3]
        return in_core and not any(b[0] < point[0] < b[2] and b[1] < point[1] < b[3] for b in grown)

    # Grid islands
    for prefix in "gf":
        width = core_box[2] - core_box[0]
        height = core_box[3] - core_box[1]
        columns = math.ceil(width / pitches[prefix])
        rows = math.ceil(height / pitches[prefix])
        step_x = width / columns
        step_y = height / rows
        reach_x = tcl_round(step_x / 2)
        reach_y = tcl_round(step_y / 2)
        faults = []
        placed = 0
        left_out = 0
        for column in range(columns):
            for row in range(rows):
                island = f"{prefix}{column:02d}_{row:02d}"
                centre = [tcl_round(core_box[0] + (column + 0.5) * step_x),
                          tcl_round(core_box[1] + (row + 0.5) * step_y)]
                if island not in islands:
                    left_out += 1
                    if open_core(centre):
                        faults.append(f"{island} left out, its centre {um(centre[0])} {um(centre[1])} in open core")
                    continue
                placed += 1
                box = boxes[island]
                x, y = wanted_corner(centre, island)
                if abs(box[0] - x) > reach_x or abs(box[1] - y) > reach_y:
                    faults.append(f"{island} at {um(box[0])} {um(box[1])}, beyond half a step from "
                                  f"{um(x)} {um(y)}")
                elif not inside(box, core_box):
                    faults.append(f"{island} outside the core")
                elif any(overlap(box, k) for k in keepouts):
                    faults.append(f"{island} within {um(clearance)} um of a macro")
                elif any(overlap(box, [c[0] - clearance, c[1] - clearance, c[2] + clearance, c[3] + clearance])
                         for c in channels):
                    faults.append(f"{island} within {um(clearance)} um of a channel")
        faults += [f"{i} off the {columns} x {rows} grid" for i in sorted(islands)
                   if i[0] == prefix and (int(i[1:3]) >= columns or int(i[4:6]) >= rows)]
        results.check(f"spare grid {prefix}", not faults,
                      f"{placed} islands on {columns} x {rows} at {step_x / units:.3f} x {step_y / units:.3f} um, "
                      f"{left_out} places left out at macros and channels"
                      if not faults else f"{len(faults)} faults, such as {faults[:2]}")

    # Channel islands
    faults = []
    wanted = {f"{p}{n}_{k}" for p in "cd" for n in range(len(channels)) for k in range(len(fractions[p]))}
    present = {i for i in islands if i[0] in "cd"}
    faults += [f"{i} missing" for i in sorted(wanted - present)]
    faults += [f"{i} unknown" for i in sorted(present - wanted)]
    reach_x = dbu(CHANNEL_REACH)
    for island in sorted(present & wanted):
        number, place = (int(v) for v in island[1:].split("_"))
        channel = channels[number]
        centre = [(channel[0] + channel[2]) // 2,
                  tcl_round(channel[1] + fractions[island[0]][place] * (channel[3] - channel[1]))]
        x, y = wanted_corner(centre, island)
        box = boxes[island]
        if not inside(box, channel):
            faults.append(f"{island} outside its channel")
        elif abs(box[0] - x) > reach_x or abs(box[1] - y) > row_height:
            faults.append(f"{island} at {um(box[0])} {um(box[1])}, wanted near {um(x)} {um(y)}")
        elif any(overlap(box, k) for k in keepouts):
            faults.append(f"{island} within {um(clearance)} um of a macro")
    results.check("spare channels", not faults,
                  f"{len(present)} islands in {len(channels)} channels, within {CHANNEL_REACH} um and "
                  f"one row of their places" if not faults else f"{len(faults)} faults, such as {faults[:2]}")

    # Rows of each island
    faults = []
    for island, cells in sorted(islands.items()):
        wanted = cut_rows(kinds_of(island), widths, row_width)
        by_row = defaultdict(list)
        for kind, name in cells.items():
            box = cell_box(name)
            by_row[box[1]].append((box[0], box[2], kind))
        ys = sorted(by_row)
        spans = [sorted(by_row[y]) for y in ys]
        kinds = [[kind for _, _, kind in span] for span in spans]
        if kinds != wanted:
            faults.append(f"{island} in rows {kinds}")
        elif any(b - a != row_height for a, b in zip(ys, ys[1:])):
            faults.append(f"{island} in rows at {[um(y) for y in ys]}")
        elif len({span[0][0] for span in spans}) > 1:
            faults.append(f"{island} with rows starting at {sorted({um(span[0][0]) for span in spans})}")
        elif any(a[1] != b[0] for span in spans for a, b in zip(span, span[1:])):
            faults.append(f"{island} with a gap in a row")
    results.check("spare rows", not faults,
                  f"every island abutted in rows of at most {um(row_width)} um, kinds in the order of the settings"
                  if not faults else f"{len(faults)} faults, such as {faults[:2]}")

    names = [n for cells in islands.values() for n in cells.values()]
    loose = [n for n in names if components[n]["status"] != "FIXED"]
    results.check("spares fixed", not loose,
                  f"{len(names)} cells FIXED" if not loose else f"{len(loose)} not FIXED, such as {loose[:2]}")

    # dont_touch from the place stage's report
    try:
        flags = read_spare_report(spare_report)
        faults = []
        for island, cells in islands.items():
            for kind, name in cells.items():
                flag = flags["cell"].get(name)
                if flag is None:
                    faults.append(f"{name} not in the report")
                elif flag != (kind != flop):
                    faults.append(f"{name} dont_touch {int(flag)}")
            if not flags["net"].get(f"spare_{island}_tie"):
                faults.append(f"net spare_{island}_tie not dont_touch")
        faults += [f"{n} in the report only" for n in flags["cell"] if n not in components]
        detail = f"gates, ties and tie nets dont_touch, {len(flops)} flops free ({spare_report})" \
            if not faults else f"{len(faults)} faults, such as {faults[:2]}"
    except (OSError, ValueError) as error:
        faults, detail = [error], str(error)
    results.check("spare dont_touch", not faults, detail)

    # Tie nets and open outputs
    faults = []
    open_faults = []
    for island, cells in sorted(islands.items()):
        net = f"spare_{island}_tie"
        terminals = netlist.terminals.get(net)
        if terminals is None:
            faults.append(f"{island} has no net {net}")
            continue
        drivers = [t for t in terminals if netlist.is_output(*t)]
        if [d[0] for d in drivers] != [cells.get(tie)]:
            faults.append(f"{net} driven by {drivers}")
        wanted = {(cells[k], p) for k in gates if k in cells
                  for p, d in masters[components[cells[k]]["master"]]["pins"].items() if d == "INPUT"}
        if flop in cells:
            wanted.add((cells[flop], "D"))
        loads = {t for t in terminals if not netlist.is_output(*t)}
        if loads != wanted:
            faults.append(f"{net}: {len(wanted - loads)} inputs off it, {len(loads - wanted)} foreign loads, "
                          f"such as {sorted(wanted ^ loads)[:2]}")
        for kind in gates:
            name = cells.get(kind)
            if name is None:
                continue
            for pin, direction in masters[components[name]["master"]]["pins"].items():
                used = netlist.net_of.get((name, pin))
                if direction == "OUTPUT" and used and len(netlist.terminals[used]) > 1:
                    open_faults.append(f"{name} {pin} on {used}")
    results.check("spare ties", not faults,
                  f"every gate input and flop D on its island's tie net, driven by its {tie}"
                  if not faults else f"{len(faults)} faults, such as {faults[:2]}")
    results.check("spare outputs", not open_faults,
                  "every gate output open" if not open_faults
                  else f"{len(open_faults)} connected, such as {open_faults[:2]}")

    # Flop clock, scan enable and chains
    clock_faults = []
    enable_faults = []
    depth = 0
    for name in flops:
        port, path, inversions, stop = trace_to_port(netlist, netlist.net_of.get((name, "CLK")))
        if port != settings["scan_clock"] or inversions % 2:
            clock_faults.append(f"{name} CLK from {port or stop}, {inversions} inversions")
        depth = max(depth, len(path))
        port, path, inversions, stop = trace_to_port(netlist, netlist.net_of.get((name, "SE")))
        if port != settings["scan_enable_port"] or inversions % 2:
            enable_faults.append(f"{name} SE from {port or stop}, {inversions} inversions")
    results.check("spare flop clock", not clock_faults,
                  f"{len(flops)} flops on {settings['scan_clock']}, up to {depth} tree buffers from the port"
                  if not clock_faults else f"{len(clock_faults)} faults, such as {clock_faults[:2]}")
    results.check("spare flop enable", not enable_faults,
                  f"{len(flops)} flops on the {settings['scan_enable_port']} tree"
                  if not enable_faults else f"{len(enable_faults)} faults, such as {enable_faults[:2]}")

    try:
        chained = {}
        with open(settings["scan_chain_file"]) as chain_file:
            for line in chain_file:
                words = line.split()
                if words and not words[0].startswith("#"):
                    chained[words[-1]] = (int(words[0]), words[2])
        outside = [n for n in flops if n not in chained or chained[n][1] != settings["scan_clock"]]
        detail = f"{len(flops)} flops in {len({chained[n][0] for n in flops})} {settings['scan_clock']} chains" \
            if not outside else f"{len(outside)} not in a {settings['scan_clock']} chain, such as {outside[:2]}"
    except (OSError, ValueError, IndexError) as error:
        outside, detail = [error], str(error)
    results.check("spare flop chains", not outside, detail)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the placed pifo block against its floorplan and scan targets.")
    parser.add_argument("--build", default="build/pifo")
    parser.add_argument("--def", dest="def_file", help="placed DEF, default BUILD/placed.def")
    parser.add_argument("--settings", default=os.environ.get("LAYOUT_SETTINGS", ""),
                        help="the build's own settings, read after flow/settings.tcl")
    parser.add_argument("--spare-report", help="dont_touch flags of the spares, default "
                        "REPORT_DIR/4_place_spares.rpt")
    arguments = parser.parse_args()

    settings = read_settings(arguments.build, arguments.settings, SETTINGS,
                             SPARE_SETTINGS + FROZEN_SETTINGS)
    def_file = arguments.def_file or os.path.join(arguments.build, "placed.def")
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    try:
        masters = read_lef(lefs)
        layout = read_def(def_file)
    except (OSError, AttributeError) as error:
        print(f"FAIL  inputs                   {error}")
        return 1

    margin = float(settings["core_margin"])
    die = layout["die"]
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    results = Results()
    check_outline(results, settings, layout, masters, core)
    macros = check_macros(results, settings, layout, masters, core)
    if macros:
        check_density(results, settings, layout, masters, core, macros)
        check_keepouts(results, layout, masters, macros)
    check_pins(results, settings, layout)
    check_scan(results, settings, layout, masters)
    if settings.get("spare_kinds", "").split():
        spare_report = arguments.spare_report or os.path.join(settings["report_dir"], "4_place_spares.rpt")
        try:
            check_spares(results, settings, layout, masters, core, spare_report)
        except (ValueError, KeyError, IndexError) as error:
            results.check("spare settings", False, f"cannot read: {error!r}")

    print(f"{'FAIL' if results.failed else 'PASS'}  {results.failed} of the checks failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
