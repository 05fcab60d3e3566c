#!/usr/bin/env python3
"""Reset-domain crossings of the tile's top level in its RTL

Lists every register, latch, memory, clock gate or macro input that samples, on a clock it
shares and through logic alone, a register whose reset is another one, asserted
asynchronously. Allowlist lines read SOURCE_PATTERN SINK_PATTERN reason. Exit status 0 when
every crossing is allowed, 1 when one is not, 2 when the check cannot run.
"""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
import traceback
from pathlib import Path

TOP = ""
RTL_FOLDERS = ("rtl/cells", "rtl/bank", "rtl/top")
MACROS = ()
CORNER = "typ_1p20V_25C"
MISSION = {"test_mode": 0, "scan_en": 0}
RESET_SYNCHRONIZER = "reset_sync"
YOSYS_TIMEOUT = 900

EMPTY = frozenset()


class CheckError(Exception):
    pass


# Liberty

def liberty_tree(path):
    """Groups of a Liberty file as nested dicts with name, argument, attributes and children."""
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    # Some of the kit's attributes end at the line without a semicolon.
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*)\s*;?|(\}))')
    root = {"name": "root", "argument": "", "attributes": {}, "children": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}: Liberty text not understood near line {line}")
        position = match.end()
        if match.group(1):
            if match.group(3) == "{":
                group = {"name": match.group(1), "argument": match.group(2).strip().strip('"'),
                         "attributes": {}, "children": []}
                stack[-1]["children"].append(group)
                stack.append(group)
        elif match.group(4):
            stack[-1]["attributes"][match.group(4)] = match.group(5).strip().strip('"').strip()
        elif match.group(6):
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


def parse_function(text):
    """Liberty boolean function as a nested tuple."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    def product():
        node = exclusive()
        while peek() is not None and (peek() in ("*", "&", "!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        item = take() if peek() is not None else None
        if item == "(":
            node = expression()
            if peek() != ")":
                raise CheckError(f"function {text!r}: missing parenthesis")
            take()
            return node
        if item in ("0", "1"):
            return ("const", int(item))
        if item and re.match(r"[A-Za-z_]", item):
            return ("var", item)
        raise CheckError(f"function {text!r}: unexpected {item!r}")

    node = expression()
    if position != len(tokens):
        raise CheckError(f"function {text!r}: trailing {tokens[position:]}")
    return node


def function_inputs(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_inputs(child) for child in node[1:]))


def evaluate_function(node, values):
    """Three-valued evaluation: 0, 1 or None for unknown."""
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values.get(node[1])
    if kind == "not":
        value = evaluate_function(node[1], values)
        return None if value is None else 1 - value
    left = evaluate_function(node[1], values)
    right = evaluate_function(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


class LibertyCell:
    def __init__(self, group):
        self.name = group["argument"]
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.asynchronous = []
        self.enable_pin = None
        self.kind = "combinational"
        sequential = []
        for child in group["children"]:
            if child["name"] in ("pin", "bus"):
                name = re.sub(r"\[.*\]$", "", child["argument"])
                self.pins[name] = child["attributes"].get("direction", "")
                if child["attributes"].get("clock") == "true":
                    self.clock_pins.add(name)
                if "function" in child["attributes"]:
                    self.functions[name] = parse_function(child["attributes"]["function"])
                if child["attributes"].get("clock_gate_enable_pin") == "true":
                    self.enable_pin = name
                for pin in child["children"]:
                    if pin["name"] == "pin" and pin["attributes"].get("clock") == "true":
                        self.clock_pins.add(name)
            elif child["name"] in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
                sequential.append(child)
        if "clock_gating_integrated_cell" in group["attributes"]:
            self.kind = "clock_gate"
            gate_clocks = [child["argument"] for child in group["children"]
                           if child["name"] == "pin" and child["attributes"].get("clock_gate_clock_pin") == "true"]
            outputs = [child["argument"] for child in group["children"]
                       if child["name"] == "pin" and child["attributes"].get("clock_gate_out_pin") == "true"]
            if len(gate_clocks) != 1 or len(outputs) != 1 or self.enable_pin is None:
                raise CheckError(f"clock gate {self.name}: pins not understood")
            self.clock_pins = set(gate_clocks)
            return
        for child in sequential:
            if child["name"] == "memory":
                self.kind = "macro"
            elif child["name"] in ("ff", "latch"):
                self.kind = child["name"]
                attributes = child["attributes"]
                clock = attributes.get("clocked_on") or attributes.get("enable")
                if not clock:
                    raise CheckError(f"{self.name}: {child['name']} group without a clock")
                self.clock_pins = function_inputs(parse_function(clock))
                for control in ("clear", "preset"):
                    if control in attributes:
                        self.asynchronous.append(parse_function(attributes[control]))
            else:
                raise CheckError(f"{self.name}: sequential group {child['name']} not understood")
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if self.kind == "combinational" and any(pin not in self.functions for pin in outputs):
            self.kind = "macro"


def read_liberty(paths):
    cells = {}
    for path in paths:
        for group in liberty_tree(path)["children"]:
            for cell in group["children"]:
                if cell["name"] == "cell":
                    cells[cell["argument"]] = LibertyCell(cell)
    return cells


# Netlist

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
REDUCING = {"$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_bool",
            "$reduce_xor", "$reduce_xnor", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge"}
WORD = {"$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$neg", "$shl", "$shr",
        "$sshl", "$sshr", "$shift", "$shiftx", "$bmux", "$demux", "$lut", "$sop", "$tribuf"}
SELECTING = {"$mux", "$pmux", "$bwmux"}
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
IGNORED = {"$scopeinfo", "$meminit", "$meminit_v2", "$print", "$check", "$assert", "$assume",
           "$cover", "$live", "$fair", "$specify2", "$specify3", "$specrule"}


class Element:
    """A register, latch, clock gate, memory or macro: anything that holds state at a clock."""

    def __init__(self, name, module, kind):
        self.name = name
        self.module = module
        self.kind = kind
        self.clocks = []
        self.data = []
        self.resets = []
        self.outputs = []
        self.domain = EMPTY
        self.reset_roots = None
        self.reset = None
        self.reset_label = "none"
        self.asynchronous = False
        self.held = False


def signal_value(bit):
    if bit == "0":
        return 0
    if bit == "1":
        return 1
    return None


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    raise CheckError(f"parameter {name} = {value!r} not understood")


class Netlist:
    def __init__(self, module, liberty):
        self.liberty = liberty
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.values = {}
        self.driver = {}
        self.readers = {}
        self.elements = []
        self.names = {}
        self.scopes = {}
        self.combinational = []
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        for name, cell in self.cells.items():
            if cell["type"] == "$scopeinfo":
                scope = cell["attributes"].get("hdlname", name).replace(" ", ".")
                self.scopes[scope] = cell["attributes"].get("module", "").split("$")[0]
        self.build()

    # Names

    def hierarchical_name(self, cell_name, cell):
        match = re.fullmatch(r"(?:\$flatten\\(.*)\.)?\$driver\$(.*)", cell_name)
        if match:
            scope = (match.group(1) or "").replace("\\", "")
            return f"{scope}.{match.group(2)}" if scope else match.group(2)
        if "hdlname" in cell["attributes"]:
            return cell["attributes"]["hdlname"].replace(" ", ".")
        candidates = [name for bit in self.output_bits(cell) for name in self.names.get(bit, [])]
        if candidates:
            return max(candidates, key=lambda name: (name.count("."), -len(name)))
        return cell_name.lstrip("\\")

    def module_of(self, name):
        scope = name
        while "." in scope:
            scope = scope.rsplit(".", 1)[0]
            if scope in self.scopes:
                return self.scopes[scope]
        return TOP

    def output_bits(self, cell):
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "output" for bit in bits if isinstance(bit, int)]

    # Structure

    def new_element(self, name, kind):
        element = Element(name, self.module_of(name), kind)
        element.block = self.scopes.get(name.split(".")[0], TOP)
        element.index = len(self.elements)
        self.elements.append(element)
        return element

    def drive(self, bit, driver):
        if not isinstance(bit, int):
            return
        if bit in self.driver:
            raise CheckError(f"net {self.bit_name(bit)} has two drivers")
        self.driver[bit] = driver

    def build(self):
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.drive(bit, ("port", name))
        for name, value in MISSION.items():
            if name not in self.ports or self.ports[name]["direction"] != "input":
                raise CheckError(f"case analysis input {name} is not an input of {TOP}")
            for bit in self.ports[name]["bits"]:
                self.values[bit] = value

        memories = {}
        for cell_name, cell in sorted(self.cells.items()):
            kind = cell["type"]
            connections = cell["connections"]
            if kind in IGNORED:
                continue
            if kind in FLOPS:
                latch = "latch" in kind
                element = self.new_element(self.hierarchical_name(cell_name, cell),
                                           "latch" if latch else "register")
                clock = "EN" if latch else "CLK"
                element.clocks = list(connections[clock])
                data_ports = ["D", "SRST"] + ([] if latch else ["EN"])
                element.data = [bit for port in data_ports for bit in connections.get(port, [])]
                for port, polarity in (("ARST", "ARST_POLARITY"), ("ALOAD", "ALOAD_POLARITY"),
                                       ("SET", "SET_POLARITY"), ("CLR", "CLR_POLARITY")):
                    for bit in connections.get(port, []):
                        element.resets.append((bit, parameter(cell, polarity, 1)))
                element.outputs = list(connections["Q"])
                for bit in element.outputs:
                    self.drive(bit, ("element", element))
            elif kind == "$memwr_v2":
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                if memory not in memories:
                    memories[memory] = self.new_element(memory, "memory")
                element = memories[memory]
                if not parameter(cell, "CLK_ENABLE"):
                    raise CheckError(f"memory {memory} has an unclocked write port")
                element.clocks += connections["CLK"]
                element.data += connections["ADDR"] + connections["DATA"] + connections["EN"]
            elif kind == "$memrd_v2":
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                if memory not in memories:
                    memories[memory] = self.new_element(memory, "memory")
                if parameter(cell, "CLK_ENABLE"):
                    port_name = cell_name.replace("\\", "")
                    element = self.new_element(f"{memory}.{port_name}", "register")
                    element.clocks = list(connections["CLK"])
                    element.data = connections["ADDR"] + connections["EN"] + connections["SRST"]
                    element.resets = [(bit, 1) for bit in connections["ARST"]]
                    element.outputs = list(connections["DATA"])
                    for bit in element.outputs:
                        self.drive(bit, ("element", element))
                else:
                    for bit in connections["DATA"]:
                        self.drive(bit, ("memory", memories[memory], cell_name))
                    self.add_combinational(cell_name, cell)
            elif kind.startswith("$"):
                if kind not in BITWISE | REDUCING | WORD | SELECTING:
                    raise CheckError(f"cell {cell_name} of type {kind} not understood")
                self.add_combinational(cell_name, cell)
                for port in cell["connections"]:
                    if cell["port_directions"].get(port) == "output":
                        for position, bit in enumerate(connections[port]):
                            self.drive(bit, ("cell", cell_name, port, position))
            elif kind in self.liberty:
                self.add_kit_cell(cell_name, cell, self.liberty[kind])
            else:
                raise CheckError(f"cell {cell_name} of type {kind} is neither a Yosys cell nor a kit cell")

        for element in memories.values():
            if not element.clocks:
                raise CheckError(f"memory {element.name} has no write port")

    def add_combinational(self, cell_name, cell):
        self.combinational.append(cell_name)
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        self.readers.setdefault(bit, set()).add(cell_name)

    def add_kit_cell(self, cell_name, cell, library):
        connections = cell["connections"]
        for port, direction in cell["port_directions"].items():
            if port not in library.pins:
                raise CheckError(f"{cell_name}: pin {port} is not a pin of {library.name}")
        name = self.hierarchical_name(cell_name, cell)
        if library.kind == "combinational":
            self.add_combinational(cell_name, cell)
            for port in library.functions:
                for position, bit in enumerate(connections.get(port, [])):
                    self.drive(bit, ("cell", cell_name, port, position))
            return
        element = self.new_element(name, {"clock_gate": "clock gate", "ff": "register", "latch": "latch",
                                          "macro": "macro"}[library.kind])
        inputs = [port for port, direction in cell["port_directions"].items() if direction == "input"]
        element.clocks = [bit for port in sorted(library.clock_pins) for bit in connections.get(port, [])]
        element.data = [bit for port in inputs if port not in library.clock_pins
                        for bit in connections.get(port, [])]
        if library.kind in ("ff", "latch"):
            control_pins = set().union(*(function_inputs(node) for node in library.asynchronous)) \
                if library.asynchronous else set()
            element.data = [bit for port in inputs if port not in library.clock_pins | control_pins
                            for bit in connections.get(port, [])]
            element.control = [(node, {pin: connections[pin][0] for pin in function_inputs(node)})
                               for node in library.asynchronous]
        for port, direction in cell["port_directions"].items():
            if direction != "output":
                continue
            for bit in connections[port]:
                element.outputs.append(bit)
                if library.kind == "clock_gate":
                    self.drive(bit, ("gate", element, connections[next(iter(library.clock_pins))][0]))
                else:
                    self.drive(bit, ("element", element))

    def bit_name(self, bit):
        names = self.names.get(bit)
        if names:
            return min(names, key=lambda name: (name.count("."), len(name)))
        return f"net {bit}"

    # Case analysis

    def value(self, bit):
        if isinstance(bit, int):
            return self.values.get(bit)
        return signal_value(bit)

    def evaluate(self, cell_name):
        """Output bits of a combinational cell, each with its value and the inputs it depends on."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        value = self.value
        results = []

        def unknown(bits):
            return [bit for bit in bits if isinstance(bit, int) and value(bit) is None]

        if kind in self.liberty:
            library = self.liberty[kind]
            for port, node in library.functions.items():
                for bit in connections.get(port, []):
                    pins = sorted(function_inputs(node))
                    known = {pin: value(connections[pin][0]) for pin in pins}
                    free = [pin for pin in pins if known[pin] is None]
                    outcomes = {}
                    for assignment in range(1 << len(free)):
                        trial = dict(known)
                        for index, pin in enumerate(free):
                            trial[pin] = (assignment >> index) & 1
                        outcomes[assignment] = evaluate_function(node, trial)
                    if len(set(outcomes.values())) == 1:
                        results.append((bit, outcomes[0], []))
                        continue
                    relevant = [connections[pin][0] for index, pin in enumerate(free)
                                if any(outcomes[assignment] != outcomes[assignment ^ (1 << index)]
                                       for assignment in outcomes)]
                    results.append((bit, None, relevant))
            return results

        if kind == "$memrd_v2":
            address = unknown(connections["ADDR"])
            return [(bit, None, address) for bit in connections["DATA"]]

        outputs = connections["Y"]
        width = len(outputs)

        def extended(port):
            bits = list(connections.get(port, []))
            signed = parameter(cell, port + "_SIGNED") if port + "_SIGNED" in cell["parameters"] else 0
            while len(bits) < width:
                bits.append(bits[-1] if signed and bits else "0")
            return bits

        if kind in BITWISE:
            a = extended("A")
            b = extended("B") if "B" in connections else None
            for position, bit in enumerate(outputs):
                x = value(a[position])
                if kind in ("$not", "$pos", "$buf"):
                    result = None if x is None else (1 - x if kind == "$not" else x)
                    results.append((bit, result, [] if result is not None else unknown([a[position]])))
                    continue
                y = value(b[position])
                if kind == "$and":
                    result = 0 if 0 in (x, y) else (1 if x == y == 1 else None)
                elif kind == "$or":
                    result = 1 if 1 in (x, y) else (0 if x == y == 0 else None)
                else:
                    result = None if None in (x, y) else (x ^ y if kind == "$xor" else 1 - (x ^ y))
                results.append((bit, result, [] if result is not None else unknown([a[position], b[position]])))
            return results

        if kind == "$mux" or kind == "$bwmux":
            a, b, select = connections["A"], connections["B"], connections["S"]
            for position, bit in enumerate(outputs):
                chooser = select[position] if kind == "$bwmux" else select[0]
                s = value(chooser)
                if s is not None:
                    chosen = (b if s else a)[position]
                    results.append((bit, value(chosen), unknown([chosen])))
                else:
                    x, y = value(a[position]), value(b[position])
                    result = x if x is not None and x == y else None
                    results.append((bit, result, [] if result is not None else
                                    unknown([a[position], b[position], chooser])))
            return results

        if kind == "$pmux":
            a, b, select = connections["A"], connections["B"], connections["S"]
            states = [value(bit) for bit in select]
            for position, bit in enumerate(outputs):
                if None not in states and sum(states) <= 1:
                    chosen = b[states.index(1) * width + position] if 1 in states else a[position]
                    results.append((bit, value(chosen), unknown([chosen])))
                else:
                    candidates = [a[position]] + [b[case * width + position]
                                                  for case, state in enumerate(states) if state != 0]
                    results.append((bit, None, unknown(candidates + list(select))))
            return results

        inputs = [bit for port, bits in connections.items()
                  if cell["port_directions"].get(port) == "input" for bit in bits]
        if kind in REDUCING:
            result = self.reduce(kind, connections)
            first = outputs[0]
            results.append((first, result, [] if result is not None else unknown(inputs)))
            results += [(bit, 0, []) for bit in outputs[1:]]
            return results
        free = unknown(inputs)
        return [(bit, None, free) for bit in outputs]

    def reduce(self, kind, connections):
        a = [self.value(bit) for bit in connections["A"]]
        b = [self.value(bit) for bit in connections.get("B", [])]

        def any_one(values):
            return 1 if 1 in values else (0 if all(v == 0 for v in values) else None)

        if kind in ("$reduce_or", "$reduce_bool"):
            return any_one(a)
        if kind == "$logic_not":
            result = any_one(a)
            return None if result is None else 1 - result
        if kind == "$reduce_and":
            return 0 if 0 in a else (1 if None not in a else None)
        if kind in ("$reduce_xor", "$reduce_xnor"):
            if None in a:
                return None
            parity = sum(a) & 1
            return parity if kind == "$reduce_xor" else 1 - parity
        if kind in ("$logic_and", "$logic_or"):
            x, y = any_one(a), any_one(b)
            if kind == "$logic_and":
                return 0 if 0 in (x, y) else (1 if x == y == 1 else None)
            return 1 if 1 in (x, y) else (0 if x == y == 0 else None)
        if kind in ("$eq", "$ne", "$eqx", "$nex"):
            width = max(len(a), len(b))
            a += [0] * (width - len(a))
            b += [0] * (width - len(b))
            if any(x is not None and y is not None and x != y for x, y in zip(a, b)):
                equal = 0
            elif None in a or None in b:
                return None
            else:
                equal = 1
            return equal if kind in ("$eq", "$eqx") else 1 - equal
        return None

    def propagate(self):
        pending = list(self.combinational)
        queued = set(pending)
        while pending:
            cell_name = pending.pop()
            queued.discard(cell_name)
            for bit, result, _ in self.evaluate(cell_name):
                if result is None or not isinstance(bit, int) or bit in self.values:
                    continue
                self.values[bit] = result
                for reader in self.readers.get(bit, ()):
                    if reader not in queued:
                        queued.add(reader)
                        pending.append(reader)
        self.depends = {}
        for cell_name in self.combinational:
            for bit, _, inputs in self.evaluate(cell_name):
                if isinstance(bit, int):
                    self.depends[bit] = inputs

    # Cones

    def closure(self, start, expand, memo):
        """Union of the leaves of expand over the combinational cone of each start bit."""
        stack = [(bit, False) for bit in start if isinstance(bit, int)]
        active = set()
        while stack:
            bit, finished = stack.pop()
            if finished:
                leaves, children = expand(bit)
                for child in children:
                    if child not in memo:
                        raise CheckError(f"combinational loop through {self.bit_name(child)}")
                result = set(leaves)
                for child in children:
                    result |= memo[child]
                memo[bit] = frozenset(result) if result else EMPTY
                active.discard(bit)
                continue
            if bit in memo or bit in active:
                continue
            active.add(bit)
            stack.append((bit, True))
            for child in expand(bit)[1]:
                if child not in memo:
                    if child in active:
                        raise CheckError(f"combinational loop through {self.bit_name(child)}")
                    stack.append((child, False))
        result = set()
        for bit in start:
            if isinstance(bit, int):
                result |= memo[bit]
        return result

    def children(self, bit):
        return self.depends.get(bit, [])

    def root_step(self, bit):
        """Ports and storage elements behind a clock or reset net."""
        if self.value(bit) is not None:
            return (), ()
        driver = self.driver.get(bit)
        if driver is None:
            raise CheckError(f"clock or reset net {self.bit_name(bit)} has no driver")
        if driver[0] == "port":
            return (("port", driver[1]),), ()
        if driver[0] == "gate":
            return (), (driver[2],)
        if driver[0] in ("element", "memory"):
            return (("element", driver[1].index),), ()
        return (), self.children(bit)

    def follows(self, cell_name, bit, source):
        """1 when the output bit follows source, 0 when it inverts it, None otherwise."""
        outcome = []
        for trial in (0, 1):
            self.values[source] = trial
            try:
                outcome.append(next(result for output, result, _ in self.evaluate(cell_name) if output == bit))
            finally:
                del self.values[source]
        return {(0, 1): 1, (1, 0): 0}.get(tuple(outcome))

    def canonical(self, bit, level):
        """Net and assertion level of a reset behind buffers, inverters and gates reduced by the case."""
        path = [(bit, level)]
        while True:
            driver = self.driver.get(bit)
            inputs = self.children(bit)
            if not driver or driver[0] != "cell" or len(inputs) != 1 or inputs[0] in (step[0] for step in path):
                break
            polarity = self.follows(driver[1], bit, inputs[0])
            if polarity is None:
                break
            level = level if polarity else 1 - level
            bit = inputs[0]
            path.append((bit, level))
        return bit, level, path

    def label(self, path):
        """The name with the fewest hierarchy levels on a reset path, nearest the pin, and its level."""
        best = None
        for distance, (bit, level) in enumerate(path):
            for name in self.names.get(bit, []):
                key = (name.count("."), distance, len(name), name, level)
                if best is None or key < best:
                    best = key
        if best is None:
            return self.bit_name(path[-1][0])
        return best[3] + (" (high)" if best[4] == 1 else "")

    # Analysis

    def analyse(self):
        self.propagate()
        clock_memo = {}
        for element in self.elements:
            roots = self.closure(element.clocks, self.root_step, clock_memo)
            ports = frozenset(name for kind, name in roots if kind == "port")
            generated = frozenset(f"{self.elements[index].name}" for kind, index in roots if kind == "element")
            element.domain = ports or generated

        reset_memo = {}
        for element in self.elements:
            controls = [(bit, polarity) for bit, polarity in element.resets]
            for node, pins in getattr(element, "control", []):
                values = {pin: self.value(bit) for pin, bit in pins.items()}
                state = evaluate_function(node, values)
                if state is not None:
                    element.held = element.held or state == 1
                    continue
                for pin, bit in pins.items():
                    if values[pin] is None:
                        active = [level for level in (0, 1)
                                  if evaluate_function(node, {**values, pin: level}) == 1]
                        controls.append((bit, active[0] if len(active) == 1 else None))
            identity = []
            labels = []
            for bit, polarity in controls:
                state = self.value(bit)
                if state is not None:
                    element.held = element.held or state == polarity
                    continue
                net, level, path = self.canonical(bit, polarity)
                identity.append((net, level))
                labels.append(self.label(path))
            if identity:
                element.reset = frozenset(identity)
                element.reset_label = " ".join(sorted(set(labels)))
                bits = [bit for bit, _ in controls if self.value(bit) is None]
                element.reset_roots = frozenset(self.closure(bits, self.root_step, reset_memo))

        # A reset taken from a register on another clock changes at that clock's edges, so it
        # counts as asserted asynchronously here, like one from a port.
        def asserted_asynchronously(element, visiting):
            if element.reset_roots is None:
                return False
            if element.index in visiting:
                return False
            for kind, reference in element.reset_roots:
                if kind == "port":
                    return True
                root = self.elements[reference]
                if root.domain != element.domain:
                    return True
                if asserted_asynchronously(root, visiting | {element.index}):
                    return True
            return False

        for element in self.elements:
            element.asynchronous = asserted_asynchronously(element, frozenset())

    def crossings(self):
        def excluded(element):
            return element.module == RESET_SYNCHRONIZER or not element.domain

        candidates = {element.index for element in self.elements
                      if element.asynchronous and not excluded(element)}

        def source_step(bit):
            if self.value(bit) is not None:
                return (), ()
            driver = self.driver.get(bit)
            if driver is None or driver[0] in ("port", "gate"):
                return (), ()
            if driver[0] == "element":
                return ((driver[1].index,) if driver[1].index in candidates else ()), ()
            if driver[0] == "memory":
                leaves = (driver[1].index,) if driver[1].index in candidates else ()
                return leaves, self.children(bit)
            return (), self.children(bit)

        memo = {}
        found = []
        for sink in self.elements:
            if excluded(sink):
                continue
            for index in sorted(self.closure(sink.data, source_step, memo)):
                source = self.elements[index]
                if source is sink or not (source.domain & sink.domain):
                    continue
                if sink.reset == source.reset:
                    continue
                found.append((source, sink))
        return found


# Running

def run_yosys(tree, work):
    yosys = shutil.which("yosys")
    if yosys is None:
        raise CheckError("yosys not found on PATH")
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    references = Path(kit) / "ihp-sg13g2" / "libs.ref"
    liberty = [references / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{CORNER}.lib"]
    liberty += [references / "sg13g2_sram" / "lib" / f"{macro}_{CORNER}.lib" for macro in MACROS]
    sources = []
    for folder in RTL_FOLDERS:
        files = sorted((tree / folder).glob("*.sv"))
        if not files:
            raise CheckError(f"no RTL in {tree / folder}")
        sources += files
    for path in liberty:
        if not path.is_file():
            raise CheckError(f"missing Liberty file {path}")

    # The hierarchy is kept through elaboration so that flattening leaves a scope record with
    # the module name of every instance, which the listing prints.
    script = [f"read_liberty -lib {path}" for path in liberty]
    script += [f"read_slang --threads 1 --keep-hierarchy --top {TOP} " + " ".join(str(path) for path in sources),
               f"hierarchy -top {TOP}",
               "proc",
               "flatten",
               "opt_clean",
               f"write_json {work / 'netlist.json'}"]
    (work / "netlist.ys").write_text("\n".join(script) + "\n")
    log = work / "yosys.log"
    try:
        result = subprocess.run([yosys, "-q", "-l", str(log), "-s", str(work / "netlist.ys")],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=YOSYS_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys did not finish within {YOSYS_TIMEOUT} s")
    if result.returncode != 0:
        lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
        errors = [line for line in lines if re.search(r"\berror\b", line, re.I)] or lines[-15:]
        tail = "\n".join(errors[-15:] or result.stdout.strip().splitlines()[-15:])
        raise CheckError(f"yosys failed with status {result.returncode}:\n{tail}")
    try:
        design = json.loads((work / "netlist.json").read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"netlist not readable: {error}")
    if TOP not in design.get("modules", {}):
        raise CheckError(f"{TOP} missing from the netlist")
    return design["modules"][TOP], liberty


def read_allowlist(path):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise CheckError(f"{path}:{number}: expected a source pattern, a sink pattern and a reason")
        entries.append({"source": fields[0], "sink": fields[1], "reason": fields[2], "line": number, "used": 0})
    return entries


def describe(element):
    return f"{element.name} ({element.module})"


def reset_text(element):
    if element.reset is None:
        return "none"
    return f"{element.reset_label} ({'asynchronous' if element.asynchronous else 'synchronous'})"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tree", type=Path, help="source tree holding rtl/")
    parser.add_argument("--allow", type=Path, help="allowlist of accepted crossings")
    parser.add_argument("--work", type=Path, help="folder kept for the Yosys script, log and netlist")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--macro", action="append", required=True, help="SRAM macro of the kit, once for each")
    arguments = parser.parse_args()
    global TOP, MACROS
    TOP = arguments.top
    MACROS = tuple(arguments.macro)
    started = time.monotonic()

    try:
        allowed = read_allowlist(arguments.allow) if arguments.allow else []
        if arguments.work:
            arguments.work.mkdir(parents=True, exist_ok=True)
            work = arguments.work
            module, liberty = run_yosys(arguments.tree.resolve(), work)
        else:
            with tempfile.TemporaryDirectory(prefix="reset_crossings.") as folder:
                module, liberty = run_yosys(arguments.tree.resolve(), Path(folder))
        netlist = Netlist(module, read_liberty(liberty))
        netlist.analyse()
        found = netlist.crossings()
    except (CheckError, OSError) as error:
        print(f"reset_crossings: {error}", file=sys.stderr)
        return 2
    # An unexpected error must not leave Python's status 1, which reads as crossings found.
    except Exception:
        traceback.print_exc()
        return 2

    if not any(element.asynchronous for element in netlist.elements):
        print("reset_crossings: no register with an asynchronously asserted reset was found, "
              "so the netlist cannot be the tile's", file=sys.stderr)
        return 2

    case = " ".join(f"{name}={value}" for name, value in MISSION.items())
    print(f"Reset-domain crossings of {TOP} in {arguments.tree}, with {case}")
    print()

    # Reset inventory
    print("Resets")
    inventory = {}
    for element in netlist.elements:
        if element.reset is None:
            continue
        key = (element.reset_label, element.asynchronous, "+".join(sorted(element.domain)))
        inventory[key] = inventory.get(key, 0) + 1
    for (label, asynchronous, domain), count in sorted(inventory.items()):
        assertion = "asynchronous" if asynchronous else "synchronous"
        print(f"  {label:<40} {assertion:<13} {domain:<22} {count:>4} elements")
    print()

    # Crossings by register pair
    groups = {}
    for source, sink in found:
        groups.setdefault((source.name, sink.name), (source, sink))
    print("Crossings")
    unlisted = 0
    for key in sorted(groups):
        source, sink = groups[key]
        entry = next((entry for entry in allowed
                      if fnmatch.fnmatchcase(source.name, entry["source"])
                      and fnmatch.fnmatchcase(sink.name, entry["sink"])), None)
        if entry:
            entry["used"] += 1
            status = f"  [allowed, line {entry['line']}: {entry['reason']}]"
        else:
            unlisted += 1
            status = ""
        kind = "" if sink.kind == "register" else f" [{sink.kind}]"
        domain = "+".join(sorted(source.domain & sink.domain))
        print(f"  {describe(source)} -> {describe(sink)}{kind}: clock {domain}, "
              f"reset {reset_text(source)} -> {reset_text(sink)}{status}")
    if not groups:
        print("  none")
    print()

    # Crossings by pair of top-level blocks
    pairs = {}
    for source, sink in groups.values():
        key = (source.block, sink.block)
        pairs[key] = pairs.get(key, 0) + 1
    if pairs:
        print("By block")
        for (source, sink), count in sorted(pairs.items()):
            print(f"  {source} -> {sink}: {count}")
        print()

    for entry in allowed:
        if not entry["used"]:
            print(f"Allowlist line {entry['line']} matched no crossing: {entry['source']} {entry['sink']}")
    unclocked = sum(1 for element in netlist.elements if not element.domain)
    if unclocked:
        print(f"{unclocked} storage elements have a constant clock in this mode and were not checked")
    held = sum(1 for element in netlist.elements if element.held)
    if held:
        print(f"{held} storage elements are held in reset in this mode")
    print(f"{len(netlist.elements)} storage elements, {len(groups)} crossings, "
          f"{len(groups) - unlisted} allowed, {unlisted} not allowed "
          f"({time.monotonic() - started:.1f} s)")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
