#!/usr/bin/env python3
# ==============================================================================
# check_views.py    Hand-off views of pifo held to each other
# ==============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def  # noqa: E402

DESIGN = "pifo"
CONSTRAINTS_DIR = "constraints"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
CLOSED_LAYERS = [f"M{n}" for n in range(1, 9)]
CLOCKS = ("clk", "tclk")
SCAN_CHAINS = 24
TIMER_CHAIN = 23

# Edges of the specification, by port name prefix. Everything else is south.
EDGE_RULES = (("enq_", "west"), ("desc_", "east"), ("adv_", "north"), ("gnt_", "north"))

# Largest differences allowed between a port slack of the model and of the
# flat block, derived in the integration notes. A model that reads more slack
# than the block is held tighter than one that reads less.
OPTIMISM_PS = 3.0
PESSIMISM_PS = 25.0
SESSION_TIMEOUT = 1800
GRID = 0.0005


# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

class Results:
    def __init__(self, log):
        self.failed = 0
        self.passed = 0
        self.log = log

    def check(self, name, ok, detail):
        line = f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}"
        print(line)
        self.log.write(line + "\n")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def note(self, text):
        print(text)
        self.log.write(text + "\n")


def sample(items, count=3):
    items = sorted(items)
    text = ", ".join(str(item) for item in items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


def model_key(mode, corner):
    return f"model {corner}" if mode == "func" else f"{mode} model {corner}"


def model_file(handoff, mode, corner):
    name = f"{DESIGN}_{corner}" if mode == "func" else f"{DESIGN}_{mode}_{corner}"
    return os.path.join(handoff, name + ".lib")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(path):
    """Size, pins with direction, use and shapes, and obstructions by layer."""
    lef = {"size": None, "pins": {}, "obstructions": {}, "foreign": None}
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                if words[1] != DESIGN:
                    raise ValueError(f"macro {words[1]}, not {DESIGN}")
            elif key == "SIZE" and section is None:
                lef["size"] = (float(words[1]), float(words[3]))
            elif key == "FOREIGN":
                lef["foreign"] = words[1:]
            elif key == "PIN":
                section, pin, layer = "pin", words[1], None
                lef["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif key == "OBS":
                section, pin, layer = "obs", None, None
            elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section, pin = None, None
            elif key == "END" and section == "obs" and len(words) == 1:
                section = None
            elif key == "DIRECTION" and section == "pin":
                lef["pins"][pin]["direction"] = words[1].lower()
            elif key == "USE" and section == "pin":
                lef["pins"][pin]["use"] = words[1]
            elif key == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif key == "RECT" and section == "pin":
                lef["pins"][pin]["shapes"].append((layer, tuple(float(v) for v in words[1:5])))
            elif key == "RECT" and section == "obs":
                lef["obstructions"].setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
    if lef["size"] is None:
        raise ValueError("no SIZE")
    return lef


def read_liberty(path):
    """The cell's pins with direction, arcs by kind, pg pins, area and leakage."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    start = re.search(r'\bcell\s*\(\s*"?' + DESIGN + r'"?\s*\)\s*{', text)
    if not start:
        raise ValueError(f"no cell {DESIGN}")
    cell = {"pins": {}, "pg_pins": {}, "area": None, "leakage": None}
    stack = []
    position = start.end()
    depth = 1
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*{|}|(\w+)\s*:\s*"?([^";\n]*)"?\s*;')
    while depth > 0:
        match = token.search(text, position)
        if not match:
            raise ValueError("cell group not closed")
        position = match.end()
        if match.group(0) == "}":
            depth -= 1
            if stack:
                stack.pop()
            continue
        if match.group(1):
            depth += 1
            kind, name = match.group(1), match.group(2)
            stack.append((kind, name, {}))
            if kind == "pin":
                cell["pins"][name] = {"direction": None, "arcs": [], "capacitance": None}
            elif kind == "pg_pin":
                cell["pg_pins"][name] = None
            continue
        attribute, value = match.group(3), match.group(4).strip()
        if not stack:
            if attribute == "area":
                cell["area"] = float(value)
            elif attribute == "cell_leakage_power":
                cell["leakage"] = float(value)
            continue
        kind, name, values = stack[-1]
        values[attribute] = value
        if kind == "pin" and attribute in ("direction", "capacitance"):
            cell["pins"][name][attribute] = value
        elif kind == "pg_pin" and attribute == "pg_type":
            cell["pg_pins"][name] = value
        elif kind == "timing" and attribute == "timing_type":
            owner = next((n for k, n, _ in reversed(stack) if k == "pin"), None)
            if owner is not None:
                cell["pins"][owner]["arcs"].append((values.get("related_pin", ""), value))
        elif kind == "timing" and attribute == "related_pin" and "timing_type" in values:
            owner = next((n for k, n, _ in reversed(stack) if k == "pin"), None)
            if owner is not None and cell["pins"][owner]["arcs"]:
                cell["pins"][owner]["arcs"][-1] = (value, values["timing_type"])
    return cell


def read_netlist_ports(path):
    """Ports of the top module, bit by bit, and the instances' supply pins."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+" + DESIGN + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"no module {DESIGN}")
    body = module.group(2)
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    instances = 0
    unpowered = []
    for statement in body.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in keywords or not words[2].lstrip().startswith("("):
            continue
        instances += 1
        if ".VDD(" not in statement or ".VSS(" not in statement:
            unpowered.append(words[1])
    return ports, instances, unpowered


def read_pin_order(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "edge":
                continue
            if len(words) != 7:
                raise ValueError(f"unparsed line: {line.strip()}")
            edge, index, name, direction, layer, offset, width = words
            rows.append({"edge": edge, "index": int(index), "name": name, "direction": direction,
                         "layer": layer, "offset": float(offset), "width": float(width)})
    return rows


def read_spef_ports(path):
    names = {}
    ports = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
                continue
            if section == "*NAME_MAP" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                ports[names.get(words[0], words[0])] = {"I": "input", "O": "output", "B": "inout"}[words[1]]
    return ports


def wanted_edge(name):
    for prefix, edge in EDGE_RULES:
        if name.startswith(prefix):
            return edge
    return "south"


def touching_edge(box, width, height):
    x0, y0, x1, y1 = box
    if abs(x0) < GRID:
        return "west"
    if abs(x1 - width) < GRID:
        return "east"
    if abs(y1 - height) < GRID:
        return "north"
    if abs(y0) < GRID:
        return "south"
    return "inside"


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

def check_parasitics(results, def_file, signoff_dir, frozen_start=None):
    """The sign-off run extracted its parasitics from this very DEF. An ECO's
    sign-off also reads the routed DEF that it starts from ([frozen] start),
    which is named by frozen_start; any other DEF fails."""
    report = os.path.join(signoff_dir, "report.json")
    try:
        with open(report) as handle:
            inputs = json.load(handle)["inputs"]
        defs = {os.path.normpath(key): value for key, value in inputs.items() if key.endswith(".def")}
        source = sha256(def_file)
    except (OSError, KeyError, ValueError) as error:
        return results.check("sign-off parasitics", False, f"cannot read: {error}")
    name = os.path.normpath(def_file)
    allowed = {name} | ({os.path.normpath(frozen_start)} if frozen_start else set())
    others = sorted(set(defs) - allowed)
    if others or name not in defs:
        return results.check("sign-off parasitics", False,
                             f"{report} lists the DEF inputs {sorted(defs)}, not {name}"
                             + (f" and the frozen start {frozen_start}" if frozen_start else "")
                             + " alone")
    digest = defs[name]
    ok = results.check("sign-off parasitics", digest == source,
                       f"the sign-off run read {name}, the same layout as {def_file}" if digest == source else
                       f"the sign-off run read another layout than {def_file}: run the sign-off again")
    missing = [c for c in CORNERS if not os.path.isfile(os.path.join(signoff_dir, "parasitics", f"{c}.spef"))]
    return results.check("sign-off SPEF files", not missing,
                         "SS, TT and FF present" if not missing else f"missing {missing}") and ok


# ------------------------------------------------------------------------------
# Views against each other
# ------------------------------------------------------------------------------

def check_views(results, build, handoff, signoff_dir, scan_chains):
    paths = {
        "def": os.path.join(build, "final.def"),
        "lef": os.path.join(handoff, f"{DESIGN}.lef"),
        "netlist": os.path.join(handoff, f"{DESIGN}.v"),
        "pg netlist": os.path.join(handoff, f"{DESIGN}.pg.v"),
        "pin order": os.path.join(handoff, f"{DESIGN}.pins"),
    }
    for corner in CORNERS:
        for mode in MODES:
            paths[model_key(mode, corner)] = model_file(handoff, mode, corner)
        paths[f"SPEF {corner}"] = os.path.join(handoff, f"{DESIGN}_{corner}.spef")
    views = {}
    readers = {"def": read_def, "lef": read_lef, "netlist": read_netlist_ports,
               "pg netlist": read_netlist_ports, "pin order": read_pin_order}
    for key, path in paths.items():
        reader = readers.get(key) or (read_liberty if "model" in key else read_spef_ports)
        try:
            views[key] = reader(path)
        except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
            results.check(f"read {key}", False, f"{path}: {error}")
    if len(views) != len(paths):
        return None

    layout = views["def"]
    lef = views["lef"]
    width = layout["die"][2] - layout["die"][0]
    height = layout["die"][3] - layout["die"][1]

    # Names and directions
    signals = {}
    signals["DEF"] = {n: p["direction"].lower() for n, p in layout["pins"].items() if p["use"] not in SUPPLIES.values()}
    signals["LEF"] = {n: p["direction"] for n, p in lef["pins"].items() if p["use"] == "SIGNAL"}
    signals["netlist"] = views["netlist"][0]
    signals["pg netlist"] = {n: d for n, d in views["pg netlist"][0].items() if n not in SUPPLIES}
    signals["pin order"] = {r["name"]: r["direction"] for r in views["pin order"] if r["edge"] != "supply"}
    for corner in CORNERS:
        for mode in MODES:
            key = model_key(mode, corner)
            signals[key] = {n: (p["direction"] or "").lower() for n, p in views[key]["pins"].items()}
        signals[f"SPEF {corner}"] = views[f"SPEF {corner}"]
    reference = signals["DEF"]
    for key, ports in signals.items():
        if key == "DEF":
            continue
        missing = set(reference) - set(ports)
        extra = set(ports) - set(reference)
        turned = {n for n in set(reference) & set(ports) if reference[n] != ports[n]}
        results.check(f"pins, {key}", not (missing or extra or turned),
                      f"{len(ports)} signal pins, names and directions as in the routed DEF"
                      if not (missing or extra or turned) else
                      f"missing {sample(missing) or 'none'}, extra {sample(extra) or 'none'}, "
                      f"direction differs on {sample(turned) or 'none'}")

    supplies = {
        "DEF": {n: p["use"] for n, p in layout["pins"].items() if n in SUPPLIES},
        "LEF": {n: p["use"] for n, p in lef["pins"].items() if p["use"] != "SIGNAL"},
        "pg netlist": {n: SUPPLIES[n] for n, d in views["pg netlist"][0].items() if n in SUPPLIES and d == "inout"},
        "pin order": {r["name"]: SUPPLIES.get(r["name"]) for r in views["pin order"] if r["edge"] == "supply"},
    }
    for corner in CORNERS:
        for mode in MODES:
            pg = views[model_key(mode, corner)]["pg_pins"]
            supplies[model_key(mode, corner)] = {n: {"primary_power": "POWER", "primary_ground": "GROUND"}.get(t)
                                                 for n, t in pg.items()}
    bad = [k for k, v in supplies.items() if v != SUPPLIES]
    results.check("supply pins", not bad,
                  "VDD (power) and VSS (ground) in the DEF, LEF, netlist with supplies, pin order and models"
                  if not bad else f"wrong in {bad}: {[supplies[k] for k in bad]}")

    # Size and shapes
    size = lef["size"]
    results.check("LEF size", abs(size[0] - width) < GRID and abs(size[1] - height) < GRID
                  and lef["foreign"] == [DESIGN, "0", "0"],
                  f"{size[0]:.3f} x {size[1]:.3f} um against the die {width:.3f} x {height:.3f} um, "
                  f"origin {lef['foreign']}")

    faults = []
    for name, pin in lef["pins"].items():
        if pin["use"] == "SIGNAL":
            if len(pin["shapes"]) != 1:
                faults.append(f"{name} has {len(pin['shapes'])} shapes")
                continue
            shape = pin["shapes"][0]
            placed = layout["pins"].get(name)
            if not (placed and placed["location"] and placed["box"]):
                faults.append(f"{name} is not placed in the DEF")
                continue
            x, y = placed["location"]
            box = (x + placed["box"][0], y + placed["box"][1], x + placed["box"][2], y + placed["box"][3])
            if placed["layers"] != [shape[0]] or any(abs(a - b) > GRID for a, b in zip(box, shape[1])):
                faults.append(f"{name} differs from the DEF")
    results.check("pin shapes", not faults,
                  "every signal pin has one shape, placed as in the routed DEF" if not faults else sample(faults))

    misplaced = []
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL" or len(pin["shapes"]) != 1:
            continue
        layer, box = pin["shapes"][0]
        edge = touching_edge(box, width, height)
        if edge != wanted_edge(name):
            misplaced.append(f"{name} {edge}, not {wanted_edge(name)}")
        if layer not in SIGNAL_LAYERS:
            misplaced.append(f"{name} on {layer}")
    results.check("pin edges", not misplaced,
                  "enqueue west, descriptors east, advertisement and grant north, the rest south, on M1 to M7"
                  if not misplaced else f"{len(misplaced)} wrong, such as {sample(misplaced)}")

    order_faults = []
    for row in views["pin order"]:
        pin = lef["pins"].get(row["name"])
        if pin is None or not pin["shapes"]:
            order_faults.append(f"{row['name']} not in the LEF")
            continue
        shapes = pin["shapes"]
        if row["edge"] == "supply":
            match = [s for s in shapes if s[0] == row["layer"]
                     and abs((s[1][0] + s[1][2]) / 2 - row["offset"]) < 2 * GRID
                     and abs(s[1][2] - s[1][0] - row["width"]) < 2 * GRID]
            if not match:
                order_faults.append(f"{row['name']} at {row['offset']}")
            continue
        layer, box = shapes[0]
        edge = touching_edge(box, width, height)
        along = (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])
        if (row["edge"] != edge or row["layer"] != layer
                or abs((along[0] + along[1]) / 2 - row["offset"]) > 2 * GRID
                or abs(along[1] - along[0] - row["width"]) > 2 * GRID):
            order_faults.append(row["name"])
    by_edge = {}
    for row in views["pin order"]:
        by_edge.setdefault(row["edge"], []).append(row)
    for edge, rows in by_edge.items():
        if [r["index"] for r in rows] != list(range(1, len(rows) + 1)) or \
                [r["offset"] for r in rows] != sorted(r["offset"] for r in rows):
            order_faults.append(f"{edge} edge out of order")
    straps = sum(len(p["shapes"]) for p in lef["pins"].values() if p["use"] != "SIGNAL")
    if len(by_edge.get("supply", [])) != straps:
        order_faults.append(f"{len(by_edge.get('supply', []))} supply rows for {straps} straps")
    results.check("pin order", not order_faults,
                  f"{len(views['pin order'])} rows agree with the LEF in edge, order, layer, offset and width"
                  if not order_faults else sample(order_faults))

    # Obstructions
    die = (0.0, 0.0, width, height)
    obstructions = lef["obstructions"]
    open_layers = [layer for layer in CLOSED_LAYERS
                   if not any(overlap(box, die) > area(die) - 1e-6 for box in obstructions.get(layer, []))]
    others = sorted(set(obstructions) - set(CLOSED_LAYERS) - {SUPPLY_LAYER})
    results.check("obstructions M1 to M8", not open_layers and not others,
                  "each closed over the whole die, no other layer obstructed"
                  if not open_layers and not others else f"open: {open_layers}, other layers: {others}")

    straps = [box for pin in lef["pins"].values() if pin["use"] != "SIGNAL" for layer, box in pin["shapes"]]
    strap_layers = {layer for pin in lef["pins"].values() if pin["use"] != "SIGNAL" for layer, box in pin["shapes"]}
    top = obstructions.get(SUPPLY_LAYER, [])
    covered = sum(area(box) for box in top) + sum(area(box) for box in straps)
    clash = sum(overlap(a, b) for a in top for b in straps)
    results.check("obstructions M9", strap_layers == {SUPPLY_LAYER} and clash < 1e-6
                  and abs(covered - area(die)) < 1e-3,
                  f"{len(top)} rectangles and {len(straps)} supply straps tile the die, none overlapping"
                  if clash < 1e-6 and abs(covered - area(die)) < 1e-3 else
                  f"overlap {clash:.3f} um2, covered {covered:.3f} of {area(die):.3f} um2, strap layers {strap_layers}")

    # Netlists
    plain, plain_count, _ = views["netlist"]
    powered, powered_count, unpowered = views["pg netlist"]
    results.check("netlist supplies", not (set(SUPPLIES) & set(plain)) and not unpowered and powered_count >= plain_count,
                  f"plain netlist without supplies ({plain_count} instances), every one of {powered_count} "
                  f"instances with VDD and VSS in the other" if not unpowered else
                  f"{len(unpowered)} instances without supplies, such as {sample(unpowered)}")

    # Models
    die_area = width * height
    for key in (model_key(mode, corner) for mode in MODES for corner in CORNERS):
        model = views[key]
        clocks = {n: [kind for _, kind in model["pins"][n]["arcs"]] for n in CLOCKS if n in model["pins"]}
        no_tree = [n for n in CLOCKS if not {"min_clock_tree_path", "max_clock_tree_path"} <= set(clocks.get(n, []))]
        no_cap = [n for n, p in model["pins"].items() if p["capacitance"] is None]
        ok = (model["area"] is not None and abs(model["area"] - die_area) < 0.01
              and model["leakage"] is not None and model["leakage"] > 0 and not no_tree and not no_cap)
        results.check(f"{key} cell", ok,
                      f"area {model['area']:.1f} um2 (the die), leakage {model['leakage']:.4g}, "
                      f"capacitance on every pin, clock tree on clk and tclk" if ok else
                      f"area {model['area']}, leakage {model['leakage']}, no tree on {no_tree}, "
                      f"no capacitance on {sample(no_cap) or 'none'}")

    # Scan ports of the shift models. Each scan input is timed on the clock of
    # the first flop of its chain and each scan output on that of the last,
    # and scan_en is timed against both clocks.
    try:
        ends = chain_end_clocks(scan_chains)
    except (OSError, ValueError) as error:
        results.check("scan chain ends", False, str(error))
        ends = {}
    for corner in CORNERS:
        pins = views[model_key("shift", corner)]["pins"]
        wanted = {("scan_en", clock, kind) for clock in CLOCKS for kind in ("setup_rising", "hold_rising")}
        for chain, (first, last) in ends.items():
            wanted |= {(f"scan_in[{chain}]", first, "setup_rising"), (f"scan_in[{chain}]", first, "hold_rising"),
                       (f"scan_out[{chain}]", last, "rising_edge")}
        found = {(name, related, kind) for name, pin in pins.items() for related, kind in pin["arcs"]}
        missing = sorted(wanted - found)
        results.check(f"shift model {corner} scan", not missing,
                      f"scan_in setup and hold, scan_out clock to output on the chain's clock, "
                      f"scan_en to clk and tclk ({len(wanted)} arcs)" if not missing else
                      f"{len(missing)} arcs missing, such as {sample(f'{n} {k} to {c}' for n, c, k in missing)}")

    # Copies
    copies = [(os.path.join(handoff, f"{DESIGN}.gds"), os.path.join(build, "final.gds")),
              (os.path.join(handoff, f"{DESIGN}_scan_chains.txt"), scan_chains)]
    for corner in CORNERS:
        copies.append((os.path.join(handoff, f"{DESIGN}_{corner}.spef"),
                       os.path.join(signoff_dir, "parasitics", f"{corner}.spef")))
    for mode in ("func", "shift"):
        copies.append((os.path.join(handoff, f"{DESIGN}_{mode}.sdc"),
                       os.path.join(CONSTRAINTS_DIR, f"{DESIGN}_{mode}.sdc")))
    differ = []
    for copy, source in copies:
        try:
            if sha256(copy) != sha256(source):
                differ.append(os.path.basename(copy))
        except OSError as error:
            differ.append(str(error))
    results.check("copied views", not differ,
                  "GDS, scan chains, SPEF and SDC equal to the flow's and the sign-off's files"
                  if not differ else sample(differ))
    return views


# ------------------------------------------------------------------------------
# Models against the flat block
# ------------------------------------------------------------------------------

def write_wrapper(path, ports):
    """A top that holds the model alone, port for port."""
    buses = {}
    for name, direction in ports.items():
        base, _, bit = name.partition("[")
        buses.setdefault(base, [direction, []])
        if bit:
            buses[base][1].append(int(bit.rstrip("]")))
    lines = [f"module {DESIGN}_model_top ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        lines.append(f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits else ''}{base};")
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{b}({b})' for b in buses)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_session(timer, environment, log):
    command = shlex.split(timer) + ["flow/handoff_ports.tcl"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=dict(os.environ, **environment), stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            handle.write(f"\n{error}\n")
            return f"{command[0]}: {error}"
    with open(log) as handle:
        text = handle.read()
    errors = re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)
    if status != 0 or errors:
        return f"exit {status}, {errors[0] if errors else 'see ' + log}"
    return None


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                raise ValueError(f"unparsed line: {line.strip()}")
            values = []
            for word in words[2:]:
                try:
                    value = float(word)
                except ValueError:
                    value = math.inf
                values.append(value if math.isfinite(value) and abs(value) < 1e20 else math.inf)
            slacks[words[0]] = (words[1], values[0], values[1])
    return slacks


def sdc_ports(sdc_path, command):
    """Ports named by a command of the constraints as the timer wrote them back."""
    with open(sdc_path) as handle:
        text = handle.read().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if re.match(r"\s*" + command + r"\b", line):
            for group in re.findall(r"get_ports\s+\{([^}]*)\}", line):
                ports.update(group.split())
    return ports


def timing_tag(mode, corner):
    return corner if mode == "func" else f"{mode}_{corner}"


def run_corner(build, handoff, signoff_dir, mode, corner, timer, wrapper):
    """Both sessions of a mode at a corner; the first failure, or None."""
    work = os.path.join(handoff, "work")
    common = {"BUILD": build, "CORNER": corner, "MODE": mode, "SIGNOFF_DIR": signoff_dir,
              "PORT_SDC": os.path.join(CONSTRAINTS_DIR, f"{DESIGN}_{mode}.sdc"),
              "SPEF": os.path.join(signoff_dir, "parasitics", f"{corner}.spef")}
    for view, netlist in (("flat", os.path.join(handoff, f"{DESIGN}.v")), ("model", wrapper)):
        table = os.path.join(work, f"ports_{view}_{timing_tag(mode, corner)}.txt")
        if os.path.exists(table):
            os.remove(table)
        failure = run_session(timer, dict(common, VIEW=view, PORT_TABLE=table, PORT_NETLIST=netlist,
                                          PORT_MODEL=model_file(handoff, mode, corner)),
                              table.replace(".txt", ".log"))
        if failure:
            return f"{view}: {failure}"
    return None


def check_timing(results, handoff, mode, corner, failure):
    work = os.path.join(handoff, "work")
    tag = timing_tag(mode, corner)
    label = corner if mode == "func" else f"{mode} {corner}"
    if failure:
        return results.check(f"timing {label}", False, failure)
    tables = {}
    for view in ("flat", "model"):
        try:
            tables[view] = read_slacks(os.path.join(work, f"ports_{view}_{tag}.txt"))
        except (OSError, ValueError) as error:
            return results.check(f"timing {label}, {view}", False, str(error))

    with open(os.path.join(work, f"ports_flat_{tag}.log")) as handle:
        unmatched = re.findall(r"^Warning.*(?:not found|no valid objects).*$", handle.read(), re.M)
    results.check(f"timing {label}, constraints", not unmatched,
                  f"every line of the {'functional' if mode == 'func' else mode} constraints matches the flat block"
                  if not unmatched else unmatched[0])

    written = os.path.join(work, f"ports_flat_{tag}.txt.sdc")
    bounded = sdc_ports(written, "set_(max|min)_delay")
    constant = sdc_ports(written, "set_case_analysis")
    flat, model = tables["flat"], tables["model"]
    rows = []
    faults = []
    high = (-math.inf, "none")
    low = (math.inf, "none")
    compared = 0
    untimed = set()
    for name in sorted(flat):
        if name in CLOCKS:
            continue
        if name not in model:
            faults.append(f"{name} missing from the model")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            a, b = flat[name][index], model[name][index]
            if name in constant:
                verdict = "constant"
            elif name in bounded:
                # A path delay that ignores clock latency cannot be carried by a
                # model, whose arcs count from the clock pin. Only its presence
                # is held: a setup arc and no hold arc, as in the constraints.
                verdict = "bounded"
                if math.isfinite(a) != math.isfinite(b):
                    faults.append(f"{name} {check} {'missing' if math.isfinite(a) else 'extra'} in the model")
                    verdict = "FAIL"
            elif math.isinf(a) and math.isinf(b):
                verdict = "none"
                untimed.add(name)
            elif math.isinf(a) != math.isinf(b):
                faults.append(f"{name} {check} {'missing' if math.isfinite(a) else 'extra'} in the model")
                verdict = "FAIL"
            else:
                compared += 1
                difference = b - a
                high = max(high, (difference, f"{name} {check}"))
                low = min(low, (difference, f"{name} {check}"))
                verdict = "ok" if -PESSIMISM_PS <= difference <= OPTIMISM_PS else "FAIL"
                if verdict == "FAIL":
                    faults.append(f"{name} {check} {difference:+.2f} ps")
            rows.append((name, check, a, b, verdict))

    with open(os.path.join(handoff, "checks", f"ports_{tag}.txt"), "w") as handle:
        handle.write(f"# {label}: port slacks of the flat block and of the model, ps\n")
        handle.write(f"{'port':<18} {'check':<6} {'flat':>10} {'model':>10} {'model-flat':>10}  verdict\n")
        for name, check, a, b, verdict in rows:
            difference = b - a if math.isfinite(a) and math.isfinite(b) else math.nan
            handle.write(f"{name:<18} {check:<6} {a:>10.2f} {b:>10.2f} {difference:>10.2f}  {verdict}\n")

    if faults or not compared:
        return results.check(f"timing {label}, model", False,
                             f"{len(faults)} faults, such as {sample(faults)}" if faults else "nothing compared")
    return results.check(f"timing {label}, model", True,
                         f"{compared} port checks within +{OPTIMISM_PS} and -{PESSIMISM_PS} ps of the flat "
                         f"block, from {low[0]:+.2f} ({low[1]}) to {high[0]:+.2f} ps ({high[1]}); "
                         f"bounded by a path delay: {sample(bounded) or 'none'}; "
                         f"held constant: {sample(constant) or 'none'}; "
                         f"untimed in both views: {sample(untimed) or 'none'}")


# ------------------------------------------------------------------------------
# Port windows of the boundary note
# ------------------------------------------------------------------------------

# The rows of the note's window table, each the tightest port of its group.
WINDOW_ROWS = (
    ("``enq_*`` inputs", "input", lambda p: p.startswith("enq_")),
    ("``gnt_*`` inputs", "input", lambda p: p.startswith("gnt_")),
    ("``time_gray``", "input", lambda p: p.startswith("time_gray")),
    ("``scan_in[0]`` to ``[22]``", "input", lambda p: p.startswith("scan_in[") and p != f"scan_in[{TIMER_CHAIN}]"),
    (f"``scan_in[{TIMER_CHAIN}]``", "input", lambda p: p == f"scan_in[{TIMER_CHAIN}]"),
    ("``enq_ready``", "output", lambda p: p == "enq_ready"),
    ("``adv_*``", "output", lambda p: p.startswith("adv_")),
    ("``desc_*``", "output", lambda p: p.startswith("desc_")),
    ("``scan_out[0]`` to ``[22]``", "output",
     lambda p: p.startswith("scan_out[") and p != f"scan_out[{TIMER_CHAIN}]"),
    (f"``scan_out[{TIMER_CHAIN}]``", "output", lambda p: p == f"scan_out[{TIMER_CHAIN}]"),
)
# The note gives each window to 0.1 ps, from slacks rounded to 0.01 ps.
WINDOW_TOLERANCE_PS = 0.06


def read_port_budgets(sdc_path):
    """Clock periods and uncertainties, and each port's clock and -max delay,
    from the constraints as the timer wrote them back."""
    with open(sdc_path) as handle:
        text = handle.read().replace("\\\n", " ")
    clocks = {}
    for name, period in re.findall(r"^create_clock -name (\S+) -period ([0-9.]+)", text, re.M):
        clocks[name] = {"period": float(period)}
    for kind, value, name in re.findall(r"^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$", text, re.M):
        clocks.setdefault(name, {})[kind] = float(value)
    budgets = {}
    for direction, value, clock, ports in re.findall(
            r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -max .*?"
            r"\[get_ports \{([^}]*)\}\]", text, re.M):
        for port in ports.split():
            budgets[port] = (direction, clock, float(value))
    for name, clock in clocks.items():
        if set(clock) != {"period", "setup", "hold"}:
            raise ValueError(f"clock {name} lacks a period or an uncertainty in {sdc_path}")
    if not budgets:
        raise ValueError(f"no -max port delay in {sdc_path}")
    return clocks, budgets


def chain_end_clocks(path):
    """Clock of the first and of the last flop of each chain, from the chain
    order of the build."""
    ends = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 6 or not fields[0].isdigit() or fields[2] not in CLOCKS:
                raise ValueError(f"unparsed line of {path}: {line.strip()}")
            chain, clock = int(fields[0]), fields[2]
            first, _ = ends.get(chain, (clock, clock))
            ends[chain] = (first, clock)
    if sorted(ends) != list(range(SCAN_CHAINS)):
        raise ValueError(f"{path} holds chains {sorted(ends)}, not 0 to {SCAN_CHAINS - 1}")
    return ends


def port_windows(handoff):
    """Latest arrival or valid time at SS and hold time or earliest change at
    FF of each row, in ps from the clock edge at the block's pin."""
    work = os.path.join(handoff, "work")
    clocks, budgets = read_port_budgets(os.path.join(work, "ports_flat_SS.txt.sdc"))
    slow = read_slacks(os.path.join(work, "ports_flat_SS.txt"))
    fast = read_slacks(os.path.join(work, "ports_flat_FF.txt"))
    windows = {}
    for label, direction, member in WINDOW_ROWS:
        ports = [p for p in budgets if member(p) and budgets[p][0] == direction]
        if not ports:
            raise ValueError(f"no constrained port for the row {label}")
        clock_names = sorted({budgets[p][1] for p in ports})
        if len(clock_names) != 1:
            raise ValueError(f"row {label} mixes clocks {clock_names}")
        clock = clocks[clock_names[0]]
        latest, early = [], []
        for port in ports:
            if port not in slow or port not in fast:
                raise ValueError(f"{port} missing from the flat port slacks")
            setup, hold = slow[port][1], fast[port][2]
            if not (math.isfinite(setup) and math.isfinite(hold)):
                raise ValueError(f"{port} has no finite setup slack at SS or hold slack at FF")
            if direction == "input":
                latest.append(budgets[port][2] + setup)
                early.append(-hold)
            else:
                latest.append(clock["period"] - clock["setup"] - budgets[port][2] - setup)
                early.append(hold + clock["hold"])
        if direction == "input":
            windows[label] = (min(latest), max(early), clock_names[0])
        else:
            windows[label] = (max(latest), min(early), clock_names[0])
    return windows


def simple_tables(path):
    """Each simple table of a reStructuredText file as its header cells and
    rows, with continuation lines joined to their row."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    tables = []
    for first, second, third in zip(rules, rules[1:], rules[2:]):
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[first])]

        def cells(line):
            padded = line.ljust(spans[-1][1] + 40)
            bounds = [start for start, _ in spans] + [len(padded)]
            return [padded[bounds[k]:bounds[k + 1]].strip() for k in range(len(spans))]

        header = [""] * len(spans)
        for line in lines[first + 1:second]:
            header = [f"{a} {b}".strip() for a, b in zip(header, cells(line))]
        rows = []
        for line in lines[second + 1:third]:
            row = cells(line)
            if row[0] or not rows:
                rows.append(row)
            else:
                rows[-1] = [f"{a} {b}".strip() for a, b in zip(rows[-1], row)]
        tables.append((header, rows))
    return tables


def read_window_table(path, release_name):
    """The rows of the note's window table in the two columns of a release."""
    wanted = (f"{release_name} latest, SS", f"{release_name} hold or change, FF")
    found = [(header, rows) for header, rows in simple_tables(path) if all(name in header for name in wanted)]
    if not found:
        raise ValueError(f"no window table with the columns of release {release_name} in {path}")
    if len(found) > 1:
        raise ValueError(f"{len(found)} window tables with the columns of release {release_name} in {path}")
    header, rows = found[0]
    columns = [header.index(name) for name in wanted]
    table = {}
    for row in rows:
        values = []
        for column in columns:
            match = re.fullmatch(r"(-?[0-9,]+\.[0-9]) ps (?:arrival|hold|valid|change)", row[column])
            if not match:
                raise ValueError(f"unparsed cell '{row[column]}' in the row {row[0]}")
            values.append(float(match.group(1).replace(",", "")))
        table[row[0]] = (values[0], values[1], row[1])
    return table


def check_boundary(results, handoff, release_name):
    """The note's windows of this release against the flat block's slacks."""
    note = os.path.join(handoff, f"{DESIGN}_boundary.txt")
    if not release_name:
        return results.check("boundary windows", False, "no release named for the note's columns")
    try:
        table = read_window_table(note, release_name)
        windows = port_windows(handoff)
    except (OSError, ValueError, KeyError) as error:
        return results.check("boundary windows", False, str(error))
    faults = []
    for label, (latest, early, clock) in windows.items():
        if label not in table:
            faults.append(f"no row {label}")
            continue
        noted = table[label]
        for name, have, want in (("latest", noted[0], latest), ("early", noted[1], early)):
            if abs(have - want) > WINDOW_TOLERANCE_PS:
                faults.append(f"{label} {name} {have:.1f} ps in the note, {want:.2f} ps in the build")
        if noted[2] != clock:
            faults.append(f"{label} on {noted[2]} in the note, {clock} in the constraints")
    faults += [f"row {label} in the note has no port group" for label in table if label not in windows]
    return results.check("boundary windows", not faults,
                         f"{len(windows)} rows of release {release_name} in {note} equal to the flat block "
                         f"within {WINDOW_TOLERANCE_PS} ps" if not faults
                         else f"{len(faults)} faults, such as {sample(faults)}")


def print_windows(handoff, release_name):
    """The rows of the note's window table for this build, to copy into the
    integration notes."""
    windows = port_windows(handoff)
    print(f"# port windows of {handoff} for release {release_name}, ps")
    print(f"{'row':<32} {'clock':<5} {'latest, SS':>12} {'hold or change, FF':>20}")
    for label, (latest, early, clock) in windows.items():
        print(f"{label:<32} {clock:<5} {latest:>12,.1f} {early:>20,.1f}")


# ------------------------------------------------------------------------------
# Drop-in for an earlier release
# ------------------------------------------------------------------------------

DROP_IN_FILES = {f"{DESIGN}.lef": "LEF", f"{DESIGN}.pins": "pin order"}
WINDOW_NAMES = ("latest, SS", "hold or change, FF")
TIGHTER_COLUMNS = ["Ports", "Window", "Tighter by", "Reason"]


def read_drop_in(path):
    """Release name and sha256 of its abstract and pin order, from the
    committed data file. Any other line is an error."""
    release = None
    digests = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if len(words) == 2 and key == "release" and release is None \
                    and re.fullmatch(r"[0-9]+(\.[0-9]+)+", words[1]):
                release = words[1]
            elif len(words) == 2 and key in DROP_IN_FILES and key not in digests \
                    and re.fullmatch(r"[0-9a-f]{64}", words[1]):
                digests[key] = words[1]
            else:
                raise ValueError(f"{path}, line {number}: unparsed or repeated: {line.strip()}")
    missing = sorted(set(DROP_IN_FILES) - set(digests)) + ([] if release else ["release"])
    if missing:
        raise ValueError(f"{path} has no line for {', '.join(missing)}")
    return release, digests


def read_tighter_windows(path):
    """Windows that the note lists as tighter than the earlier release, by port
    group and window, each with its amount and reason."""
    found = []
    for header, rows in simple_tables(path):
        if header == TIGHTER_COLUMNS:
            found.append(rows)
        elif any(cell.startswith("Tighter") for cell in header):
            raise ValueError(f"table of tighter windows with the columns {header}, not {TIGHTER_COLUMNS}")
    if len(found) > 1:
        raise ValueError(f"{len(found)} tables of tighter windows in {path}")
    listed = {}
    for row in (found[0] if found else []):
        label, window, amount, reason = row
        match = re.fullmatch(r"([0-9]+\.[0-9]) ps", amount)
        if window not in WINDOW_NAMES or not match or not re.search(r"[A-Za-z]{2}", reason):
            raise ValueError(f"unparsed row of tighter windows: {' | '.join(row)}")
        if (label, window) in listed:
            raise ValueError(f"{label} {window} listed twice as tighter")
        listed[(label, window)] = (float(match.group(1)), reason)
    return listed


def check_drop_in_views(results, handoff, drop_in):
    """The abstract and pin order byte for byte those of the earlier release.
    Gives that release's name, or None when the data file cannot be read."""
    try:
        release, digests = read_drop_in(drop_in)
    except (OSError, ValueError) as error:
        results.check("drop-in views", False, str(error))
        return None
    for name, digest in digests.items():
        path = os.path.join(handoff, name)
        try:
            have = sha256(path)
        except OSError as error:
            results.check(f"release {release} {DROP_IN_FILES[name]}", False, str(error))
            continue
        results.check(f"release {release} {DROP_IN_FILES[name]}", have == digest,
                      f"{path} has the sha256 of release {release} in {drop_in}" if have == digest else
                      f"{path} has sha256 {have}, release {release} {digest} ({drop_in})")
    return release


def check_drop_in_windows(results, handoff, release, release_name):
    """Each window of the flat block no tighter than the earlier release's
    column of the note, unless the note lists it with its amount and reason."""
    name = f"windows against {release}"
    note = os.path.join(handoff, f"{DESIGN}_boundary.txt")
    try:
        before = read_window_table(note, release)
        after = port_windows(handoff)
        listed = read_tighter_windows(note)
    except (OSError, ValueError, KeyError) as error:
        return results.check(name, False, str(error))

    # Compared as the note prints them, to 0.1 ps
    build = release_name or "build"
    results.note(f"      {'ports':<24} {'window':<18} {release:>9} {build:>9} {build + '-' + release:>8}  tighter")
    faults = []
    tighter = 0
    for label, direction, _ in WINDOW_ROWS:
        if label not in before:
            faults.append(f"no row {label} in the columns of release {release}")
            continue
        old_latest, old_early, old_clock = before[label]
        new_latest, new_early, new_clock = after[label]
        # A row whose clock changed must list both of its windows with a reason.
        if old_clock != new_clock and not all((label, window) in listed for window in WINDOW_NAMES):
            faults.append(f"{label} on {new_clock}, release {release} on {old_clock}")
        for window, old, new in ((WINDOW_NAMES[0], old_latest, new_latest), (WINDOW_NAMES[1], old_early, new_early)):
            difference = round(float(f"{new:.1f}") - old, 1) + 0.0
            # A later input arrival or output change gives the top more room,
            # a later hold or output valid time less.
            later_is_tighter = (direction == "input") == (window != WINDOW_NAMES[0])
            amount = difference if later_is_tighter else -difference
            entry = listed.pop((label, window), None)
            if amount > 0.05 and entry is None:
                verdict = f"yes, {amount:.1f} ps, not listed"
                faults.append(f"{label} {window} {amount:.1f} ps tighter, not listed")
            elif amount > 0.05 and abs(entry[0] - amount) > 0.05:
                verdict = f"yes, {amount:.1f} ps, listed as {entry[0]:.1f} ps"
                faults.append(f"{label} {window} {amount:.1f} ps tighter, listed as {entry[0]:.1f} ps")
            elif amount > 0.05:
                verdict = f"yes, {amount:.1f} ps, listed"
                tighter += 1
            elif entry is not None:
                verdict = f"no, listed as {entry[0]:.1f} ps"
                faults.append(f"{label} {window} listed as tighter, is not")
            else:
                verdict = "no"
            results.note(f"      {label.replace('``', ''):<24} {window:<18} {old:>9,.1f} {new:>9,.1f} "
                         f"{difference:>+8.1f}  {verdict}")
    faults += [f"listed row {label} {window} names no port group" for label, window in listed]
    return results.check(name, not faults,
                         f"{2 * len(WINDOW_ROWS)} windows of {len(WINDOW_ROWS)} rows, "
                         + (f"{tighter} tighter than release {release}, each listed with its amount and reason"
                            if tighter else f"none tighter than release {release}") if not faults
                         else f"{len(faults)} faults, such as {sample(faults)}")


# ------------------------------------------------------------------------------
# Pins against release 1.0
# ------------------------------------------------------------------------------

def def_pin_statements(path):
    """The PINS section of a DEF, one statement a pin, by pin name."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("no PINS section")
    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"unparsed pin statement: {' '.join(words[:6])}")
        # A pin that the floorplan fixes from a file of pin places is at the
        # same place as one that it placed, so the status word is left out,
        # and so is the name of the net inside, which a new layout may change.
        words = ["PLACED" if word == "FIXED" else word for word in words]
        if "NET" in words[2:]:
            at = words.index("NET", 2)
            words[at + 1:at + 2] = ["net"]
        pins.setdefault(words[1], []).append(" ".join(words))
    if sum(len(v) for v in pins.values()) != int(section.group(1)):
        raise ValueError(f"{sum(len(v) for v in pins.values())} pin statements, the header says {section.group(1)}")
    return pins


def lef_pin_text(lef):
    return {name: (pin["direction"], pin["use"], sorted(pin["shapes"])) for name, pin in lef["pins"].items()}


def check_release(results, build, handoff, release):
    """Pins, abstract and pin order equal to those of the release."""
    release_build = os.path.dirname(os.path.normpath(release))
    pairs = {
        "LEF": (os.path.join(handoff, f"{DESIGN}.lef"), os.path.join(release, f"{DESIGN}.lef")),
        "pin order": (os.path.join(handoff, f"{DESIGN}.pins"), os.path.join(release, f"{DESIGN}.pins")),
        "DEF pins": (os.path.join(build, "final.def"), os.path.join(release_build, "final.def")),
    }
    if os.path.realpath(pairs["DEF pins"][0]) == os.path.realpath(pairs["DEF pins"][1]) \
            or os.path.realpath(handoff) == os.path.realpath(release):
        return results.check("release pins", False, f"{handoff} is the release itself, {release}")

    readers = {"LEF": lambda path: lef_pin_text(read_lef(path)),
               "pin order": read_pin_order, "DEF pins": def_pin_statements}
    for key, (path, reference) in pairs.items():
        try:
            new, old = readers[key](path), readers[key](reference)
            same_bytes = key == "DEF pins" or sha256(path) == sha256(reference)
        except (OSError, ValueError, KeyError, IndexError) as error:
            results.check(f"release {key}", False, str(error))
            continue
        if key == "pin order":
            pairs_differ = [(a, b) for a, b in zip(new, old) if a != b]
            differ = [f"{a['name']} ({a['edge']} {a['index']})" for a, b in pairs_differ]
            first = (f"{pairs_differ[0][0]['name']} at {pairs_differ[0][0]['layer']} {pairs_differ[0][0]['offset']} um, "
                     f"released {pairs_differ[0][1]['name']} at {pairs_differ[0][1]['layer']} "
                     f"{pairs_differ[0][1]['offset']} um") if pairs_differ else ""
            if len(new) != len(old):
                differ.append(f"{len(new)} rows, the release has {len(old)}")
        else:
            differ = sorted(name for name in set(new) | set(old) if new.get(name) != old.get(name))
            first = f"{differ[0]} is {new.get(differ[0])}, released {old.get(differ[0])}" if differ else ""
        if not differ and not same_bytes:
            differ = ["the file's text, with the same pins"]
        results.check(f"release {key}", not differ,
                      f"{len(new)} {'rows' if key == 'pin order' else 'pins'} identical to {reference}"
                      if not differ else f"{len(differ)} differ from {reference}, such as {sample(differ)}"
                      + (f"; {first}" if first else ""))

    try:
        lef, reference = read_lef(pairs["LEF"][0]), read_lef(pairs["LEF"][1])
    except (OSError, ValueError) as error:
        return results.check("release abstract", False, str(error))
    same = lef["size"] == reference["size"] and lef["foreign"] == reference["foreign"] \
        and lef["obstructions"] == reference["obstructions"]
    return results.check("release abstract", same,
                         f"size {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, origin and obstructions as released"
                         if same else f"size {lef['size']} against {reference['size']}, origin {lef['foreign']} "
                         f"against {reference['foreign']}, obstructions "
                         f"{'equal' if lef['obstructions'] == reference['obstructions'] else 'differ'}")


# ------------------------------------------------------------------------------
# Pin order along each edge against release 1.0
# ------------------------------------------------------------------------------

EDGES = ("west", "north", "east", "south")


def edge_sequences(rows):
    """Signal pin names along each edge, by position."""
    edges = {}
    for row in sorted(rows, key=lambda row: row["offset"]):
        if row["edge"] != "supply":
            edges.setdefault(row["edge"], []).append(row["name"])
    return edges


def check_edge_order(results, handoff, reference):
    """Each edge names the pins of the reference in its order. Positions,
    layers and widths are free, and are held to the build by the pin order
    and pin shapes checks."""
    pins = os.path.join(handoff, f"{DESIGN}.pins")
    if not reference:
        return results.check("edge order", False, "no pin order given to hold the edges to")
    if os.path.realpath(pins) == os.path.realpath(reference):
        return results.check("edge order", False, f"{pins} is the reference itself")
    try:
        new, old = edge_sequences(read_pin_order(pins)), edge_sequences(read_pin_order(reference))
    except (OSError, ValueError) as error:
        return results.check("edge order", False, str(error))
    if not old:
        return results.check("edge order", False, f"no signal pin in {reference}")

    faults = []
    for edge in list(EDGES) + sorted((set(new) | set(old)) - set(EDGES)):
        have, want = new.get(edge, []), old.get(edge, [])
        if have == want:
            continue
        missing = sorted(set(want) - set(have))
        extra = sorted(set(have) - set(want))
        if missing:
            faults.append(f"{edge} edge misses {sample(missing)}")
        if extra:
            faults.append(f"{edge} edge also holds {sample(extra)}")
        if missing or extra:
            continue
        moved = [k for k, (a, b) in enumerate(zip(have, want)) if a != b]
        if not moved:
            faults.append(f"{edge} edge has {len(have)} rows, the reference {len(want)}")
            continue
        first = moved[0]
        faults.append(f"{edge} edge, {len(moved)} of {len(want)} places differ, first place {first + 1} "
                      f"holds {have[first]}, the reference {want[first]}")
    counts = ", ".join(f"{edge} {len(new[edge])}" for edge in EDGES if edge in new)
    return results.check("edge order", not faults,
                         f"{counts} pins along their edges in the order of {reference}" if not faults
                         else f"against {reference}: {'; '.join(faults)}")


# ------------------------------------------------------------------------------
# Harness top
# ------------------------------------------------------------------------------

def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s+((?:setup|hold) (?:WNS|TNS), [\w, ]+?)\s+(-?[0-9.]+) ps(?:\s+->\s+(-?[0-9.]+) ps)?$",
                             line.rstrip())
            if match:
                figures[match.group(1)] = float(match.group(3) or match.group(2))
            match = re.match(r"\s+cells added: (\d+)", line)
            if match:
                figures["cells added"] = int(match.group(1))
    return figures


def check_harness(results, harness):
    """Setup at SS and hold at FF of the repaired top, each read alone."""
    pins = ("block inputs", "block outputs")
    wanted = {"hold_repair.rpt": ("hold WNS, FF", "cells added"),
              "corner_SS.rpt": ("setup WNS, SS", "setup TNS, SS", "hold WNS, SS")
              + tuple(f"setup WNS, SS, {p}" for p in pins),
              "corner_FF.rpt": ("hold WNS, FF", "hold TNS, FF", "setup WNS, FF")
              + tuple(f"hold WNS, FF, {p}" for p in pins)}
    figures = {}
    for name, keys in wanted.items():
        path = os.path.join(harness, name)
        try:
            found = read_figures(path)
        except OSError as error:
            results.check(f"harness {name}", False, str(error))
            continue
        missing = [key for key in keys if key not in found]
        if missing:
            results.check(f"harness {name}", False, f"no line for {sample(missing)}")
            continue
        figures[name] = found
    if len(figures) != len(wanted):
        return False
    repair = figures["hold_repair.rpt"]
    slow, fast = figures["corner_SS.rpt"], figures["corner_FF.rpt"]
    results.note(f"      harness repair               {repair['cells added']} cells added at FF, "
                 f"hold WNS after repair {repair['hold WNS, FF']:+.1f} ps")
    results.check("harness hold FF", min(fast[key] for key in wanted["corner_FF.rpt"] if "WNS" in key) >= 0,
                  f"hold WNS {fast['hold WNS, FF']:+.1f} ps, TNS {fast['hold TNS, FF']:.1f} ps, "
                  f"into the blocks {fast['hold WNS, FF, block inputs']:+.1f} ps, out of them "
                  f"{fast['hold WNS, FF, block outputs']:+.1f} ps, setup WNS {fast['setup WNS, FF']:+.1f} ps, FF alone")
    return results.check("harness setup SS", min(slow[key] for key in wanted["corner_SS.rpt"] if "setup WNS" in key) >= 0,
                         f"setup WNS {slow['setup WNS, SS']:+.1f} ps, TNS {slow['setup TNS, SS']:.1f} ps, "
                         f"into the blocks {slow['setup WNS, SS, block inputs']:+.1f} ps, out of them "
                         f"{slow['setup WNS, SS, block outputs']:+.1f} ps, hold WNS {slow['hold WNS, SS']:+.1f} ps, SS alone")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the pifo block against each other.")
    parser.add_argument("step", choices=("parasitics", "views", "release", "edges", "harness", "boundary", "windows",
                                         "drop-in"))
    parser.add_argument("--build", default="build/pifo")
    parser.add_argument("--handoff", help="default BUILD/handoff")
    parser.add_argument("--signoff", default=f"build/signoff/{DESIGN}", help="folder of the sign-off run")
    parser.add_argument("--scan-chains", help="chain order of the build, default BUILD/scan_chains.txt")
    parser.add_argument("--release", help="views of the release whose pins these must keep")
    parser.add_argument("--edge-order", help="pin order whose sequence along each edge these pins must keep")
    parser.add_argument("--release-name", help="release whose columns of the boundary note describe this build")
    parser.add_argument("--drop-in", help="data file of the release that this build replaces in its footprint: "
                        "sha256 of its LEF and pin order, whose windows the note also holds")
    parser.add_argument("--constraints", default="constraints",
                        help="folder of the build's SDC by mode, which the views copy and the timing reads")
    parser.add_argument("--own-windows", action="store_true",
                        help="the build's windows are those of its own period: the drop-in release's abstract and "
                        "pin order are checked, its windows are not")
    parser.add_argument("--frozen-start", help="routed DEF that an ECO's sign-off also reads as its [frozen] start")
    parser.add_argument("--harness", help="folder of the harness top, for the harness step")
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit", help="timer command that runs a Tcl file")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--jobs", type=int, default=2, help="timer sessions at once")
    parser.add_argument("--report", help="file for the verdict lines")
    arguments = parser.parse_args()
    global CONSTRAINTS_DIR
    CONSTRAINTS_DIR = arguments.constraints
    handoff = arguments.handoff or os.path.join(arguments.build, "handoff")
    scan_chains = arguments.scan_chains or os.path.join(arguments.build, "scan_chains.txt")

    if arguments.step == "windows":
        try:
            print_windows(handoff, arguments.release_name or "unnamed")
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  windows {error}")
            return 1
        return 0
    if arguments.step == "harness":
        if not arguments.harness:
            parser.error("the harness step needs --harness")
        report = arguments.report or os.path.join(arguments.harness, "hold.txt")
    else:
        os.makedirs(os.path.join(handoff, "checks"), exist_ok=True)
        os.makedirs(os.path.join(handoff, "work"), exist_ok=True)
        report = arguments.report or os.path.join(handoff, "checks", f"{arguments.step}.txt")
    with open(report, "w") as log:
        results = Results(log)
        if arguments.step == "parasitics":
            check_parasitics(results, os.path.join(arguments.build, "final.def"), arguments.signoff,
                             arguments.frozen_start)
        elif arguments.step == "harness":
            check_harness(results, arguments.harness)
        elif arguments.step == "boundary":
            check_boundary(results, handoff, arguments.release_name)
        elif arguments.step == "release":
            if not arguments.release:
                results.check("release pins", False, "no --release folder given")
            else:
                check_release(results, arguments.build, handoff, arguments.release)
        elif arguments.step == "edges":
            check_edge_order(results, handoff, arguments.edge_order)
        elif arguments.step == "drop-in":
            if not arguments.drop_in:
                results.check("drop-in views", False, "no --drop-in file given")
            else:
                release = check_drop_in_views(results, handoff, arguments.drop_in)
                if release and not arguments.own_windows:
                    check_drop_in_windows(results, handoff, release, arguments.release_name)
        else:
            views = check_views(results, arguments.build, handoff, arguments.signoff, scan_chains)
            if arguments.release:
                check_release(results, arguments.build, handoff, arguments.release)
            if arguments.edge_order:
                check_edge_order(results, handoff, arguments.edge_order)
            drop_in = check_drop_in_views(results, handoff, arguments.drop_in) if arguments.drop_in else None
            corners = [c for c in arguments.corners.split(",") if c]
            modes = [m for m in arguments.modes.split(",") if m]
            unknown = (set(corners) - set(CORNERS)) | (set(modes) - set(MODES))
            if unknown or not corners or not modes:
                results.check("corners and modes", False, f"unknown or none: {sorted(unknown)}")
            elif views is None:
                results.check("timing", False, "not run, the views could not be read")
            else:
                wrapper = os.path.join(handoff, "work", f"{DESIGN}_model_top.v")
                write_wrapper(wrapper, views["netlist"][0])
                cases = [(mode, corner) for mode in modes for corner in corners]
                with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                    failures = pool.map(lambda case: run_corner(arguments.build, handoff, arguments.signoff, *case,
                                                                arguments.timer, wrapper), cases)
                    for (mode, corner), failure in zip(cases, list(failures)):
                        check_timing(results, handoff, mode, corner, failure)
                check_boundary(results, handoff, arguments.release_name)
                if drop_in and not arguments.own_windows:
                    check_drop_in_windows(results, handoff, drop_in, arguments.release_name)
        verdict = f"{'FAIL' if results.failed else 'PASS'}  {results.failed} of {results.failed + results.passed} checks failed"
        results.note(verdict)
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
