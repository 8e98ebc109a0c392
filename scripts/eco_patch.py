#!/usr/bin/env python3
import argparse
import hashlib
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


class PatchError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s*(?:/\*.*?\*/\s*)*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|\\\n|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            return
        position = match.end()
        string, punctuation, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif punctuation is not None:
            yield punctuation
        elif word is not None:
            yield word


def parse_groups(stream):
    """Liberty statements as (name, arguments, attributes, children) groups."""
    attributes = {}
    children = []
    for name in stream:
        if name == "}":
            break
        mark = next(stream)
        if mark == ":":
            value = []
            for word in stream:
                if word == ";":
                    break
                value.append(word)
            attributes[name] = " ".join(value)
        elif mark == "(":
            arguments = []
            for word in stream:
                if word == ")":
                    break
                if word != ",":
                    arguments.append(word)
            follow = next(stream)
            if follow == "{":
                child_attributes, child_children = parse_groups(stream)
                children.append((name, arguments, child_attributes, child_children))
            elif follow != ";":
                raise PatchError(f"liberty: unexpected '{follow}' after {name}")
        elif mark == ";":
            continue
        else:
            raise PatchError(f"liberty: unexpected '{mark}' after {name}")
    return attributes, children


class Expression:
    """A Liberty function as Python source over pin names, for integers of WIDTH bits."""

    def __init__(self, text):
        self.words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.pins = []
        self.source = self.parse_or()
        if self.position != len(self.words):
            raise PatchError(f"liberty: cannot read function '{text}'")

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.parse_unary() + ")"
        word = self.take()
        if word == "(":
            inner = self.parse_or()
            if self.take() != ")":
                raise PatchError("liberty: unbalanced parentheses")
            result = inner
        elif word == "0":
            result = "0"
        elif word == "1":
            result = "MASK"
        elif word and re.match(r"[A-Za-z_]", word):
            if word not in self.pins:
                self.pins.append(word)
            result = word
        else:
            raise PatchError(f"liberty: unexpected '{word}'")
        while self.peek() == "'":
            self.take()
            result = "(~" + result + ")"
        return result


class CellType:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "comb"
        self.clock_pin = None
        self.identity = False
        self.inverting = False


def read_liberty(path):
    with open(path) as handle:
        _, groups = parse_groups(tokens(handle.read()))
    library = groups[0]
    cells = {}
    for name, arguments, attributes, children in library[3]:
        if name != "cell":
            continue
        cell = CellType(arguments[0])
        state = {}
        for child, child_arguments, child_attributes, grandchildren in children:
            if child == "pin":
                for pin in child_arguments:
                    cell.directions[pin] = child_attributes.get("direction", "").strip('"')
                    if "function" in child_attributes:
                        state[pin] = child_attributes["function"]
            elif child in ("ff", "latch"):
                cell.kind = child
                clock = child_attributes.get("clocked_on") or child_attributes.get("enable")
                cell.clock_pin = clock.strip("'!") if clock else None
                cell.state = tuple(child_arguments)
            elif child == "statetable":
                cell.kind = "gate"
                cell.clock_pin = "CLK"
        for pin, function in state.items():
            if cell.directions.get(pin) != "output":
                continue
            if cell.kind == "comb":
                expression = Expression(function)
                code = f"lambda {', '.join(expression.pins)}: ({expression.source}) & MASK"
                cell.functions[pin] = (expression.pins, eval(code, {"MASK": MASK}))
            else:
                cell.functions[pin] = function
        if cell.kind == "comb" and len(cell.functions) == 1:
            pins, _ = next(iter(cell.functions.values()))
            source = Expression(next(iter(state[p] for p in cell.functions))).source
            cell.identity = len(pins) == 1 and source == pins[0]
            cell.inverting = len(pins) == 1 and source == f"(~{pins[0]})"
        cells[cell.name] = cell
    return cells


# NETLISTS
def plain(name):
    return name.replace("\\", "")


def odb_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def register_key(name):
    match = re.match(r"^(.*)\$_[A-Z0-9_]+_$", name)
    return match.group(1) if match else name


class Netlist:
    def __init__(self, label):
        self.label = label
        self.cells = {}          # name: {"type", "pins": {pin: net}, "dirs": {pin: dir}, "location", "source"}
        self.ports = {}          # name: (direction, net)
        self.net_source = {}     # net: name in the database
        self.net_types = {}
        self.kept = {}           # kept instance: {port bit: {"dir", "net", "pins" or "driver"}}
        self.dbu = 1000

    def index(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if not net:
                continue
            if direction == "input":
                self.set_driver(net, ("port", name))
            else:
                self.loads[net].append(("port", name))
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if cell["dirs"].get(pin) == "output":
                    self.set_driver(net, (name, pin))
                else:
                    self.loads[net].append((name, pin))

    def set_driver(self, net, driver):
        if net in self.drivers and net not in ("const0", "const1"):
            raise PatchError(f"{self.label}: net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver


def read_base(path, library, macro_directions):
    netlist = Netlist("base")
    cell = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "I":
                name = plain(fields[1])
                if name in netlist.cells:
                    raise PatchError(f"base: instance name {fields[1]} is not unique once unescaped")
                cell = {"type": fields[2], "pins": {}, "dirs": {}, "location": (int(fields[3]), int(fields[4])),
                        "source": fields[1], "status": fields[6]}
                netlist.cells[name] = cell
            elif kind == "P":
                net = plain(fields[2])
                netlist.net_source[net] = fields[2]
                cell["pins"][fields[1]] = net
                cell["dirs"][fields[1]] = "output" if fields[3] == "OUTPUT" else "input"
                if cell["type"] not in library:
                    macro_directions.setdefault(cell["type"], {})[fields[1]] = cell["dirs"][fields[1]]
                if len(fields) > 5:
                    cell.setdefault("pin_locations", {})[fields[1]] = (int(fields[4]), int(fields[5]))
            elif kind == "N":
                net = plain(fields[1])
                netlist.net_source[net] = fields[1]
                netlist.net_types[net] = fields[2]
            elif kind == "B":
                net = plain(fields[3]) if fields[3] else ""
                netlist.ports[fields[1]] = ("input" if fields[2] == "INPUT" else "output", net)
            elif kind == "U":
                netlist.dbu = int(fields[1])
    netlist.index()
    return netlist


def bit_names(module):
    names = {}
    ranked = sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0])))
    for name, entry in ranked:
        bits = entry["bits"]
        offset = entry.get("offset", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, str) or bit in names:
                continue
            position = offset + (len(bits) - 1 - index if entry.get("upto") else index)
            names[bit] = name if len(bits) == 1 else f"{name}[{position}]"
    return names


def port_bits(name, bits):
    return [(name if len(bits) == 1 else f"{name}[{index}]", bit) for index, bit in enumerate(bits)]


def read_patched(verilog, liberty_files, json_path):
    script = "".join(f"read_liberty -lib {path}; " for path in liberty_files)
    script += f"read_verilog {verilog}; hierarchy -top ace; write_json {json_path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise PatchError(f"yosys could not read {verilog}:\n{result.stderr[-2000:]}")
    with open(json_path) as handle:
        design = json.load(handle)["modules"]
    top = design["ace"]
    netlist = Netlist("patched")
    names = bit_names(top)

    def net_of(bit, scope=None, scope_names=None, bound=None):
        if isinstance(bit, str):
            if bit in ("0", "1"):
                return "const" + bit
            raise PatchError(f"patched: undefined bit '{bit}'")
        if bound is not None:
            if bit in bound:
                return bound[bit]
            return f"{scope}/{scope_names.get(bit, f'bit{bit}')}"
        return names.get(bit, f"bit{bit}")

    for name, entry in top["ports"].items():
        for port, bit in port_bits(name, entry["bits"]):
            netlist.ports[port] = (entry["direction"], net_of(bit))

    for name, entry in top["cells"].items():
        kind = entry["type"]
        module = design.get(kind)
        if module is not None and module.get("cells"):
            # A kept module: its cells are flattened under the instance name, and its port bits recorded.
            inner_names = bit_names(module)
            bound = {}
            ports = {}
            for port, port_entry in module["ports"].items():
                outer = entry["connections"][port]
                for (bit_name, inner_bit), outer_bit in zip(port_bits(port, port_entry["bits"]), outer):
                    bound[inner_bit] = net_of(outer_bit)
                    ports[bit_name] = {"dir": port_entry["direction"], "net": net_of(outer_bit), "bit": inner_bit}
            for inner_name, inner in module["cells"].items():
                flat = f"{name}/{inner_name}"
                cell = {"type": inner["type"], "pins": {}, "dirs": {}, "location": None, "source": flat}
                for pin, bits in inner["connections"].items():
                    for pin_name, bit in port_bits(pin, bits):
                        net = net_of(bit, name, inner_names, bound)
                        cell["pins"][pin_name] = net
                        cell["dirs"][pin_name] = inner["port_directions"][pin]
                        for port in ports.values():
                            if port["bit"] == bit:
                                key = "driver" if inner["port_directions"][pin] == "output" else "pins"
                                if key == "driver":
                                    port["driver"] = (flat, pin_name)
                                else:
                                    port.setdefault("pins", []).append((flat, pin_name))
                netlist.cells[flat] = cell
            netlist.kept[name] = ports
            continue
        cell = {"type": kind, "pins": {}, "dirs": {}, "location": None, "source": name}
        for pin, bits in entry["connections"].items():
            for pin_name, bit in port_bits(pin, bits):
                cell["pins"][pin_name] = net_of(bit)
                cell["dirs"][pin_name] = entry["port_directions"][pin]
        netlist.cells[name] = cell
    netlist.index()
    return netlist, design


# SIMULATION
def random_word(seed, key, patterns=()):
    """WIDTH random bits for a cut point. The top bits take the counterexamples of refuted proofs, one each."""
    data = hashlib.shake_256(f"{seed}:{key}".encode()).digest(WIDTH // 8)
    word = int.from_bytes(data, "little")
    for index, pattern in enumerate(patterns):
        if key in pattern:
            bit = 1 << (WIDTH - 1 - index)
            word = word | bit if pattern[key] else word & ~bit
    return word


class Simulation:
    """Random words on every cut point (ports, register and macro outputs, kept module outputs, clock gates), the
    values of every net, and the check points (register, macro and kept module inputs, output ports)."""

    def __init__(self, netlist, library, clocks, kept_pins, seed, inserted, patterns):
        self.netlist = netlist
        self.values = {"const0": 0, "const1": MASK}
        self.checks = {}
        self.check_pins = {}
        self.clock_nets = set()
        self.inside = set()
        cells = netlist.cells

        # Kept module boundaries: inputs read a word of their own, outputs are cut points.
        input_override = {}
        output_override = {}
        for instance, ports in kept_pins.items():
            for bit_name, port in ports.items():
                if port["dir"] == "input":
                    for pin in port["pins"]:
                        input_override[pin] = port["key"]
                else:
                    for driver in port["drivers"]:
                        output_override[driver] = f"kept:{instance}:{bit_name}"
        for instance, names in kept_cells(netlist, kept_pins).items():
            self.inside.update(names)
        self.kept_outputs = defaultdict(set)

        for name, (direction, net) in netlist.ports.items():
            if direction == "input" and net:
                self.values[net] = random_word(seed, f"port:{name}", patterns)

        for name, cell in cells.items():
            kind = cell["kind"]
            for pin, net in cell["pins"].items():
                if cell["dirs"][pin] != "output":
                    continue
                if kind in ("ff", "latch"):
                    word = random_word(seed, f"reg:{register_key(name)}", patterns)
                    function = library[cell["type"]].functions.get(pin, "")
                    self.values[net] = word if function == library[cell["type"]].state[0] else word ^ MASK
                elif kind == "gate":
                    self.values[net] = random_word(seed, f"gate:{netlist.label}:{name}")
                elif kind == "macro":
                    self.values[net] = random_word(seed, f"macro:{name}:{pin}", patterns)
                elif (name, pin) in output_override:
                    self.values[net] = random_word(seed, output_override[(name, pin)], patterns)

        # Clock network: from the clock ports through buffers, inverters and gate outputs.
        frontier = [netlist.ports[port][1] for port in clocks if port in netlist.ports]
        while frontier:
            net = frontier.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for name, pin in netlist.loads.get(net, []):
                if name == "port":
                    continue
                cell = cells[name]
                cell_type = library.get(cell["type"])
                if cell["kind"] == "gate" and pin == cell_type.clock_pin:
                    frontier.extend(net for pin, net in cell["pins"].items() if cell["dirs"][pin] == "output")
                elif cell["kind"] == "comb" and cell_type and (cell_type.identity or cell_type.inverting):
                    frontier.extend(net for pin, net in cell["pins"].items() if cell["dirs"][pin] == "output")

        # Combinational cells in order.
        pending = {}
        ready = []
        for name, cell in cells.items():
            if cell["kind"] != "comb" or not library[cell["type"]].functions:
                continue
            inputs = {net for pin, net in cell["pins"].items() if cell["dirs"][pin] == "input"}
            waiting = [net for net in inputs if net not in self.values]
            pending[name] = len(waiting)
            if not waiting:
                ready.append(name)
        consumers = defaultdict(list)
        for name in pending:
            cell = cells[name]
            for pin, net in cell["pins"].items():
                if cell["dirs"][pin] == "input" and net not in self.values:
                    consumers[net].append(name)
        for net in list(consumers):
            if net not in netlist.drivers:
                self.values[net] = random_word(seed, f"undriven:{net}")
                print(f"{netlist.label}: net {net} has no driver", file=sys.stderr)
                for name in consumers.pop(net):
                    pending[name] -= 1
                    if pending[name] == 0:
                        ready.append(name)
        evaluated = 0
        while ready:
            name = ready.pop()
            evaluated += 1
            cell = cells[name]
            cell_type = library[cell["type"]]
            for pin, (arguments, function) in cell_type.functions.items():
                values = []
                for argument in arguments:
                    key = (name, argument)
                    if key in input_override:
                        values.append(random_word(seed, input_override[key], patterns))
                    else:
                        values.append(self.values[cell["pins"][argument]])
                result = function(*values)
                net = cell["pins"].get(pin)
                if net is None:
                    continue
                if (name, pin) in output_override:
                    self.kept_outputs[output_override[(name, pin)]].add(result)
                    continue
                self.values[net] = result
                for consumer in consumers.pop(net, []):
                    pending[consumer] -= 1
                    if pending[consumer] == 0:
                        ready.append(consumer)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise PatchError(f"{netlist.label}: {len(stuck)} cells are on a loop or read an unknown net, "
                             f"for example {stuck[0]}")

        # Check points.
        for name, (direction, net) in netlist.ports.items():
            if direction == "output" and net and not any(fnmatch.fnmatchcase(name, glob) for glob in inserted):
                self.add_check(f"port:{name}", net, [("port", name)])
        for name, cell in cells.items():
            kind = cell["kind"]
            cell_type = library.get(cell["type"])
            if kind in ("ff", "latch"):
                for pin, net in cell["pins"].items():
                    if cell["dirs"][pin] == "input" and pin not in (cell_type.clock_pin, "SCD", "SCE"):
                        self.add_check(f"reg:{register_key(name)}:{pin}", net, [(name, pin)])
            elif kind == "macro":
                for pin, net in cell["pins"].items():
                    if cell["dirs"][pin] == "input" and net not in self.clock_nets:
                        self.add_check(f"macro:{name}:{pin}", net, [(name, pin)])
        for instance, ports in kept_pins.items():
            for bit_name, port in ports.items():
                if port["dir"] == "input" and port["pins"]:
                    # Repair can split a port's loads over buffered copies of its net, which must carry one value.
                    nets = sorted({cells[pin[0]]["pins"][pin[1]] for pin in port["pins"]})
                    if len({self.values.get(net) for net in nets}) != 1:
                        raise PatchError(f"{netlist.label}: kept input {instance}.{bit_name} is on nets {nets} of "
                                         f"different values")
                    self.add_check(f"kept_in:{instance}:{bit_name}", nets[0], port["pins"])
        for key, values in self.kept_outputs.items():
            self.checks["inside:" + key] = values.pop() if len(values) == 1 else None

    def add_check(self, key, net, pins):
        self.checks[key] = self.values.get(net)
        self.check_pins[key] = (net, pins)


def kept_cells(netlist, kept):
    """The cells of each kept instance, by the instance's name before the last '/' of theirs."""
    found = defaultdict(set)
    for name in netlist.cells:
        if "/" in name:
            instance = name.rsplit("/", 1)[0]
            if instance in kept:
                found[instance].add(name)
    return found


def kept_boundaries(patched, base):
    """Each kept instance's boundary in the base: input nets with the inside pins on them, and inside output pins
    with a load outside. The base's synthesis and repair can give the cells inside other names than the patched
    netlist's, so the boundary is found from the cells' instance prefix."""
    boundaries = {}
    inside = kept_cells(base, patched.kept)
    for instance, ports in patched.kept.items():
        cells = inside.get(instance, set())
        if not cells:
            raise PatchError(f"kept instance {instance} has no cells in the base")
        boundary_in = defaultdict(list)
        boundary_out = []
        for name in sorted(cells):
            cell = base.cells[name]
            for pin, net in cell["pins"].items():
                if cell["dirs"][pin] == "input":
                    driver = base.drivers.get(net)
                    if driver is None or driver[0] == "port" or driver[0] not in cells:
                        boundary_in[net].append((name, pin))
                elif any(load[0] == "port" or load[0] not in cells for load in base.loads.get(net, [])):
                    boundary_out.append((name, pin))
        outputs = [bit for bit, port in ports.items() if port["dir"] == "output"]
        if len(outputs) != 1:
            raise PatchError(f"kept instance {instance} has {len(outputs)} output bits; one is mapped")
        if not boundary_out:
            raise PatchError(f"kept instance {instance} drives nothing outside itself in the base")
        boundaries[instance] = (boundary_in, boundary_out, outputs[0])
    return boundaries


def kept_outputs(patched, boundaries):
    """The kept outputs alone, as cut points of a first simulation that gives the boundary nets' values."""
    patched_kept = {}
    base_kept = {}
    for instance, (_, boundary_out, output) in boundaries.items():
        patched_kept[instance] = {output: {"dir": "output", "drivers": [patched.kept[instance][output]["driver"]]}}
        base_kept[instance] = {output: {"dir": "output", "drivers": boundary_out}}
    return patched_kept, base_kept


def kept_maps(patched, boundaries, patched_values, base_values):
    """Each kept instance's port bits in the patched netlist and in the base. Each input net of the base's boundary
    is matched to the patched port bits of the same value (the outputs being cut points in both). An input that the
    ECO changes is the one value left on each side. Port bits of one value share one input word."""
    patched_kept, base_kept = kept_outputs(patched, boundaries)
    for instance, ports in patched.kept.items():
        boundary_in, _, _ = boundaries[instance]
        patched_classes = defaultdict(list)
        for bit, port in ports.items():
            if port["dir"] == "input":
                patched_classes[patched_values[port["net"]]].append(bit)
        base_classes = defaultdict(list)
        for net in boundary_in:
            base_classes[base_values[net]].append(net)
        pairs = [(value, value) for value in patched_classes if value in base_classes]
        left_patched = [value for value in patched_classes if value not in base_classes]
        left_base = [value for value in base_classes if value not in patched_classes]
        if left_patched or left_base:
            if len(left_patched) != 1 or len(left_base) != 1 or len(patched_classes[left_patched[0]]) != 1:
                raise PatchError(f"kept instance {instance}: {len(left_patched)} patched and {len(left_base)} base "
                                 f"input values have no match, which is not mapped")
            pairs.append((left_patched[0], left_base[0]))
        for patched_value, base_value in pairs:
            bits = patched_classes[patched_value]
            key = f"kept_in:{instance}:{bits[0]}"
            pins = [pin for net in base_classes[base_value] for pin in boundary_in[net]]
            for bit in bits:
                patched_kept[instance][bit] = {"dir": "input", "pins": ports[bit].get("pins", []), "key": key}
                base_kept[instance][bit] = {"dir": "input", "pins": pins, "key": key}
    return patched_kept, base_kept


# CLOCKS
def clock_source(netlist, simulation, library, name):
    """The port, inversion and enables of the clock that reaches a register or gate."""
    cell = netlist.cells[name]
    net = cell["pins"][library[cell["type"]].clock_pin]
    enables = []
    inversions = 0
    for _ in range(200):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return (driver[1], inversions % 2, tuple(enables))
        driver_cell = netlist.cells[driver[0]]
        driver_type = library.get(driver_cell["type"])
        if driver_cell["kind"] == "gate":
            enables.append(simulation.values[driver_cell["pins"]["GATE"]])
            net = driver_cell["pins"][driver_type.clock_pin]
        elif driver_type and (driver_type.identity or driver_type.inverting):
            inversions += driver_type.inverting
            net = next(n for p, n in driver_cell["pins"].items() if driver_cell["dirs"][p] == "input")
        else:
            return None
    return None


# PATCH
def pin_location(cell, pin):
    return cell.get("pin_locations", {}).get(pin, cell["location"])


class Patch:
    def __init__(self, args, library, base, patched, base_sim, patched_sim, excluded):
        self.args = args
        self.excluded = excluded
        self.library = library
        self.base = base
        self.patched = patched
        self.base_sim = base_sim
        self.patched_sim = patched_sim
        self.prefix = args.prefix
        self.realized = {}
        self.proofs = []
        self.new_cells = {}
        self.new_nets = []
        self.connections = []     # (instance, pin, old net, new net)
        self.lines = []
        self.counters = defaultdict(int)
        self.load_count = defaultdict(int)
        for net, loads in base.loads.items():
            self.load_count[net] = len(loads)

        # Reusable nets of the base by value, and by complement.
        self.by_value = defaultdict(list)
        for net, value in base_sim.values.items():
            if net in base_sim.clock_nets or net not in base.drivers:
                continue
            driver = base.drivers[net]
            if driver[0] != "port" and driver[0] in base_sim.inside:
                continue
            if driver[0] != "port" and base.cells[driver[0]]["kind"] == "gate":
                continue
            self.by_value[value].append(net)

    def location_of_net(self, net):
        driver = self.base.drivers.get(net)
        if driver and driver[0] != "port":
            return pin_location(self.base.cells[driver[0]], driver[1])
        return None

    def distance(self, first, second):
        if first is None or second is None:
            return 0
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def pick(self, net, candidates, anchor):
        allowed = [candidate for candidate in candidates if (net, candidate) not in self.excluded]
        if not allowed:
            return None
        return min(allowed, key=lambda candidate: (self.distance(self.location_of_net(candidate), anchor), candidate))

    def new_name(self, kind):
        self.counters[kind] += 1
        return f"{self.prefix}_{kind}_{self.counters[kind]}"

    def add_cell(self, name, master, pins, anchor, note):
        self.new_cells[name] = {"type": master, "pins": dict(pins), "anchor": anchor}
        for pin, net in pins.items():
            self.load_count[net] += 1
        shown = ", ".join(f"{pin}={net}" for pin, net in pins.items())
        self.lines.append(f"add {name} {master} ({shown}){note}")

    def constant(self, value, anchor):
        master = "sg13g2_tiehi" if value else "sg13g2_tielo"
        pin = "L_HI" if value else "L_LO"
        best = None
        for name, cell in self.base.cells.items():
            if cell["type"] != master:
                continue
            net = cell["pins"].get(pin)
            if net is None or self.load_count[net] >= self.args.tie_fanout:
                continue
            distance = self.distance(cell["location"], anchor)
            if distance <= self.args.tie_reach * self.base.dbu and (best is None or distance < best[0]):
                best = (distance, net)
        for name, cell in self.new_cells.items():
            if cell["type"] == master and self.load_count[cell["pins"][pin]] < self.args.tie_fanout:
                distance = self.distance(cell.get("anchor"), anchor)
                if distance <= self.args.tie_reach * self.base.dbu and (best is None or distance < best[0]):
                    best = (distance, cell["pins"][pin])
        if best:
            return best[1]
        name = self.new_name("tie")
        net = self.new_name("net")
        self.new_nets.append(net)
        self.add_cell(name, master, {pin: net}, anchor, "")
        return net

    def realize(self, net, anchor, depth=0):
        """A net of the base, existing or added, that carries the patched netlist's net."""
        if net in self.realized:
            return self.realized[net]
        if depth > 400:
            raise PatchError(f"cannot map {net}: the cone is deeper than 400 gates")
        value = self.patched_sim.values.get(net)
        if value is None:
            raise PatchError(f"cannot map {net}: it has no value in the patched netlist")
        if value in (0, MASK):
            result = self.constant(value == MASK, anchor)
            self.realized[net] = result
            return result
        result = self.pick(net, self.by_value.get(value, []), anchor)
        if result is not None:
            self.proofs.append((net, result, False))
            self.realized[net] = result
            return result

        driver = self.patched.drivers.get(net)
        if driver is None:
            raise PatchError(f"cannot map {net}: no net of the base carries it and nothing drives it")
        if driver[0] == "port":
            raise PatchError(f"cannot map {net}: no net of the base carries it and it comes from port {driver[1]}")
        cell = self.patched.cells[driver[0]]
        cell_type = self.library.get(cell["type"])
        if cell["kind"] != "comb" or cell_type is None:
            raise PatchError(f"cannot map {net}: no net of the base carries it and its driver {driver[0]} is a "
                             f"{cell['type']}")
        inputs = {pin: source for pin, source in cell["pins"].items() if cell["dirs"][pin] == "input"}
        if cell_type.identity:
            result = self.realize(next(iter(inputs.values())), anchor, depth + 1)
            self.realized[net] = result
            return result
        source = None if cell_type.inverting else self.pick(net, self.by_value.get(value ^ MASK, []), anchor)
        if source is not None:
            self.proofs.append((net, source, True))
            result = self.new_name("net")
            self.new_nets.append(result)
            self.add_cell(self.new_name("gate"), "sg13g2_inv_1", {"A": source, "Y": result}, anchor,
                          f" for {net}, the complement of {source}")
            self.realized[net] = result
            return result
        pins = {pin: self.realize(source, anchor, depth + 1) for pin, source in inputs.items()}
        result = self.new_name("net")
        self.new_nets.append(result)
        output = next(pin for pin in cell["pins"] if cell["dirs"][pin] == "output")
        pins[output] = result
        self.add_cell(self.new_name("gate"), cell["type"], pins, anchor, f" for {net}")
        self.realized[net] = result
        return result

    def connect(self, instance, pin, old, new):
        if old == new:
            return
        self.connections.append((instance, pin, old, new))
        self.load_count[new] += 1
        if old:
            self.load_count[old] -= 1
        self.lines.append(f"reconnect {instance}/{pin} from {old or 'nothing'} to {new}")


def scan_master(library, master):
    twin = master.replace("sg13g2_d", "sg13g2_sd", 1)
    if twin not in library:
        raise PatchError(f"{master} has no scan twin in the kit")
    return twin


def scan_successors(base, library, net):
    """The scan inputs and scan_out port buffers that a net reaches through buffers and delay cells."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, depth = frontier.pop()
        if current in seen or depth > 8:
            continue
        seen.add(current)
        for name, pin in base.loads.get(current, []):
            if name == "port":
                if pin.startswith("scan_out"):
                    found.append((name, pin))
                continue
            cell = base.cells[name]
            if pin == "SCD":
                found.append((name, pin))
                continue
            cell_type = library.get(cell["type"])
            if cell_type is None or not cell_type.identity:
                continue
            output = next(net for pin, net in cell["pins"].items() if cell["dirs"][pin] == "output")
            if any(load == "port" and port.startswith("scan_out") for load, port in base.loads.get(output, [])):
                found.append((name, pin))
            else:
                frontier.append((output, depth + 1))
    return found


def chains(base, library):
    """Each scan chain from its scan_in port: the flops in order, and for each the pin that follows it."""
    result = []
    for port in sorted(port for port in base.ports if port.startswith("scan_in")):
        net = base.ports[port][1]
        flops = []
        following = {}
        while True:
            found = scan_successors(base, library, net)
            if len(found) != 1:
                raise PatchError(f"the chain of {port} forks or stops after {len(flops)} flops ({found})")
            if flops:
                following[flops[-1]] = found[0]
            name, pin = found[0]
            if pin != "SCD":
                break
            flops.append(name)
            net = base.cells[name]["pins"]["Q"]
            if len(flops) > 100000:
                raise PatchError(f"the chain of {port} loops")
        result.append((port, flops, following))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist and placement dump of the routed base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="the kit's standard cell Liberty")
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, help="folder for patch.tcl, miter.v and the report")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--max-added", type=int, default=250)
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--tie-reach", type=float, default=80.0)
    parser.add_argument("--leaf-fanout", type=int, default=8)
    parser.add_argument("--chain-limit", type=int, default=400)
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that scan adds or rewires, not compared")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.design) as handle:
        clocks = [clock["port"] for clock in json.load(handle)["clocks"]]
    library = read_liberty(args.liberty)
    macro_directions = {}
    base = read_base(args.base, library, macro_directions)
    patched, _ = read_patched(args.patched, [args.liberty] + args.macro_liberty, os.path.join(args.out, "patched.json"))
    for netlist in (base, patched):
        for name, cell in netlist.cells.items():
            if cell["type"] not in library and cell["type"] not in macro_directions:
                raise PatchError(f"{netlist.label}: {name} is a {cell['type']}, which is neither a kit cell nor a "
                                 f"macro of the base")
            cell["kind"] = library[cell["type"]].kind if cell["type"] in library else "macro"
    print(f"base: {len(base.cells)} instances, patched: {len(patched.cells)} cells, "
          f"{len(patched.kept)} kept module instances")

    # REGISTERS
    # Registers are paired by name. A numbered one (_123_) takes its name from the order of synthesis, so it would
    # stand as dropped in one netlist and new in the other, and every cone that reads it would differ.
    for netlist in (base, patched):
        numbered = sorted(name for name, cell in netlist.cells.items()
                          if cell["kind"] in ("ff", "latch") and re.fullmatch(r"_[0-9]+_", name))
        if numbered:
            raise PatchError(f"{netlist.label}: {len(numbered)} registers have numbered names, for example "
                             f"{numbered[0]}, and cannot be paired by name")
    base_registers = {register_key(name): name for name, cell in base.cells.items() if cell["kind"] in ("ff", "latch")}
    patched_registers = {register_key(name): name for name, cell in patched.cells.items()
                         if cell["kind"] in ("ff", "latch")}
    added_registers = sorted(set(patched_registers) - set(base_registers))
    dropped_registers = sorted(set(base_registers) - set(patched_registers))
    print(f"registers: {len(base_registers)} in the base, {len(patched_registers)} patched, "
          f"{len(added_registers)} new, {len(dropped_registers)} no longer in the patched netlist")
    for key in dropped_registers:
        print(f"  kept in place, unread by the patched logic: {base_registers[key]}")

    # SIMULATION, PATCH AND PROOF
    # A base net that random simulation takes for a patched one can still differ in a rare case. The counterexample
    # of each refuted proof joins the patterns, the refuted pair is barred, and the patch is built again.
    patterns = []
    excluded = set()
    boundaries = kept_boundaries(patched, base)
    patched_outputs, base_outputs = kept_outputs(patched, boundaries)
    patched_first = Simulation(patched, library, clocks, patched_outputs, args.seed, args.inserted, [])
    base_first = Simulation(base, library, clocks, base_outputs, args.seed, args.inserted, [])
    patched_kept, base_kept = kept_maps(patched, boundaries, patched_first.values, base_first.values)
    for attempt in range(1, 11):
        base_sim = Simulation(base, library, clocks, base_kept, args.seed, args.inserted, patterns)
        patched_sim = Simulation(patched, library, clocks, patched_kept, args.seed, args.inserted, patterns)

        # KEPT MODULES
        for key, value in patched_sim.checks.items():
            if key.startswith("inside:") and base_sim.checks.get(key) != value:
                raise PatchError(f"the logic inside kept module output {key[7:]} differs from the base")

        # CHANGED CHECK POINTS
        changed = []
        for key, value in patched_sim.checks.items():
            if key.startswith("inside:"):
                continue
            if key not in base_sim.checks:
                if key.startswith("reg:") and key.split(":")[1] in added_registers:
                    continue
                raise PatchError(f"check point {key} of the patched netlist has no counterpart in the base")
            if base_sim.checks[key] != value:
                changed.append(key)

        # CLOCKS
        def clock_groups(netlist, simulation):
            groups = {}
            for name, cell in netlist.cells.items():
                if cell["kind"] in ("ff", "latch"):
                    groups[register_key(name)] = clock_source(netlist, simulation, library, name)
            return groups

        base_clocks = clock_groups(base, base_sim)
        patched_clocks = clock_groups(patched, patched_sim)

        # A register's next state is its data where every clock gate on its way is enabled, and its own value
        # elsewhere. Synthesis can share that out between gate and data another way, so the two netlists are
        # compared on the next state, and only a changed one counts.
        def next_state(simulation, clocks_of, key):
            enable = MASK
            for word in clocks_of[key][2]:
                enable &= word
            value = random_word(args.seed, f"reg:{key}", patterns)
            return (enable & simulation.checks[f"reg:{key}:D"]) | (~enable & value & MASK)

        for key, name in sorted(patched_registers.items()):
            if key not in base_registers:
                continue
            if patched_clocks[key] is None or base_clocks[key] is None:
                raise PatchError(f"the clock of register {name} could not be traced")
            same_next = next_state(patched_sim, patched_clocks, key) == next_state(base_sim, base_clocks, key)
            if same_next and f"reg:{key}:D" in changed:
                changed.remove(f"reg:{key}:D")
                print(f"  same next state, other split between clock gate and data: {name}")
            if patched_clocks[key] != base_clocks[key] and (not same_next or
                                                            patched_clocks[key][:2] != base_clocks[key][:2]):
                raise PatchError(f"the clock or clock enable of register {name} changed, which is not mapped")
        print(f"check points: {len(patched_sim.checks)}, changed: {len(changed)}")
        for key in sorted(changed):
            print(f"  changed: {key}")

        # The first mapping only places the new flops, and the second maps their inputs from those places.
        mapping = (args, library, base, patched, base_sim, patched_sim, excluded, changed, base_registers,
                   patched_registers, added_registers, base_clocks, patched_clocks)
        flop_places = None
        if added_registers:
            _, _, first = build_patch(*mapping)
            names = [patched.cells[patched_registers[key]]["source"] for key in added_registers]
            flop_places = {name: first[name] for name in names}
        patch, removed, location = build_patch(*mapping, flop_places)
        failed, examples = prove(args, library, base, patched, base_sim, patched_sim, patch.proofs, patched_kept,
                                 base_kept)
        if not failed:
            break
        print(f"attempt {attempt}: {len(failed)} reused nets refuted, simulated again with their counterexamples")
        excluded.update((p_net, b_net) for p_net, b_net, _ in failed)
        patterns.extend(examples)
    else:
        raise PatchError("reused nets still refuted after 10 attempts")

    # REPORT
    added = len(patch.new_cells)
    flops = sum(1 for cell in patch.new_cells.values() if library[cell["type"]].kind == "ff")
    summary = (f"ECO PATCH {args.prefix}: {added} instances added ({flops} flops), {len(removed)} removed, "
               f"{len(patch.connections)} pins reconnected, {len(patch.proofs)} base nets reused and proved")
    with open(os.path.join(args.out, "patch.txt"), "w") as handle:
        handle.write("\n".join(patch.lines + [summary]) + "\n")
    print("\n".join(patch.lines))
    print(summary)
    if added > args.max_added:
        raise PatchError(f"{added} instances added, over the limit of {args.max_added}")

    # PATCH SCRIPT
    def quoted(name):
        return "{" + name + "}"

    def base_net(net):
        return base.net_source[net] if net in base.net_source else odb_name(net)

    with open(os.path.join(args.out, "patch.tcl"), "w") as handle:
        for net in patch.new_nets:
            handle.write(f"eco_add_net {quoted(odb_name(net))}\n")
        for name, cell in patch.new_cells.items():
            x, y = location[name]
            handle.write(f"eco_add_cell {quoted(odb_name(name))} {cell['type']} {x} {y}\n")
            for pin, net in cell["pins"].items():
                handle.write(f"eco_connect {quoted(odb_name(name))} {pin} {quoted(base_net(net))}\n")
        for instance, pin, old, new in patch.connections:
            handle.write(f"eco_connect {quoted(base.cells[instance]['source'])} {pin} {quoted(base_net(new))}\n")
        for name in removed:
            handle.write(f"eco_remove_cell {quoted(base.cells[name]['source'])}\n")


TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")


def placement_pins(library, cell):
    """The pins whose nets place a cell. A flop follows its data input and its output only, since its reset, scan
    and clock nets reach far and are served by whatever is near."""
    if library[cell["type"]].kind != "ff":
        return list(cell["pins"])
    return [pin for pin in cell["pins"] if pin == "D" or library[cell["type"]].directions.get(pin) == "output"]


def relax(patch, base, base_sim, gone, fixed=None):
    """New cells at the mean place of the cells and macro pins that share a net with them, ignoring clock nets, tie
    nets and nets of over 40 pins."""
    members = defaultdict(set)
    for name, cell in base.cells.items():
        if name not in gone:
            for pin, net in cell["pins"].items():
                members[net].add((name, pin))
    for instance, pin, old, new in patch.connections:
        members[old].discard((instance, pin))
        members[new].add((instance, pin))
    location = {}
    for name, cell in patch.new_cells.items():
        for pin, net in cell["pins"].items():
            members[net].add((name, pin))
        location[name] = (fixed or {}).get(name) or cell["anchor"]
    ties = {net for name, cell in list(base.cells.items()) + list(patch.new_cells.items())
            if cell["type"] in TIE_MASTERS for net in cell["pins"].values()}

    # A new flop that reads a macro output stays at that pin, as every SRAM read register of the base does.
    fixed = dict(fixed or {})
    for name, cell in patch.new_cells.items():
        driver = base.drivers.get(cell["pins"].get("D")) if patch.library[cell["type"]].kind == "ff" else None
        if driver and driver[0] != "port" and base.cells[driver[0]]["kind"] == "macro":
            fixed[name] = pin_location(base.cells[driver[0]], driver[1])
            location[name] = fixed[name]

    def place(member):
        name, pin = member
        if name in location:
            return location[name]
        return pin_location(base.cells[name], pin)

    for _ in range(40):
        for name, cell in patch.new_cells.items():
            if name in fixed:
                continue
            nets = [cell["pins"][pin] for pin in placement_pins(patch.library, cell)]
            points = [place(other) for net in nets
                      if net not in base_sim.clock_nets and net not in ties and len(members[net]) <= 40
                      for other in members[net] if other[0] != name and place(other)]
            if points:
                location[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    return location


def build_patch(args, library, base, patched, base_sim, patched_sim, excluded, changed, base_registers,
                patched_registers, added_registers, base_clocks, patched_clocks, flop_places=None):
    patch = Patch(args, library, base, patched, base_sim, patched_sim, excluded)

    # NEW REGISTERS
    # Each new flop is the scan twin of the patched netlist's flop, on the patched netlist's Q net name.
    new_flops = {}
    for key in added_registers:
        source = patched.cells[patched_registers[key]]
        q_pin = next(pin for pin in source["pins"] if source["dirs"][pin] == "output")
        q_net = source["pins"][q_pin]
        base_q = q_net if q_net not in base.net_source else f"{args.prefix}_{q_net}"
        patch.new_nets.append(base_q)
        patch.realized[q_net] = base_q
        new_flops[key] = {"name": source["source"], "master": scan_master(library, source["type"]), "q": base_q,
                          "q_pin": q_pin, "source": source}

    # CHANGED LOGIC
    for key in sorted(changed):
        net, _ = patched_sim.check_pins[key]
        _, base_pins = base_sim.check_pins[key]
        anchors = [pin_location(base.cells[name], pin) for name, pin in base_pins if name != "port"]
        new_net = patch.realize(net, anchors[0] if anchors else None)
        for name, pin in base_pins:
            if name == "port":
                driver = base.drivers.get(base_sim.check_pins[key][0])
                if not driver or driver[0] == "port" or not library[base.cells[driver[0]]["type"]].identity:
                    raise PatchError(f"output port {pin} changed and has no port buffer to reconnect")
                cell = base.cells[driver[0]]
                name, pin = driver[0], next(p for p in cell["pins"] if cell["dirs"][p] == "input")
            patch.connect(name, pin, base.cells[name]["pins"][pin], new_net)

    # NEW FLOPS' DATA AND RESET
    # With the flops' places from a first mapping, each flop takes the nearest base net or tie cell that carries a
    # reset or a constant, so that no far tie net with too many loads is shared by all of them.
    for key, flop in sorted(new_flops.items()):
        source = flop["source"]
        clock_pin = library[source["type"]].clock_pin
        here = (flop_places or {}).get(flop["name"])
        pins = {}
        for pin, net in source["pins"].items():
            if source["dirs"][pin] != "input" or pin == clock_pin:
                continue
            value = patched_sim.values.get(net)
            if here is None or pin == "D" or value is None:
                pins[pin] = patch.realize(net, here)
            elif value in (0, MASK):
                pins[pin] = patch.constant(value == MASK, here)
            else:
                reused = patch.pick(net, patch.by_value.get(value, []), here)
                if reused is None:
                    pins[pin] = patch.realize(net, here)
                else:
                    patch.proofs.append((net, reused, False))
                    pins[pin] = reused
        pins[flop["q_pin"]] = flop["q"]
        patch.add_cell(flop["name"], flop["master"], pins, None, "")
        flop["line"] = len(patch.lines) - 1

    # NEW FLOPS' CLOCK AND SCAN
    # Each flop's place follows from its data and loads first. It then takes the nearest leaf net of its clock and
    # enables that is under the fanout limit, and goes into a chain of its clock with room, after the nearest flop.
    location = relax(patch, base, base_sim, set())
    leaf_loads = defaultdict(int)
    for net, items in base.loads.items():
        leaf_loads[net] = len(items)
    chain_length = {}
    scan_next = {}
    chain_of = {}
    for port, flops, following in chains(base, library):
        chain_length[port] = len(flops)
        for flop in flops:
            chain_of[flop] = port
        scan_next.update(following)
    for key, flop in sorted(new_flops.items()):
        cell = patch.new_cells[flop["name"]]
        here = location[flop["name"]]
        wanted = patched_clocks[key]
        if wanted is None:
            raise PatchError(f"new register {flop['name']}: its clock could not be traced in the patched netlist")
        leaves = {}
        for other, name in base_registers.items():
            if base_clocks[other] == wanted:
                base_cell = base.cells[name]
                leaf = base_cell["pins"][library[base_cell["type"]].clock_pin]
                if leaf_loads[leaf] < args.leaf_fanout:
                    leaves[leaf] = patch.location_of_net(leaf)
        if not leaves:
            raise PatchError(f"new register {flop['name']}: no leaf of its clock and enables has fewer than "
                             f"{args.leaf_fanout} loads")
        leaf = min(leaves, key=lambda net: (patch.distance(leaves[net], here), net))
        leaf_loads[leaf] += 1
        cell["pins"][library[flop["source"]["type"]].clock_pin] = leaf

        near = None
        for other, name in base_registers.items():
            port = chain_of.get(name)
            if port is None or base_clocks[other] is None or base_clocks[other][0] != wanted[0]:
                continue
            if chain_length[port] >= args.chain_limit:
                continue
            distance = patch.distance(base.cells[name]["location"], here)
            if near is None or distance < near[0]:
                near = (distance, name, port)
        if near is None:
            raise PatchError(f"new register {flop['name']}: no scan chain of {wanted[0]} has room")
        _, previous, port = near
        chain_length[port] += 1
        # The new flop goes in just ahead of the pin that follows the previous flop, so that any hold delay cells
        # between the two stay on the path.
        successor, successor_pin = scan_next[previous]
        if successor in patch.new_cells:
            cell["pins"]["SCD"] = patch.new_cells[successor]["pins"][successor_pin]
            patch.new_cells[successor]["pins"][successor_pin] = flop["q"]
        else:
            cell["pins"]["SCD"] = base.cells[successor]["pins"][successor_pin]
            patch.connect(successor, successor_pin, base.cells[successor]["pins"][successor_pin], flop["q"])
        scan_next[previous] = (flop["name"], "SCD")
        cell["pins"]["SCE"] = base.cells[previous]["pins"]["SCE"]
        flop["note"] = f", clock leaf {leaf}, scan after {previous} on the chain of {port}"
    for flop in new_flops.values():
        cell = patch.new_cells[flop["name"]]
        shown = ", ".join(f"{pin}={net}" for pin, net in cell["pins"].items())
        patch.lines[flop["line"]] = f"add {flop['name']} {flop['master']} ({shown}){flop['note']}"

    # SWEEP
    # Cells of the base whose outputs lost every load go, and so do their own drivers in turn.
    loads = defaultdict(set)
    for net, items in base.loads.items():
        loads[net] = set(items)
    for instance, pin, old, new in patch.connections:
        if old:
            loads[old].discard((instance, pin))
    for name, cell in patch.new_cells.items():
        for pin, net in cell["pins"].items():
            if library[cell["type"]].directions.get(pin) != "output":
                loads[net].add((name, pin))
    queue = sorted({base.drivers[old][0] for _, _, old, _ in patch.connections
                    if old and old in base.drivers and base.drivers[old][0] != "port"})
    removed = []
    gone = set()
    while queue:
        name = queue.pop()
        cell = base.cells.get(name)
        if name in gone or cell is None or cell["kind"] != "comb" or not library[cell["type"]].functions:
            continue
        if any(loads[net] for pin, net in cell["pins"].items() if cell["dirs"][pin] == "output"):
            continue
        gone.add(name)
        removed.append(name)
        for pin, net in cell["pins"].items():
            if cell["dirs"][pin] == "input":
                loads[net].discard((name, pin))
                driver = base.drivers.get(net)
                if driver and driver[0] != "port" and not loads[net]:
                    queue.append(driver[0])
    for name in removed:
        patch.lines.append(f"remove {base.cells[name]['source']} {base.cells[name]['type']}")

    location = relax(patch, base, base_sim, gone)
    unplaced = [name for name, place in location.items() if place is None]
    if unplaced:
        raise PatchError(f"{len(unplaced)} new cells share no net with a placed cell, for example {unplaced[0]}")
    return patch, removed, location


def cone(netlist, simulation, net, cells, cuts, override_outputs):
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.drivers.get(current)
        if current in ("const0", "const1"):
            continue
        if driver is None:
            raise PatchError(f"proof: net {current} of the {netlist.label} netlist has no driver")
        if driver[0] == "port":
            cuts[current] = f"port:{driver[1]}"
            continue
        cell = netlist.cells[driver[0]]
        if driver in override_outputs:
            cuts[current] = override_outputs[driver]
            continue
        if cell["kind"] in ("ff", "latch"):
            cuts[current] = (f"reg:{register_key(driver[0])}", cell["type"], driver[1])
            continue
        if cell["kind"] == "macro":
            cuts[current] = f"macro:{driver[0]}:{driver[1]}"
            continue
        if cell["kind"] != "comb":
            raise PatchError(f"proof: net {current} is driven by {driver[0]}, a {cell['type']}")
        cells.add(driver[0])
        for pin, source in cell["pins"].items():
            if cell["dirs"][pin] == "input":
                stack.append(source)


def prove(args, library, base, patched, base_sim, patched_sim, pairs, patched_kept, base_kept):
    if not pairs:
        print("ECO PROOF: no base net reused, nothing to prove")
        return [], []
    sides = {}
    for label, netlist, simulation, kept in (("p", patched, patched_sim, patched_kept),
                                             ("b", base, base_sim, base_kept)):
        overrides = {}
        for instance, ports in kept.items():
            for bit_name, port in ports.items():
                for driver in port.get("drivers", []):
                    overrides[driver] = f"kept:{instance}:{bit_name}"
        cells = set()
        cuts = {}
        for p_net, b_net, _ in pairs:
            cone(netlist, simulation, p_net if label == "p" else b_net, cells, cuts, overrides)
        sides[label] = (netlist, cells, cuts)

    inputs = {}

    def input_of(cut):
        if isinstance(cut, tuple):
            key, cell_type, pin = cut
            function = library[cell_type].functions.get(pin, "")
            name = inputs.setdefault(key, f"cut_{len(inputs)}")
            return name if function == library[cell_type].state[0] else f"~{name}"
        return inputs.setdefault(cut, f"cut_{len(inputs)}")

    body = []

    def wire(label, net):
        name = f"{label}_{len(wire_names)}" if (label, net) not in wire_names else wire_names[(label, net)]
        wire_names[(label, net)] = name
        return name

    wire_names = {}
    for label, (netlist, cells, cuts) in sides.items():
        for net, cut in cuts.items():
            body.append(f"  assign {wire(label, net)} = {input_of(cut)};")
        for index, name in enumerate(sorted(cells)):
            cell = netlist.cells[name]
            connections = []
            for pin, net in cell["pins"].items():
                if net in ("const0", "const1"):
                    connections.append(f".{pin}(1'b{net[-1]})")
                else:
                    connections.append(f".{pin}({wire(label, net)})")
            body.append(f"  {cell['type']} {label}_cell_{index} ({', '.join(connections)});")
    outputs = []
    for index, (p_net, b_net, complement) in enumerate(pairs):
        operator = "^~" if complement else "^"
        p_side = "1'b" + p_net[-1] if p_net in ("const0", "const1") else wire("p", p_net)
        body.append(f"  assign differ_{index} = {p_side} {operator} {wire('b', b_net)};")
        outputs.append(f"differ_{index}")
    miter = os.path.join(args.out, "miter.v")
    with open(miter, "w") as handle:
        ports = ", ".join([f"input {name}" for name in inputs.values()] + [f"output {name}" for name in outputs])
        handle.write(f"module eco_miter ({ports});\n")
        for name in sorted(wire_names.values()):
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(body) + "\nendmodule\n")
    script = (f"read_liberty -ignore_miss_func {args.liberty}; read_verilog {miter}; hierarchy -top eco_miter; "
              f"flatten; opt_clean; " + " ".join(f"sat -show-inputs -prove {name} 0;" for name in outputs))
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    with open(os.path.join(args.out, "proof.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", result.stdout)
    failed = [pairs[index] for index, verdict in enumerate(verdicts) if "FAIL" in verdict]

    # Counterexamples, as values of the cut points.
    keys = {name: key for key, name in inputs.items()}
    examples = []
    for block in result.stdout.split("model found: FAIL!")[1:]:
        example = {}
        for name, value in re.findall(r"^\s+\\(cut_\d+)\s+(\d+)\s", block.split("Solving problem")[0], re.M):
            example[keys[name]] = int(value)
        examples.append(example)
    if result.returncode != 0 or len(verdicts) != len(outputs):
        raise PatchError(f"proof: yosys ran {len(verdicts)} of {len(outputs)} proofs, see {args.out}/proof.log")
    for p_net, b_net, complement in failed:
        print(f"not equal: patched {p_net} and base {'NOT ' if complement else ''}{b_net}")
    if not failed:
        cells = sum(len(side[1]) for side in sides.values())
        print(f"ECO PROOF: {len(outputs)} reused nets proved equal to the patched logic ({cells} cells in the miter)")
    return failed, examples


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"ECO PATCH FAILED: {error}", file=sys.stderr)
        sys.exit(1)
