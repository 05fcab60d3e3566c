#!/usr/bin/env python3
"""Reset-domain crossings of the tile's top level in its RTL

Lists every register, latch, clock gate or macro input that samples, on a clock it shares and
through logic alone, a register whose reset is another one, asserted asynchronously. Reads the
flat netlist of generic gates that tools/reset_crossings.mk makes from the RTL (netlist.json,
with scopes.txt and libraries.txt beside it). Allowlist lines read SOURCE_PATTERN SINK_PATTERN
reason. Exit status 0 when every crossing is allowed, 1 when one is not, 2 when the check
cannot run.
"""

import argparse
import fnmatch
import json
import re
import sys
import time
import traceback
from pathlib import Path

TOP = ""
MISSION = {"test_mode": 0, "scan_en": 0}
RESET_SYNCHRONIZER = "reset_sync"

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

# One-bit cells of the generic netlist, described as Liberty describes the kit's cells
GENERIC_GATES = {
    "$_BUF_": "A", "$_NOT_": "!A", "$_AND_": "A&B", "$_NAND_": "!(A&B)", "$_OR_": "A|B",
    "$_NOR_": "!(A|B)", "$_XOR_": "A^B", "$_XNOR_": "!(A^B)", "$_ANDNOT_": "A&!B", "$_ORNOT_": "A|!B",
    "$_MUX_": "(A&!S)|(B&S)", "$_NMUX_": "!((A&!S)|(B&S))", "$_AOI3_": "!((A&B)|C)",
    "$_OAI3_": "!((A|B)&C)", "$_AOI4_": "!((A&B)|(C&D))", "$_OAI4_": "!((A|B)&(C|D))",
    "$_MUX4_": "(A&!S&!T)|(B&S&!T)|(C&!S&T)|(D&S&T)",
}
GENERIC_STORAGE = re.compile(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR)_([NP01]+)_")


def generic_cell(kind):
    """Liberty view of a generic gate or flip-flop, or None for a type not handled here."""
    group = {"name": "cell", "argument": kind, "attributes": {}, "children": []}

    def add(name, direction, **attributes):
        group["children"].append({"name": "pin", "argument": name, "children": [],
                                  "attributes": {"direction": direction, **attributes}})

    if kind in GENERIC_GATES:
        function = GENERIC_GATES[kind]
        for pin in sorted(function_inputs(parse_function(function))):
            add(pin, "input")
        add("Y", "output", function=function)
        return LibertyCell(group)
    match = GENERIC_STORAGE.fullmatch(kind)
    if not match:
        return None
    family, polarities = match.groups()

    # Polarity letters: clock or enable first, then set and reset or the asynchronous load.
    controls = {}
    if family in ("DFFSR", "DFFSRE", "DLATCHSR"):
        controls = {"preset": ("S", polarities[1]), "clear": ("R", polarities[2])}
    elif family in ("ALDFF", "ALDFFE"):
        controls = {"preset": ("L", polarities[1])}
    elif family in ("DFF", "DFFE", "DLATCH") and len(polarities) >= 3:
        controls = {"clear": ("R", polarities[1])}
    latch = family.startswith("DLATCH")
    clock = "E" if latch else "C"
    inputs = [clock, "D"] + [pin for pin, _ in controls.values()]
    if not latch and family.endswith("E"):
        inputs.append("E")
    if family.startswith("SDFF"):
        inputs.append("R")
    if family.startswith("ALDFF"):
        inputs.append("AD")
    for pin in inputs:
        add(pin, "input")
    add("Q", "output")
    attributes = {"enable" if latch else "clocked_on": clock}
    for control, (pin, polarity) in controls.items():
        attributes[control] = pin if polarity == "P" else f"!{pin}"
    group["children"].append({"name": "latch" if latch else "ff", "argument": "IQ,IQN",
                              "attributes": attributes, "children": []})
    return LibertyCell(group)


class Element:
    """A register bit, latch, clock gate or macro: anything that holds state at a clock."""

    def __init__(self, name, module, kind):
        self.name = name
        self.module = module
        self.kind = kind
        self.clocks = []
        self.data = []
        self.control = []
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


class Netlist:
    def __init__(self, module, liberty, scopes):
        self.liberty = liberty
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.scopes = scopes
        self.values = {}
        self.driver = {}
        self.readers = {}
        self.elements = []
        self.names = {}
        self.combinational = []
        for name, net in module["netnames"].items():
            if re.fullmatch(r"(?:.*\.)?_\d+_", name):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        self.build()

    # Names

    def element_name(self, cell_name, cell):
        """A flip-flop is named after its register bit (q[3]$_DFF_PP0_); the bit index is dropped."""
        kind = cell["type"]
        if not kind.startswith("$_"):
            return cell_name
        if cell_name.endswith(kind):
            name = cell_name[:-len(kind)]
        else:
            name = self.bit_name(cell["connections"]["Q"][0])
        return re.sub(r"(\[\d+\])+$", "", name)

    def module_of(self, name):
        scope = name
        while "." in scope:
            scope = scope.rsplit(".", 1)[0]
            if scope in self.scopes:
                return self.scopes[scope]
        return TOP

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
        for cell_name, cell in sorted(self.cells.items()):
            library = self.liberty.get(cell["type"])
            if library is None:
                raise CheckError(f"cell {cell_name} of type {cell['type']} is neither a generic cell "
                                 "nor a cell of the libraries")
            self.add_cell(cell_name, cell, library)

    def add_combinational(self, cell_name, cell):
        self.combinational.append(cell_name)
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        self.readers.setdefault(bit, set()).add(cell_name)

    def add_cell(self, cell_name, cell, library):
        connections = cell["connections"]
        for port in connections:
            if port not in library.pins:
                raise CheckError(f"{cell_name}: pin {port} is not a pin of {library.name}")
            if port not in cell.get("port_directions", {}):
                raise CheckError(f"{cell_name}: pin {port} has no direction")
        if library.kind == "combinational":
            self.add_combinational(cell_name, cell)
            for port in library.functions:
                for position, bit in enumerate(connections.get(port, [])):
                    self.drive(bit, ("cell", cell_name, port, position))
            return
        element = self.new_element(self.element_name(cell_name, cell),
                                   {"clock_gate": "clock gate", "ff": "register", "latch": "latch",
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
            for bit in connections.get(port, []):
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
        connections = cell["connections"]
        results = []
        for port, node in self.liberty[cell["type"]].functions.items():
            for bit in connections.get(port, []):
                pins = sorted(function_inputs(node))
                known = {pin: self.value(connections[pin][0]) for pin in pins}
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
        if driver[0] == "element":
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

    def label(self, path, memo):
        """The name with the fewest hierarchy levels on a reset path, nearest the pin, and its level."""
        best = None
        for distance, (bit, level) in enumerate(path):
            for name in self.names.get(bit, []):
                key = (name.count("."), distance, len(name), name, level)
                if best is None or key < best:
                    best = key
        if best is None:
            # Only gates on the path, whose nets have no names: name the reset by its sources.
            bit, level = path[-1]
            roots = self.closure([bit], self.root_step, memo)
            sources = sorted(name if kind == "port" else self.elements[name].name for kind, name in roots)
            more = f" and {len(sources) - 1} more" if len(sources) > 1 else ""
            return f"logic of {sources[0]}{more}" + (" (high)" if level == 1 else "")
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
            controls = []
            for node, pins in element.control:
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
                labels.append(self.label(path, reset_memo))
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

def read_netlist(folder, macros):
    """The top module of the netlist, the cells of its libraries and generic gates, and the module of each instance."""
    paths = {name: folder / name for name in ("netlist.json", "scopes.txt", "libraries.txt")}
    for path in paths.values():
        if not path.is_file():
            raise CheckError(f"missing {path}")
    try:
        design = json.loads(paths["netlist.json"].read_text())
    except ValueError as error:
        raise CheckError(f"{paths['netlist.json']} not readable: {error}")
    modules = design.get("modules", {})
    if TOP not in modules:
        raise CheckError(f"{TOP} missing from {paths['netlist.json']}")
    module = modules[TOP]

    libraries = [Path(line.strip()) for line in paths["libraries.txt"].read_text().splitlines() if line.strip()]
    for path in libraries:
        if not path.is_file():
            raise CheckError(f"missing Liberty file {path}")
    cells = read_liberty(libraries)
    for kind in {cell["type"] for cell in module["cells"].values()}:
        if kind.startswith("$_"):
            view = generic_cell(kind)
            if view is None:
                raise CheckError(f"generic cell type {kind} not understood")
            cells[kind] = view

    # Parameter variants of a module carry a suffix (reset_sync__34fe94c6).
    scopes = {}
    for number, line in enumerate(paths["scopes.txt"].read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise CheckError(f"{paths['scopes.txt']}:{number}: expected an instance and its module")
        scopes[fields[0].replace("/", ".")] = re.sub(r"__[0-9a-f]+$", "", fields[1].split("$")[0])
    if not scopes:
        raise CheckError(f"{paths['scopes.txt']} lists no instance")

    used = {cell["type"] for cell in module["cells"].values()}
    for macro in macros:
        if macro not in cells:
            raise CheckError(f"macro {macro} is in none of the libraries of {paths['libraries.txt']}")
        if macro not in used:
            raise CheckError(f"macro {macro} is not instantiated in {TOP}")
    return module, cells, scopes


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
    parser.add_argument("netlist", type=Path, help="folder holding netlist.json, scopes.txt and libraries.txt")
    parser.add_argument("--allow", type=Path, help="allowlist of accepted crossings")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--macro", action="append", required=True, help="SRAM macro of the kit, once for each")
    arguments = parser.parse_args()
    global TOP
    TOP = arguments.top
    started = time.monotonic()

    try:
        allowed = read_allowlist(arguments.allow) if arguments.allow else []
        module, cells, scopes = read_netlist(arguments.netlist, arguments.macro)
        netlist = Netlist(module, cells, scopes)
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
    print(f"Reset-domain crossings of {TOP} in {arguments.netlist}, with {case}")
    print()

    # Reset inventory, by register rather than by bit
    print("Resets")
    inventory = {}
    for element in netlist.elements:
        if element.reset is None:
            continue
        key = (element.reset_label, element.asynchronous, "+".join(sorted(element.domain)))
        inventory.setdefault(key, set()).add(element.name)
    for (label, asynchronous, domain), names in sorted(inventory.items()):
        assertion = "asynchronous" if asynchronous else "synchronous"
        print(f"  {label:<40} {assertion:<13} {domain:<22} {len(names):>4} elements")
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
    unclocked = {element.name for element in netlist.elements if not element.domain}
    if unclocked:
        print(f"{len(unclocked)} storage elements have a constant clock in this mode and were not checked")
    held = {element.name for element in netlist.elements if element.held}
    if held:
        print(f"{len(held)} storage elements are held in reset in this mode")
    names = {element.name for element in netlist.elements}
    print(f"{len(names)} storage elements in {len(netlist.elements)} cells, {len(groups)} crossings, "
          f"{len(groups) - unlisted} allowed, {unlisted} not allowed "
          f"({time.monotonic() - started:.1f} s)")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
