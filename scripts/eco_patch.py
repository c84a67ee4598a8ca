#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py    Functional netlist patch of the routed block
# ==============================================================================

import argparse
import gzip
import hashlib
import os
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Sets of names are walked in the order of Python's string hash, which is
# drawn afresh for each process unless PYTHONHASHSEED fixes it. The placement
# of the new cells and with it the order of the rebuilt scan chains follow
# that walk, so the script runs itself again under a fixed seed, and the same
# inputs always give the same patch.
if os.environ.get("PYTHONHASHSEED") != "0":
    os.execve(sys.executable, [sys.executable] + sys.argv, dict(os.environ, PYTHONHASHSEED="0"))

# Random patterns take the low lanes of a signature. The high lanes hold
# patterns taken from differences that a check of the patch found.
RANDOM_WIDTH = 4096
FOUND_WIDTH = 2048
WIDTH = RANDOM_WIDTH + FOUND_WIDTH
MASK = (1 << WIDTH) - 1
ROUNDS = 1
# Nets whose signature is this close to a constant are rebuilt from the new
# netlist and never matched, because rare functions look alike at random.
MIN_WEIGHT = 12

CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
SCAN_PINS = {"SI", "SE"}


def fail(text):
    sys.exit(f"eco_patch: {text}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIB_TOKEN_RE = re.compile(
    r'\bcell\s*\(\s*"?([\w]+)"?\s*\)'
    r'|\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)'
    r'|\bdirection\s*:\s*(\w+)'
    r'|\bfunction\s*:\s*"([^"]*)"'
    r'|\b(ff|latch)\s*\('
    r'|\b(clock_gating_integrated_cell)\b'
    r'|\bstate_function\s*:\s*"([^"]*)"')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"}
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"function '{text}' names {sorted(unknown)}")
    arguments = ", ".join(inputs)
    return eval(f"lambda {arguments}: ({expression}) & MASK", {"MASK": MASK})


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        functions = {}
        for match in LIB_TOKEN_RE.finditer(text):
            cell_name, pin_name, direction, function, storage, gate, state = match.groups()
            if cell_name:
                cell = Cell(cell_name)
                functions = {}
                cells.setdefault(cell_name, cell)
                pin = None
            elif cell is None:
                continue
            elif pin_name:
                pin = pin_name
            elif direction and pin:
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = None
                    if pin in functions:
                        cell.outputs[pin] = functions[pin]
            elif function is not None and pin:
                functions[pin] = function
                if pin in cell.outputs:
                    cell.outputs[pin] = function
            elif storage:
                if cell.kind != "gate":
                    cell.kind = storage
            elif gate:
                cell.kind = "gate"
            elif state is not None:
                cell.kind = "gate"
    for cell in cells.values():
        if cell.kind != "logic":
            continue
        # Tie cells carry no function in the kit's Liberty.
        if re.match(r"^TIE(HI|LO)", cell.name):
            level = "1" if cell.name.startswith("TIEHI") else "0"
            cell.outputs = {pin: level for pin in cell.outputs}
        for pin, function in list(cell.outputs.items()):
            if function is None:
                cell.kind = "box"
                break
            cell.outputs[pin] = compile_function(function, cell.inputs)
    return cells


def read_macro_lef(path, cells):
    name = direction = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = Cell(name)
            cells[name].kind = "macro"
        elif words[0] == "PIN" and name:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and name:
            direction = words[1]
            if direction == "INPUT":
                cells[name].inputs.append(pin)
            elif direction == "OUTPUT":
                cells[name].outputs[pin] = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


# ------------------------------------------------------------------------------
# Verilog netlists
# ------------------------------------------------------------------------------

VERILOG_TOKEN_RE = re.compile(
    r"\\(\S+)"
    r"|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+)"
    r"|(\S)")


def odb_name(escaped):
    return escaped.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.port_bits = []
        self.ranges = {}
        self.cells = {}
        self.alias = {}
        self.declarations = []

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN_RE.finditer(text):
        escaped, based, word, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("id", odb_name(escaped)))
        elif based is not None:
            tokens.append(("const", based))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("mark", mark))
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> k) & 1}" for k in reversed(range(int(size)))]


def read_verilog(path, top):
    tokens = tokenize(Path(path).read_text())
    netlist = Netlist()
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("end", "")

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"{path}: expected {value or kind}, found '{token[1]}' at token {position}")
        position += 1
        return token[1]

    def read_range():
        take("mark", "[")
        high = int(take("num"))
        take("mark", ":")
        low = int(take("num"))
        take("mark", "]")
        return high, low

    def bits_of(name):
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{k}]" for k in range(high, low + step, step)]
        return [name]

    def expression():
        token = peek()
        if token == ("mark", "{"):
            take()
            bits = []
            while peek() != ("mark", "}"):
                bits.extend(expression())
                if peek() == ("mark", ","):
                    take()
            take()
            return bits
        if token[0] == "const":
            take()
            return constant_bits(token[1])
        name = take("id")
        if peek() == ("mark", "["):
            take()
            high = int(take("num"))
            if peek() == ("mark", ":"):
                take()
                low = int(take("num"))
                take("mark", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{k}]" for k in range(high, low + step, step)]
            take("mark", "]")
            return [f"{name}[{high}]"]
        return bits_of(name)

    while peek()[0] != "end":
        if peek() == ("id", "module") and peek(1) == ("id", top):
            break
        position += 1
    else:
        fail(f"{path}: no module {top}")
    take("id", "module")
    take("id", top)
    while take() != ";":
        pass

    while peek() != ("id", "endmodule"):
        if peek()[0] == "end":
            fail(f"{path}: module {top} has no end")
        word = take("id")
        if word in ("input", "output", "inout", "wire"):
            span = read_range() if peek() == ("mark", "[") else None
            while True:
                name = take("id")
                netlist.declarations.append((word, span, name))
                if span:
                    netlist.ranges[name] = span
                if word != "wire":
                    for bit in bits_of(name):
                        netlist.ports[bit] = word
                        netlist.port_bits.append(bit)
                if take("mark") == ";":
                    break
        elif word == "assign":
            left = expression()
            take("mark", "=")
            right = expression()
            take("mark", ";")
            if len(left) != len(right):
                fail(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.alias[target] = source
        else:
            master = word
            name = take("id")
            take("mark", "(")
            pins = {}
            while peek() != ("mark", ")"):
                take("mark", ".")
                pin = take("id")
                take("mark", "(")
                bits = expression() if peek() != ("mark", ")") else []
                take("mark", ")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                if peek() == ("mark", ","):
                    take()
            take("mark", ")")
            take("mark", ";")
            netlist.cells[name] = (master, pins)
    return netlist


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Design:
    """One netlist with its drivers, loads and cell kinds."""

    def __init__(self, netlist, library, label):
        self.label = label
        self.netlist = netlist
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for port in netlist.port_bits:
            if netlist.ports[port] == "input":
                self.driver[netlist.net(port)] = ("port", port)
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                fail(f"{label}: no library cell {master} for {name}")
            connected = {}
            for pin, bit in pins.items():
                net = netlist.net(bit)
                connected[pin] = net
                if pin in cell.outputs:
                    if net in self.driver and not net.startswith("1'b"):
                        fail(f"{label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.cells[name] = (master, cell, connected)
        for port in netlist.port_bits:
            if netlist.ports[port] == "output":
                self.loads[netlist.net(port)].append(("port", port))

    def kind(self, name):
        return self.cells[name][1].kind

    def registers(self):
        return {name for name, (_, cell, _) in self.cells.items() if cell.kind == "ff"}

    def gates(self):
        return {name for name, (_, cell, _) in self.cells.items() if cell.kind == "gate"}

    def macros(self):
        return {name for name, (_, cell, _) in self.cells.items() if cell.kind == "macro"}


def is_repeater(master):
    return re.match(r"^(BUF|INV|CKINV|HB)", master) is not None


def inverts(master):
    return re.match(r"^(INV|CKINV)", master) is not None


def clock_root(design, net):
    """Clock gate or port behind a clock pin, through buffers and inverters."""
    inversions = 0
    for _ in range(64):
        source = design.driver.get(net)
        if source is None:
            return None, inversions
        name, pin = source
        if name == "port":
            return pin, inversions
        master, cell, connected = design.cells[name]
        if cell.kind == "gate":
            return name, inversions
        if not is_repeater(master):
            return None, inversions
        inversions += inverts(master)
        net = connected.get("A")
    return None, inversions


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------

BIT_INDEX_RE = re.compile(r"\\?\[(\d+)\\?\][^\[]*$")


def hashed(*parts):
    digest = hashlib.blake2b("\0".join(parts).encode(), digest_size=16).digest()
    return random.Random(int.from_bytes(digest, "little")).getrandbits(RANDOM_WIDTH)


def sparse(*parts):
    value = (1 << RANDOM_WIDTH) - 1
    for round_number in range(3):
        value &= hashed(*parts, f"sparse{round_number}")
    return value


PART = RANDOM_WIDTH // 4
PARTS = [((1 << PART) - 1) << (PART * k) for k in range(4)]


def free_value(seed, key, bit_name):
    """Uniform, bit-correlated, noisy bit-correlated and biased patterns.

    In the second and third quarter every bus bit of one index takes the same
    value, so that comparisons of two buses come true often enough to be seen.
    """
    uniform = hashed(seed, key)
    match = BIT_INDEX_RE.search(bit_name)
    index = match.group(1) if match else None
    if index is None:
        correlated = uniform
    else:
        correlated = hashed(seed, "index", index)
    noisy = correlated ^ sparse(seed, key)
    low = sparse(seed, key, "low")
    biased = (low & ((1 << (PART // 2)) - 1) << (PART * 3)) | (~low & ((1 << (PART // 2)) - 1) << (PART * 3 + PART // 2))
    return (uniform & PARTS[0]) | (correlated & PARTS[1]) | (noisy & PARTS[2]) | (biased & PARTS[3])


def signatures(design, constants, seed, found):
    """Simulation values of every net, and the values given to each leaf."""
    value = {}
    leaves = {}

    def leaf(net, key, bit_name):
        key = key.replace("\\", "")
        leaves[key] = free_value(seed, key, bit_name) | (found.get(key, 0) << RANDOM_WIDTH)
        value[net] = leaves[key]

    for net, (name, pin) in design.driver.items():
        if name == "port" and pin in constants:
            value[net] = MASK if constants[pin] else 0
        elif name == "port":
            leaf(net, f"port:{pin}", pin)
        else:
            master, cell, connected = design.cells[name]
            if cell.kind == "ff":
                leaf(net, f"register:{name}", name)
                if pin != "Q":
                    value[net] = ~value[net] & MASK
            elif cell.kind in ("macro", "latch", "box"):
                leaf(net, f"output:{name}/{pin}", pin)
            elif cell.kind == "gate":
                value[net] = hashed(seed, "clock", name)
    value["1'b0"] = 0
    value["1'b1"] = MASK

    order = []
    state = {}
    for start in design.driver:
        if start in value:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in value:
                continue
            name, pin = design.driver[net]
            master, cell, connected = design.cells[name]
            if expanded:
                if state.get(name) != "done":
                    inputs = [value.get(connected.get(port), 0) for port in cell.inputs]
                    for output, function in cell.outputs.items():
                        if output in connected:
                            value[connected[output]] = function(*inputs)
                    state[name] = "done"
                continue
            if state.get(name) == "open":
                fail(f"{design.label}: combinational loop through {name}")
            state[name] = "open"
            stack.append((net, True))
            for port in cell.inputs:
                source = connected.get(port)
                if source is None or source in value:
                    continue
                if source not in design.driver:
                    fail(f"{design.label}: net {source} has no driver")
                stack.append((source, False))
    return value, leaves


# ------------------------------------------------------------------------------
# Layout positions
# ------------------------------------------------------------------------------

def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components, re.M):
        places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if place:
            pins[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(value) / units for value in area.groups())
    return places, pins, die


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ------------------------------------------------------------------------------
# Settings and chains
# ------------------------------------------------------------------------------

def read_settings(path):
    text = Path(path).read_text()
    settings = {}
    for name in ("scan_chain_count", "scan_chain_max", "scan_timer_chain", "scan_clock",
                 "scan_timer_clock", "scan_inverter", "scan_in_pattern", "scan_out_pattern"):
        match = re.search(rf"^set\s+{name}\s+(\S+)", text, re.M)
        if not match:
            fail(f"{path} sets no {name}")
        settings[name] = match.group(1)
    match = re.search(r"^set\s+scan_swap_map\s+\{([^}]*)\}", text, re.M)
    if not match:
        fail(f"{path} sets no scan_swap_map")
    words = match.group(1).split()
    settings["scan_swap_map"] = dict(zip(words[0::2], words[1::2]))
    for name in ("scan_chain_count", "scan_chain_max", "scan_timer_chain"):
        settings[name] = int(settings[name])
    return settings


CHAIN_RE = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def read_chains(path):
    chains = {}
    clocks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        row = CHAIN_RE.match(line)
        if not row:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        chain, position, clock = int(row.group(1)), int(row.group(2)), row.group(3)
        members = chains.setdefault(chain, [])
        if position != len(members):
            fail(f"{path}:{number}: position {position} out of order")
        members.append(row.group(6))
        clocks[chain] = clock
    return chains, clocks


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

class Patch:
    def __init__(self, old, new, old_value, new_value, places, pins, prefix):
        self.old = old
        self.new = new
        self.old_value = old_value
        self.new_value = new_value
        self.places = places
        self.pins = pins
        self.prefix = prefix
        self.cells = {}
        self.nets = []
        self.connects = []
        self.resolved = {}
        self.made = {}
        self.counter = 0
        self.inverter_of = {}
        self.banned = set()
        self.reused = []
        # An input that meets a port buffer in the layout is read behind it,
        # so that new logic never hangs on the port itself.
        self.old_inputs = {}
        self.buffered_ports = set()
        for net, (name, pin) in old.driver.items():
            if name != "port":
                continue
            loads = old.loads.get(net, [])
            if len(loads) == 1 and loads[0][0].startswith("port_buffer") and loads[0][1] == "A":
                self.old_inputs[pin] = old.cells[loads[0][0]][2]["Y"]
                self.buffered_ports.add(net)
            else:
                self.old_inputs[pin] = net

    def fresh(self, kind):
        self.counter += 1
        return f"{self.prefix}_{kind}_{self.counter}"

    def place_of(self, design, net):
        source = design.driver.get(net)
        if source is None:
            return None
        name, pin = source
        if name == "port":
            return self.pins.get(pin)
        return self.places.get(name)

    def index_old(self, excluded):
        self.by_value = defaultdict(list)
        for net, value in self.old_value.items():
            if (net in excluded or net in self.buffered_ports or net not in self.old.driver
                    or net.startswith("1'b")):
                continue
            weight = bin(value).count("1")
            if weight < MIN_WEIGHT or weight > WIDTH - MIN_WEIGHT:
                continue
            self.by_value[value].append(net)

    def best_old(self, value, target, net):
        candidates = self.by_value.get(value)
        if not candidates or net in self.banned:
            return None

        def cost(net):
            source = self.old.driver[net]
            place = self.place_of(self.old, net)
            penalty = 0.0
            if source[0] != "port" and re.match(r"^HB", self.old.cells[source[0]][0]):
                penalty = 20.0
            if place is None or target is None:
                return penalty
            return distance(place, target) + penalty

        return min(candidates, key=cost)

    def new_cell(self, master, name, pins, source):
        self.cells[name] = {"master": master, "pins": pins, "source": source}
        for pin, net in pins.items():
            self.connects.append((name, pin, net))

    def new_net(self, hint=None):
        name = self.fresh("net")
        self.nets.append(name)
        return name

    def inverted(self, net, target):
        if net in self.inverter_of:
            return self.inverter_of[net]
        output = self.new_net()
        self.new_cell("INVx1_ASAP7_75t_R", self.fresh("cell"), {"A": net, "Y": output}, "inverter")
        self.inverter_of[net] = output
        return output

    def resolve(self, net, target, new_registers, exact=False):
        """Net of the patched layout that carries the new netlist's net."""
        key = (net, exact)
        if key in self.resolved:
            return self.resolved[key]
        if net.startswith("1'b"):
            fail(f"constant {net} reaches a pin of the new netlist")
        value = self.new_value[net]
        source = self.new.driver.get(net)
        if source is None:
            fail(f"net {net} of the new netlist has no driver")
        name, pin = source

        if name != "port" and self.new.kind(name) == "ff" and name in new_registers:
            result = new_registers[name].output(pin, self)
            self.resolved[key] = result
            return result
        if name == "port":
            if pin not in self.old_inputs:
                fail(f"input {pin} of the new netlist is no input of the layout")
            self.resolved[key] = self.old_inputs[pin]
            return self.old_inputs[pin]

        # Registers and macros of the layout carry the same names, so their
        # outputs are taken by name. A register's Q comes from the inverter
        # behind its QN, or from a new one.
        if self.new.kind(name) in ("ff", "macro") and name in self.old.cells:
            connected = self.old.cells[name][2]
            if pin in connected:
                result = connected[pin]
            elif pin == "Q" and "QN" in connected:
                source = self.old.cells.get(f"{name}_q")
                if source and source[2].get("A") == connected["QN"]:
                    result = source[2]["Y"]
                else:
                    result = self.inverted(connected["QN"], target)
            elif pin == "QN" and "Q" in connected:
                result = self.inverted(connected["Q"], target)
            else:
                fail(f"{name} of the layout has no pin for {pin}")
            self.resolved[key] = result
            return result

        # An exact cone reuses only nets of ports, registers, macros and clock
        # gates, whose signatures are their names.
        if not exact or name == "port" or self.new.kind(name) != "logic":
            match = self.best_old(value, target, net)
            if match is not None:
                self.resolved[key] = match
                self.reused.append((net, match, match))
                return match
            opposite = self.best_old(~value & MASK, target, net)
            if opposite is not None:
                result = self.inverted(opposite, target)
                self.resolved[key] = result
                self.reused.append((net, opposite, result))
                return result

        if name == "port":
            fail(f"port {pin} of the new netlist has no net in the layout")
        master, cell, connected = self.new.cells[name]
        if cell.kind != "logic":
            fail(f"new netlist net {net} comes from {cell.kind} {name}, which the layout lacks")

        made_key = (name, exact)
        if made_key in self.made:
            return self.resolved[key]
        outputs = {}
        for output in cell.outputs:
            if output in connected:
                outputs[output] = self.new_net()
                self.resolved[(connected[output], exact)] = outputs[output]
        self.made[made_key] = outputs
        pins = dict(outputs)
        for port in cell.inputs:
            source_net = connected.get(port)
            if source_net is None:
                fail(f"input {port} of {name} is open in the new netlist")
            if source_net.startswith("1'b"):
                pins[port] = self.tie(source_net)
            else:
                pins[port] = self.resolve(source_net, target, new_registers, exact)
        self.new_cell(master, self.fresh("cell"), pins, name)
        return self.resolved[key]

    def tie(self, constant):
        output = self.new_net()
        if constant == "1'b1":
            self.new_cell("TIEHIx1_ASAP7_75t_R", self.fresh("cell"), {"H": output}, "tie")
        else:
            self.new_cell("TIELOx1_ASAP7_75t_R", self.fresh("cell"), {"L": output}, "tie")
        return output


class NewRegister:
    def __init__(self, name, master, scan_master):
        self.name = name
        self.master = master
        self.scan_master = scan_master
        self.qn = None
        self.q = None

    def output(self, pin, patch):
        if self.qn is None:
            self.qn = patch.new_net()
        if pin == "QN":
            return self.qn
        if self.q is None:
            self.q = patch.new_net()
            patch.new_cell(patch.scan_inverter(self), f"{self.name}_q", {"A": self.qn, "Y": self.q}, "inverter")
        return self.q


# ------------------------------------------------------------------------------
# Patched netlist
# ------------------------------------------------------------------------------

PLAIN_RE = re.compile(r"^[A-Za-z_][\w]*(\[\d+\])?$")


def verilog_name(name):
    if PLAIN_RE.match(name) or name.startswith("1'b"):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def write_netlist(path, netlist, lines, top):
    """The routed netlist with the change list applied, as the layout applies it."""
    cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
    for name, (master, pins) in cells.items():
        for pin in pins:
            pins[pin] = netlist.net(pins[pin])
    port_source = {}
    for line in lines:
        words = line.replace("{", "").replace("}", "").split()
        if words[0] == "cell":
            cells[words[1]] = (words[2], {})
        elif words[0] == "connect":
            cells[words[1]][1][words[2]] = words[3]
        elif words[0] == "port":
            port_source[words[1]] = words[2]
        elif words[0] == "remove":
            del cells[words[1]]

    # A rewired output port leaves its old net behind under a new name.
    renamed = {netlist.net(port): f"{port}_replaced" for port in port_source}
    port_bits = set(netlist.port_bits)
    wires = set()
    for master, pins in cells.values():
        for pin, net in pins.items():
            pins[pin] = renamed.get(net, net)
            wires.add(pins[pin])
    wires -= port_bits
    buses = {name for _, span, name in netlist.declarations if span}

    with open(path, "w") as handle:
        ports = [name for word, _, name in netlist.declarations if word != "wire"]
        handle.write(f"module {top} ({', '.join(verilog_name(name) for name in ports)});\n")
        for word, span, name in netlist.declarations:
            if word != "wire":
                width = f" [{span[0]}:{span[1]}]" if span else ""
                handle.write(f"  {word}{width} {verilog_name(name)};\n")
        for word, span, name in netlist.declarations:
            if word == "wire" and span:
                handle.write(f"  wire [{span[0]}:{span[1]}] {verilog_name(name)};\n")
        for net in sorted(wires):
            if net.startswith("1'b") or net.split("[")[0] in buses and PLAIN_RE.match(net):
                continue
            handle.write(f"  wire {verilog_name(net)};\n")
        for target, source in netlist.alias.items():
            if target not in port_source:
                handle.write(f"  assign {verilog_name(target)} = {verilog_name(renamed.get(source, source))};\n")
        for port, source in sorted(port_source.items()):
            handle.write(f"  assign {verilog_name(port)} = {verilog_name(source)};\n")
        for name, (master, pins) in cells.items():
            connections = ", ".join(f".{pin}({verilog_name(net)})"
                                    for pin, net in sorted(pins.items()) if "[" not in pin)
            buses_of = defaultdict(dict)
            for pin, net in pins.items():
                if "[" in pin:
                    base, index = pin[:-1].split("[")
                    buses_of[base][int(index)] = net
            for base, bits in sorted(buses_of.items()):
                ordered = ", ".join(verilog_name(bits[k]) for k in sorted(bits, reverse=True))
                connections += (", " if connections else "") + f".{base}({{{ordered}}})"
            handle.write(f"  {master} {verilog_name(name)} ({connections});\n")
        handle.write("endmodule\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def scan_end_path(design, net, sink):
    """Inverters and buffers that drive a scan output and nothing else, from
    the output back. Repair renames and rebuilds them, so they are traced from
    the port rather than found by name."""
    path = []
    expected = sink
    while net is not None:
        if design.loads.get(net, []) != [expected]:
            break
        source = design.driver.get(net)
        if not source or source[0] == "port":
            break
        cell = source[0]
        if not design.cells[cell][0].startswith(("BUF", "INV", "HB")):
            break
        path.append(cell)
        expected = (cell, "A")
        net = design.cells[cell][2].get("A")
    return path


def endpoint_pins(design):
    """Data pins that are compared: register D, macro and clock gate inputs."""
    points = {}
    for name, (master, cell, connected) in design.cells.items():
        if cell.kind == "ff":
            points[(name, "D")] = connected.get("D")
        elif cell.kind == "macro":
            for pin in cell.inputs:
                if pin not in CLOCK_PINS:
                    points[(name, pin)] = connected.get(pin)
        elif cell.kind == "gate":
            for pin in cell.inputs:
                if pin not in CLOCK_PINS:
                    points[(name, pin)] = connected.get(pin)
    for port in design.netlist.port_bits:
        if design.netlist.ports[port] == "output" and not port.startswith("scan_out"):
            points[("port", port)] = design.netlist.net(port)
    return points


def main():
    parser = argparse.ArgumentParser(description="Patch the routed netlist to a new synthesized netlist")
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--old-chains", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--top", default="pifo")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--force", nargs="*", default=[], help="endpoints to rebuild, one 'instance pin' or 'port name' a line")
    parser.add_argument("--probes", help="folder of the probe netlists, read and written")
    parser.add_argument("--exact", help="endpoints rebuilt from the new netlist alone, in the same format")
    parser.add_argument("--patterns", help="patterns that showed a difference, from a check of an earlier patch")
    parser.add_argument("--banned", help="nets of the new netlist never reused, read and extended")
    parser.add_argument("--seed", default="1", help="seed of the simulation checks")
    parser.add_argument("--constant", nargs="*", default=["scan_en=0", "test_mode=0"], help="input ports held")
    parser.add_argument("--stubs", nargs=2, metavar=("OLD", "NEW"),
                        help="write both netlists with a stub of each register the other lacks, and stop")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--netlist", required=True, help="patched netlist to write")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("libs", nargs="+")
    arguments = parser.parse_args()

    for path in [arguments.old, arguments.old_def, arguments.old_chains, arguments.new, arguments.settings,
                 *arguments.lef, *arguments.libs]:
        if not Path(path).is_file():
            fail(f"no file {path}")

    library = read_liberty(arguments.libs)
    for path in arguments.lef:
        read_macro_lef(path, library)
    settings = read_settings(arguments.settings)
    old = Design(read_verilog(arguments.old, arguments.top), library, "layout")
    new = Design(read_verilog(arguments.new, arguments.top), library, "synthesis")
    old.label_path = arguments.old
    new.label_path = arguments.new
    places, pins, die = read_def(arguments.old_def)
    if arguments.stubs:
        write_stubs(arguments, library, old, new)
        return

    missing = [name for name in old.cells if name not in places]
    if missing:
        fail(f"{len(missing)} cells of {arguments.old} are not in {arguments.old_def}, such as {missing[0]}")

    constants = {}
    for item in arguments.constant:
        port, _, level = item.partition("=")
        if level not in ("0", "1"):
            fail(f"constant '{item}' is not PORT=0 or PORT=1")
        constants[port] = int(level)
    # --------------------------------------------------------------------------
    # Rounds
    # --------------------------------------------------------------------------

    # Each round builds the patch from signatures, then simulates the patched
    # netlist against the new one with patterns it has not seen. Where an
    # endpoint differs, a few of the patterns that show it join the next
    # round's signatures, so the reuse that was wrong is not chosen again.
    found = {}
    found_count = 0
    banned = set()
    if arguments.banned and Path(arguments.banned).is_file():
        banned = set(Path(arguments.banned).read_text().split())
    # Endpoints that the comparison leaves open are already rebuilt, because
    # the forced list holds every endpoint left open between layout and new
    # netlist, so only the probes count.
    if arguments.probes:
        refuted, points = read_refuted(Path(arguments.probes), new)
        banned |= refuted
        print(f"{len(refuted)} reused nets left unproved by the last probes")
    missing = banned - set(new.driver)
    if missing:
        fail(f"{len(missing)} banned nets are not in the new netlist, such as {sorted(missing)[0]}")
    if arguments.banned:
        Path(arguments.banned).write_text("".join(f"{net}\n" for net in sorted(banned)))

    # Patterns from an earlier check come first. A register's value is that of
    # its output pin in the new netlist, so a flop with QN alone holds its
    # complement. Leaves that a pattern leaves open are 0.
    if arguments.patterns and Path(arguments.patterns).is_file():
        ports = {pin for pin in new.netlist.port_bits}
        registers = {}
        for name in new.registers():
            registers[name.replace("\\", "")] = "Q" not in new.cells[name][2]
        macros = {name.replace("\\", "") for name in new.macros()}
        lane = None
        for number, line in enumerate(Path(arguments.patterns).read_text().splitlines(), 1):
            words = line.split()
            if words and words[0] == "pattern":
                if found_count >= FOUND_WIDTH:
                    break
                lane = found_count
                found_count += 1
                continue
            if len(words) != 2 or words[1] not in ("0", "1") or lane is None:
                fail(f"{arguments.patterns}:{number}: cannot read '{line}'")
            name = words[0].replace("\\", "")
            if name in ports:
                key = f"port:{name}"
            elif name in registers:
                key = f"register:{name}"
                if registers[name]:
                    words[1] = "1" if words[1] == "0" else "0"
            elif name.rpartition(".")[0] in macros:
                key = f"output:{name.rpartition('.')[0]}/{name.rpartition('.')[2]}"
            else:
                fail(f"{arguments.patterns}:{number}: {name} is no port, register or macro output")
            if words[1] == "1":
                found[key] = found.get(key, 0) | (1 << lane)
        print(f"{found_count} patterns from {arguments.patterns}")

    def take(differing, per_endpoint):
        nonlocal found_count
        for key, lanes in sorted(differing, key=lambda item: bin(item[1]).count("1")):
            for _ in range(per_endpoint):
                if found_count >= FOUND_WIDTH:
                    return
                if not lanes:
                    break
                lane = (lanes & -lanes).bit_length() - 1
                lanes &= lanes - 1
                for leaf, bits in leaves.items():
                    if (bits >> lane) & 1:
                        found[leaf] = found.get(leaf, 0) | (1 << found_count)
                found_count += 1

    def compare(first, first_points, second, second_points):
        differing = []
        for key, net in sorted(first_points.items()):
            if key not in second_points:
                continue
            lanes = (first.get(net, 0) ^ second.get(second_points[key], 0)) & MASK
            if lanes:
                differing.append((key, lanes))
        return differing

    # Patterns under which the new netlist's endpoints differ from the old ones
    # come first, rarest difference first. They set the changed conditions, so
    # a changed function seldom keeps the signature of an old net.
    new_points = endpoint_pins(new)
    old_value, leaves = signatures(old, constants, "change", {})
    new_value, _ = signatures(new, constants, "change", {})
    change = compare(new_value, new_points, old_value, endpoint_pins(old))
    take(change, 1)
    print(f"{len(change)} endpoints differ from the layout in simulation, {found_count} patterns kept")

    for round_number in range(1, ROUNDS + 1):
        old_value, _ = signatures(old, constants, "patch", found)
        new_value, _ = signatures(new, constants, "patch", found)
        patch = compute_patch(arguments, settings, library, old, new, places, pins, die, old_value, new_value, banned)

        patched = Design(read_verilog(arguments.netlist, arguments.top), library, "patched netlist")
        seed = f"check{arguments.seed}.{round_number}"
        check_new, leaves = signatures(new, constants, seed, {})
        check_patched, _ = signatures(patched, constants, seed, {})
        patched_points = endpoint_pins(patched)
        missing = set(new_points) - set(patched_points)
        if missing:
            fail(f"endpoint {sorted(missing)[0]} is missing in the patched netlist")
        differing = compare(check_new, new_points, check_patched, patched_points)
        print(f"round {round_number}: {len(differing)} endpoints differ in simulation, "
              f"{found_count} patterns from earlier rounds")
        if not differing:
            break
        take(differing, 4)

        # A net whose reuse differs from it under any pattern of the check is
        # built from the new netlist in later rounds, because the other nets of
        # the same signature are mostly copies of the wrong one.
        wrong = {net for net, old_net, patched_net in patch.reused
                 if new.driver[net][0] != "port" and new.kind(new.driver[net][0]) == "logic"
                 and (check_new[net] ^ check_patched[patched_net]) & MASK}
        banned |= wrong
        print(f"round {round_number}: {len(wrong)} reused nets were wrong")
        if arguments.banned:
            Path(arguments.banned).write_text("".join(f"{net}\n" for net in sorted(banned)))
    else:
        print(f"the patch still differs in simulation after {ROUNDS} rounds, and is left to the check")

    if arguments.probes:
        write_probes(Path(arguments.probes), arguments, new, patch)


# ------------------------------------------------------------------------------
# Stubs
# ------------------------------------------------------------------------------

def write_stubs(arguments, library, old, new):
    """Copies of both netlists in which every register has a partner.

    A comparison that pairs registers by name needs the same registers on both
    sides. A stub holds 0, is clocked from the port of its partner's domain and
    drives nothing, so each point that reads an added register differs.
    """
    def stubs(design, other, lacking):
        lines = []
        for name in sorted(lacking):
            master, cell, connected = other.cells[name]
            root = clock_root(other, connected.get("CLK"))[0]
            while root in other.cells:
                root = clock_root(other, other.cells[root][2].get("CLK"))[0]
            if root is None:
                fail(f"no clock port found for register {name}")
            pins = {pin: "1'b0" for pin in cell.inputs}
            pins["CLK"] = root
            pins.update({pin: f"{name}_stub_{pin}" for pin in cell.outputs})
            connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
            lines.append((master, name, connections, [net for pin, net in pins.items() if pin in cell.outputs]))
        return lines

    for design, other, path in ((old, new, arguments.stubs[0]), (new, old, arguments.stubs[1])):
        lacking = other.registers() - design.registers()
        text = Path(design.label_path).read_text()
        end = text.rindex("endmodule")
        added = "".join(f"  wire {verilog_name(net)};\n" for _, _, _, nets in stubs(design, other, lacking) for net in nets)
        added += "".join(f"  {master} {verilog_name(name)} ({connections});\n"
                         for master, name, connections, _ in stubs(design, other, lacking))
        Path(path).write_text(text[:end] + added + text[end:])
        print(f"{path}: {len(lacking)} stubs")


# ------------------------------------------------------------------------------
# Probes
# ------------------------------------------------------------------------------

def add_probes(source, target, probes):
    """A netlist copy with one output port for each (port, net) pair."""
    text = Path(source).read_text()
    start = re.search(r"\bmodule\s+\S+\s*\(", text)
    if not start:
        fail(f"{source}: no module header")
    header_end = text.index(");", start.end())
    names = "".join(f", {port}" for port, _ in probes)
    declarations = "".join(f"\n  output {port};" for port, _ in probes)
    assigns = "".join(f"  assign {port} = {verilog_name(net)};\n" for port, net in probes)
    body_end = text.rindex("endmodule")
    Path(target).write_text(text[:header_end] + names + ");" + declarations + text[header_end + 2:body_end]
                            + assigns + text[body_end:])


def write_probes(folder, arguments, new, patch):
    """Each reused net of logic and its net in the patch, as outputs of both.

    A comparison of the two copies proves every reuse at once, so a reuse that
    the signatures chose wrongly is found whatever patterns it needs.
    """
    folder.mkdir(parents=True, exist_ok=True)
    pairs = []
    for net, old_net, patched_net in patch.reused:
        name, _ = new.driver[net]
        if name != "port" and new.kind(name) == "logic":
            pairs.append((net, patched_net))
    pairs = sorted(set(pairs))
    add_probes(arguments.new, folder / "golden.v", [(f"eco_probe_{k}", net) for k, (net, _) in enumerate(pairs)])
    add_probes(arguments.netlist, folder / "candidate.v",
               [(f"eco_probe_{k}", patched) for k, (_, patched) in enumerate(pairs)])
    (folder / "nets.txt").write_text("".join(f"eco_probe_{k} {net}\n" for k, (net, _) in enumerate(pairs)))
    print(f"{len(pairs)} reused nets written as probes")


def read_refuted(folder, new):
    """Nets and endpoints that the comparison of the last probes refuted."""
    nets, points = set(), []
    if not (folder / "nets.txt").is_file() or not (folder / "open.txt").is_file():
        return nets, points
    probe_net = dict(line.split() for line in (folder / "nets.txt").read_text().splitlines())
    for line in (folder / "open.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "port" and words[1] in probe_net:
            nets.add(probe_net[words[1]])
        elif len(words) == 2:
            points.append(line)
        else:
            fail(f"{folder / 'open.txt'}: cannot read '{line}'")
    (folder / "open.txt").unlink()
    return nets, points


def compute_patch(arguments, settings, library, old, new, places, pins, die, old_value, new_value, banned):
    chains, chain_clocks = read_chains(arguments.old_chains)

    # --------------------------------------------------------------------------
    # Registers and clocks
    # --------------------------------------------------------------------------

    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if sorted(old.gates()) != sorted(new.gates()):
        fail(f"clock gates differ: {sorted(set(old.gates()) ^ set(new.gates()))[:4]}")
    if sorted(old.macros()) != sorted(new.macros()):
        fail("macros differ")
    for name in sorted(new_registers & old_registers):
        new_root = clock_root(new, new.cells[name][2].get("CLK"))
        old_root = clock_root(old, old.cells[name][2].get("CLK"))
        if new_root[0] is None or new_root[0] != old_root[0] or new_root[1] % 2 != old_root[1] % 2:
            fail(f"register {name} changes its clock from {old_root} to {new_root}")

    chained = {member.replace("\\", "") for members in chains.values() for member in members}
    unchained = [name for name in old_registers if name.replace("\\", "") not in chained]
    if unchained:
        fail(f"{len(unchained)} registers are on no scan chain, such as {unchained[0]}")

    # --------------------------------------------------------------------------
    # Changed endpoints
    # --------------------------------------------------------------------------

    old_points = endpoint_pins(old)
    new_points = endpoint_pins(new)
    for key in old_points:
        if key[0] not in removed and key not in new_points:
            fail(f"endpoint {key} of the layout is missing in the new netlist")

    # Logic fed by a removed register can stay only where the new netlist
    # still reads it, which it cannot, so whatever reaches such logic is rebuilt.
    tainted = set()
    frontier = [old.cells[name][2].get(pin) for name in removed for pin in ("QN", "Q")]
    frontier = [net for net in frontier if net]
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, pin in old.loads.get(net, []):
            if name == "port":
                continue
            master, cell, connected = old.cells[name]
            if cell.kind == "logic" and pin not in CLOCK_PINS:
                frontier.extend(connected[output] for output in cell.outputs if output in connected)

    # Listed endpoints name instances without escapes. The data point of a
    # clock gate stands for all of its enable pins.
    plain_point = {(name.replace("\\", ""), pin): (name, pin) for name, pin in new_points}
    gate_points = defaultdict(set)
    for name, pin in new_points:
        if name != "port" and new.kind(name) == "gate":
            gate_points[name.replace("\\", "")].add((name, pin))

    def read_points(path):
        listed = set()
        if not path:
            return listed
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2:
                key = (words[0].replace("\\", ""), words[1])
                if key in plain_point:
                    listed.add(plain_point[key])
                elif key[1] == "D" and key[0] in gate_points:
                    listed |= gate_points[key[0]]
                else:
                    fail(f"{path}: endpoint '{line}' is not in the new netlist")
            elif words and not line.startswith("#"):
                fail(f"{path}: cannot read '{line}'")
        return listed

    forced = set()
    for path in arguments.force:
        forced |= read_points(path)
    exact = read_points(arguments.exact)
    forced |= exact

    changed = []
    for key, net in sorted(new_points.items()):
        if key[0] in added:
            changed.append(key)
            continue
        old_net = old_points.get(key)
        if net is None or old_net is None:
            if (net is None) != (old_net is None):
                changed.append(key)
            continue
        if key in forced or old_net in tainted or old_value.get(old_net) != new_value.get(net):
            changed.append(key)

    # --------------------------------------------------------------------------
    # Rebuilt cones
    # --------------------------------------------------------------------------

    clock_nets = set()
    for name, (master, cell, connected) in old.cells.items():
        for pin in CLOCK_PINS:
            net = connected.get(pin)
            while net and net not in clock_nets:
                clock_nets.add(net)
                source = old.driver.get(net)
                if not source or source[0] == "port":
                    break
                driver_master, driver_cell, driver_pins = old.cells[source[0]]
                if not is_repeater(driver_master):
                    break
                net = driver_pins.get("A")
    removed_outputs = {old.cells[name][2].get(pin) for name in removed for pin in ("QN", "Q")}

    patch = Patch(old, new, old_value, new_value, places, pins, arguments.prefix)
    patch.banned = banned
    patch.index_old(clock_nets | tainted | removed_outputs)
    twin = settings["scan_swap_map"]

    def scan_inverter(register):
        flavour = register.master.split("_", 1)[1]
        return f"{settings['scan_inverter']}_{flavour}"
    patch.scan_inverter = scan_inverter

    new_flops = {}
    for name in added:
        master = new.cells[name][0]
        base, flavour = master.split("_", 1)
        if base not in twin:
            fail(f"new register {name} ({master}) has no scan twin")
        new_flops[name] = NewRegister(name, master, f"{twin[base]}_{flavour}")

    rewired = []
    for key in changed:
        name, pin = key
        target = pins.get(pin) if name == "port" else places.get(name)
        net = new_points[key]
        if net is None:
            continue
        if net.startswith("1'b"):
            patched = patch.tie(net)
        else:
            patched = patch.resolve(net, target, new_flops, key in exact)
        if name in new_flops:
            new_flops[name].data = patched
        elif old_points.get(key) != patched:
            rewired.append((name, pin, patched))

    # --------------------------------------------------------------------------
    # Sweep
    # --------------------------------------------------------------------------

    # Pins of the patched layout, to find what is left without a load.
    connection = {name: dict(connected) for name, (_, _, connected) in old.cells.items() if name not in removed}
    port_net = {port: old.netlist.net(port) for port in old.netlist.port_bits if old.netlist.ports[port] == "output"}
    for name, pin, net in rewired:
        if name == "port":
            port_net[pin] = net
        else:
            connection[name][pin] = net
    driver = {}
    for name, connected in connection.items():
        for pin in old.cells[name][1].outputs:
            if pin in connected:
                driver[connected[pin]] = ("old", name)
    for name, cell in patch.cells.items():
        for pin, net in cell["pins"].items():
            if pin in library[cell["master"]].outputs:
                driver[net] = ("new", name)

    live = set()
    stack = list(port_net.values())
    for name, connected in connection.items():
        if old.kind(name) in ("ff", "macro", "gate"):
            stack.extend(net for pin, net in connected.items() if pin not in old.cells[name][1].outputs)
    for flop in new_flops.values():
        stack.append(flop.data)
    while stack:
        net = stack.pop()
        if net in live:
            continue
        live.add(net)
        source = driver.get(net)
        if source is None:
            continue
        kind, name = source
        if kind == "old":
            master, cell, _ = old.cells[name]
            if cell.kind == "logic":
                stack.extend(connection[name][pin] for pin in cell.inputs if pin in connection[name])
        else:
            cell = patch.cells[name]
            stack.extend(net for pin, net in cell["pins"].items() if pin in library[cell["master"]].inputs)

    swept = []
    for name, connected in connection.items():
        master, cell, _ = old.cells[name]
        if cell.kind != "logic" or not cell.outputs:
            continue
        if not any(connected.get(pin) in live for pin in cell.outputs):
            swept.append(name)
    bad = [net for net in live if net in removed_outputs]
    if bad:
        fail(f"removed register output {bad[0]} is still read")
    unused = [name for name, cell in patch.cells.items()
              if not any(net in live for pin, net in cell["pins"].items() if pin in library[cell["master"]].outputs)
              and cell["source"] != "inverter"]
    for name in unused:
        del patch.cells[name]
    patch.connects = [item for item in patch.connects if item[0] in patch.cells]

    # --------------------------------------------------------------------------
    # Positions of new cells
    # --------------------------------------------------------------------------

    loads_of = defaultdict(list)
    for name, pin, net in rewired:
        loads_of[net].append(pins.get(pin) if name == "port" else places.get(name))
    neighbours = defaultdict(list)
    net_cells = defaultdict(list)
    for name, cell in patch.cells.items():
        for pin, net in cell["pins"].items():
            net_cells[net].append(name)
    for flop in new_flops.values():
        net_cells[flop.data].append(flop.name)
        if flop.qn:
            net_cells[flop.qn].append(flop.name)
        if flop.q:
            net_cells[flop.q].append(flop.name)
    fixed = defaultdict(list)
    for net, members in net_cells.items():
        anchor = []
        if net in old.driver:
            anchor.append(patch.place_of(old, net))
        anchor.extend(loads_of.get(net, []))
        for member in members:
            fixed[member].extend(point for point in anchor if point)
            neighbours[member].extend(other for other in members if other != member)
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    position = {}
    for name in {member for members in net_cells.values() for member in members}:
        position[name] = centroid(fixed[name])
    for _ in range(30):
        for name in position:
            points = list(fixed[name]) + [position[other] for other in neighbours[name] if position.get(other)]
            position[name] = centroid(points) or position[name]
    for name in position:
        if position[name] is None:
            position[name] = middle

    # --------------------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------------------

    removed_plain = {name.replace("\\", "") for name in removed}
    chain_of = {}
    for chain, members in chains.items():
        chains[chain] = [member for member in members if member.replace("\\", "") not in removed_plain]
    for chain, members in chains.items():
        for member in members:
            chain_of[member] = chain

    for name in sorted(new_flops):
        root = clock_root(new, new.cells[name][2].get("CLK"))[0]
        domain_port = root
        while domain_port in new.cells:
            domain_port = clock_root(new, new.cells[domain_port][2].get("CLK"))[0]
        if domain_port == settings["scan_clock"]:
            allowed = [chain for chain in chains if chain != settings["scan_timer_chain"]]
        elif domain_port == settings["scan_timer_clock"]:
            allowed = [settings["scan_timer_chain"]]
        else:
            fail(f"new register {name} is clocked from {domain_port}")
        new_flops[name].root = root
        new_flops[name].domain = domain_port
        where = position[name]
        best = None
        for chain in allowed:
            members = chains[chain]
            if len(members) >= settings["scan_chain_max"]:
                continue
            for index in range(len(members) - 1):
                here = places.get(members[index]) or position.get(members[index])
                there = places.get(members[index + 1]) or position.get(members[index + 1])
                cost = distance(here, where) + distance(where, there) - distance(here, there)
                if best is None or cost < best[0]:
                    best = (cost, chain, index + 1)
        if best is None:
            fail(f"no chain has room for {name}")
        chains[best[1]].insert(best[2], name)

    # --------------------------------------------------------------------------
    # Change list
    # --------------------------------------------------------------------------

    # --------------------------------------------------------------------------
    # Clock leaves of new registers
    # --------------------------------------------------------------------------

    # A new register takes the leaf net of the nearest register that hangs
    # below the same clock gate or port, so the tree needs no new branch.
    sinks_of = defaultdict(list)
    for name in old_registers - set(removed):
        root = clock_root(old, old.cells[name][2].get("CLK"))
        sinks_of[root].append(name)
    leaf_of = {}
    for name, flop in new_flops.items():
        new_root = clock_root(new, new.cells[name][2].get("CLK"))
        if not sinks_of.get(new_root):
            fail(f"no register of the layout hangs below {new_root[0]} to clock {name}")
        nearest = min(sinks_of[new_root], key=lambda other: distance(places[other], position[name]))
        leaf_of[name] = old.cells[nearest][2]["CLK"]

    def qn_net(member):
        if member in new_flops:
            flop = new_flops[member]
            if flop.qn is None:
                flop.qn = patch.new_net()
            return flop.qn
        return connection[member].get("QN")

    changes = []
    ports_changed = {}
    for name, pin, net in rewired:
        if name == "port":
            ports_changed[pin] = net
    scan_edits = []
    chain_removals = []
    old_chains, _ = read_chains(arguments.old_chains)
    for chain in sorted(chains):
        members = chains[chain]
        if members == old_chains[chain]:
            continue
        in_port = f"{settings['scan_in_pattern']}[{chain}]"
        out_port = f"{settings['scan_out_pattern']}[{chain}]"
        # A chain starts on the net that fed the first flop of the old chain,
        # behind the port's buffer and hold buffers, so the port keeps its
        # one load.
        old_first = old_chains[chain][0]
        previous = old.cells[old_first][2].get("SI") if old_first in old.cells else None
        if previous is None:
            previous = patch.old_inputs.get(in_port, old.netlist.net(in_port))
        for member in members:
            current = None if member in new_flops else connection[member].get("SI")
            if current != previous:
                scan_edits.append((member, "SI", previous))
            previous = qn_net(member)
        # The chain ends on the port, or on the input of the port's buffer,
        # which is dont_touch and stays. A cell of the old end whose output is
        # also read by logic (repair may have shared it) stays, and the chain
        # gets an inverter of its own.
        sink_net = old.netlist.net(out_port)
        source = old.driver.get(sink_net)
        if source and source[0] != "port" and source[0].startswith("port_buffer"):
            sink = (source[0], "A")
            sink_net = old.cells[source[0]][2]["A"]
        else:
            sink = ("port", out_port)

        # A port without a port buffer was driven by a repair buffer, which
        # the rebuilt end replaces with a buffer of its own, so that the port
        # still meets a buffer and no logic.
        def end_chain(net):
            if sink[0] == "port":
                buffer = f"scan_out_buffer_{chain}"
                output = patch.new_net()
                master = "BUFx2_ASAP7_75t_R"
                if port_path and old.cells[port_path[0]][0].startswith("BUF"):
                    master = old.cells[port_path[0]][0]
                patch.cells[buffer] = {"master": master, "pins": {"A": net, "Y": output}, "source": "scan"}
                position[buffer] = pins.get(out_port) or places.get(members[-1]) or position.get(members[-1])
                patch.connects += [(buffer, "A", net), (buffer, "Y", output)]
                ports_changed[out_port] = output
            else:
                scan_edits.append((sink[0], "A", net))

        # The old end of the chain is taken off and built again.
        port_path = scan_end_path(old, sink_net, sink)
        chain_removals.extend(port_path)
        inverter = f"scan_out_inverter_{chain}"
        if inverter in old.cells:
            inverter = f"scan_out_inverter_{chain}_eco"
        wants_inverter = len(members) % 2 == 1
        last_flavour = (new_flops[members[-1]].scan_master if members[-1] in new_flops
                        else old.cells[members[-1]][0]).split("_", 1)[1]
        if wants_inverter:
            output = patch.new_net()
            master = f"{settings['scan_inverter']}_{last_flavour}"
            patch.cells[inverter] = {"master": master, "pins": {"A": previous, "Y": output}, "source": "scan"}
            position[inverter] = places.get(members[-1]) or position.get(members[-1])
            patch.connects += [(inverter, "A", previous), (inverter, "Y", output)]
            end_chain(output)
        elif port_path or sink_net != previous:
            end_chain(previous)

    enable_of = {}
    for chain, members in chains.items():
        for index, member in enumerate(members):
            if member in new_flops:
                neighbour = members[index - 1] if index > 0 else members[index + 1]
                while neighbour in new_flops:
                    neighbour = members[members.index(neighbour) - 1]
                enable_of[member] = connection[neighbour]["SE"]

    nets_used = set(patch.nets)
    for flop in new_flops.values():
        for net in (flop.qn, flop.q):
            if net:
                nets_used.add(net)

    def word(text):
        return "{" + text + "}"

    lines = []
    for net in patch.nets:
        if net in nets_used:
            lines.append(f"net {word(net)}")
    for name in sorted(new_flops):
        flop = new_flops[name]
        x, y = position[name]
        lines.append(f"cell {word(name)} {flop.scan_master} {x:.3f} {y:.3f}")
    for name, cell in patch.cells.items():
        x, y = position.get(name) or middle
        lines.append(f"cell {word(name)} {cell['master']} {x:.3f} {y:.3f}")
    for name, pin, net in patch.connects:
        lines.append(f"connect {word(name)} {pin} {word(net)}")
    for name in sorted(new_flops):
        flop = new_flops[name]
        lines.append(f"connect {word(name)} D {word(flop.data)}")
        lines.append(f"connect {word(name)} QN {word(qn_net(name))}")
        lines.append(f"connect {word(name)} SE {word(enable_of[name])}")
    for name, pin, net in rewired:
        if name != "port":
            lines.append(f"connect {word(name)} {pin} {word(net)}")
    for name, pin, net in scan_edits:
        lines.append(f"connect {word(name)} {pin} {word(net)}")
    for port, net in sorted(ports_changed.items()):
        lines.append(f"port {word(port)} {word(net)}")
    for name in sorted(new_flops):
        lines.append(f"connect {word(name)} CLK {word(leaf_of[name])}")
    # A cell of an old chain end stays when the patch reuses its output.
    reused = {net for _, _, net in patch.connects} | {net for _, _, net in rewired} \
        | {net for _, _, net in scan_edits} | set(ports_changed.values())
    for cell in patch.cells.values():
        reused.update(cell["pins"].values())
    chain_removals = [name for name in chain_removals if old.cells[name][2].get("Y") not in reused]
    for name in sorted(set(removed) | set(swept) | set(chain_removals)):
        lines.append(f"remove {word(name)}")
    Path(arguments.changes).write_text("\n".join(lines) + "\n")
    write_netlist(arguments.netlist, old.netlist, lines, arguments.top)

    with open(arguments.chains, "w") as handle:
        handle.write("# %-6s %-8s %-6s %-14s %-14s %s\n" % ("chain", "position", "clock", "scan_in", "scan_out", "instance"))
        for chain in sorted(chains):
            clock = settings["scan_timer_clock"] if chain == settings["scan_timer_chain"] else settings["scan_clock"]
            for index, member in enumerate(chains[chain]):
                handle.write("  %-6d %-8d %-6s %-14s %-14s %s\n" % (
                    chain, index, clock, f"scan_in[{chain}]", f"scan_out[{chain}]", member))
        lengths = [len(chains[chain]) for chain in sorted(chains)]
    if max(lengths) > settings["scan_chain_max"]:
        fail(f"a chain holds {max(lengths)} flops")

    # --------------------------------------------------------------------------
    # Summary
    # --------------------------------------------------------------------------

    masters = Counter(cell["master"] for cell in patch.cells.values())
    masters.update(flop.scan_master for flop in new_flops.values())
    touched = {net for _, _, net in patch.connects} | {net for _, _, net in rewired} \
        | {net for _, _, net in scan_edits} | set(ports_changed.values())
    for name, pin, net in rewired:
        if name != "port":
            touched.add(old.cells[name][2].get(pin))
    rows = [
        ("endpoints compared", len(new_points)),
        ("endpoints changed", len(changed)),
        ("registers added", len(added)),
        ("registers removed", len(removed)),
        ("cells added", len(patch.cells) + len(new_flops)),
        ("cells removed", len(set(removed) | set(swept) | set(chain_removals))),
        ("pins rewired", len(rewired) + len(scan_edits) + len(ports_changed)),
        ("nets changed", len(touched)),
        ("scan chain lengths", f"{min(lengths[:-1])} to {max(lengths[:-1])} on {settings['scan_clock']}, "
                               f"{lengths[-1]} on {settings['scan_timer_clock']}"),
    ]
    with open(arguments.summary, "w") as handle:
        for label, value in rows:
            handle.write(f"{label:<24} {value}\n")
        handle.write("\nchanged endpoints\n")
        for name, pin in changed:
            handle.write(f"  {name} {pin}\n")
        handle.write("\nadded registers\n")
        for name in added:
            handle.write(f"  {name}\n")
        handle.write("\nremoved registers\n")
        for name in removed:
            handle.write(f"  {name}\n")
        handle.write("\nnew cells by master\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {master:<28} {count}\n")
    print(Path(arguments.summary).read_text().split("\nchanged endpoints")[0])
    return patch


if __name__ == "__main__":
    main()
