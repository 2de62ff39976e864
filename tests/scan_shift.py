#!/usr/bin/env python3
"""Scan shift simulation of gate-level netlists.

Run from the repository root:
  python3 tests/scan_shift.py --top MODULE --out DIR [--hold PORT=VALUE ...] NETLIST ...
"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLD_VOLTAGES = ("LVT", "RVT", "SLVT")


class CheckError(Exception):
    pass


# Netlist reader

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<attribute>\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{}:;,.=#])",
    re.S,
)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        tokens.append((kind, value, match.start(), match.end()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
    return tokens


class Module:
    def __init__(self, name, path, start):
        self.name = name
        self.path = path
        self.start = start
        self.end = start
        self.ports = []
        self.declarations = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = []


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def error(self, message):
        if self.index < len(self.tokens):
            line = self.text.count("\n", 0, self.tokens[self.index][2]) + 1
        else:
            line = self.text.count("\n") + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            self.error(f"expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] != "name":
            self.error(f"expected a name, found '{token[1]}'")
        return token[1]

    def take_number(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            self.error(f"expected a number, found '{token[1]}'")
        return int(token[1])

    def modules(self):
        found = []
        while self.index < len(self.tokens):
            if self.take()[1] != "module":
                self.index -= 1
                self.error(f"expected 'module', found '{self.peek()}'")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take_name(), self.path, self.tokens[self.index - 2][2])
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take_name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                module.end = self.take()[3]
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif self.tokens[self.index][0] == "name" and keyword not in ("reg", "always", "initial", "parameter"):
                self.instance(module)
            else:
                self.error(f"'{keyword}' is not part of a gate-level netlist")

    def declaration(self, module):
        kind = self.take()[1]
        if kind != "wire" and self.peek() == "wire":
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = self.take_number()
            self.take(":")
            low = self.take_number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take_name()
            previous = module.declarations.get(name)
            if previous is None or previous[0] == "wire":
                module.declarations[name] = (kind, bounds)
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        instance = Instance(self.take_name(), None)
        if self.peek() == "#":
            self.error("parameterized instances are not part of a gate-level netlist")
        instance.name = self.take_name()
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(f"instance {instance.name} connects by position")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            start = self.tokens[self.index - 1][3]
            expression = [] if self.peek() == ")" else self.expression()
            end = self.tokens[self.index][2]
            self.take(")")
            instance.connections.append((pin, expression, start, end))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self):
        """Bit references, most significant first: (name, index or None, high, low) or ('', value)."""
        kind, value, _, _ = self.take()
        if value == "{":
            parts = []
            if self.tokens[self.index][0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = self.take_number()
                self.take("{")
                inner = self.expression()
                while self.peek() == ",":
                    self.take(",")
                    inner += self.expression()
                self.take("}")
                self.take("}")
                return inner * count
            parts += self.expression()
            while self.peek() == ",":
                self.take(",")
                parts += self.expression()
            self.take("}")
            return parts
        if kind == "number":
            return constant_bits(value, self)
        if kind != "name":
            self.index -= 1
            self.error(f"cannot read the expression at '{value}'")
        if self.peek() == "[":
            self.take("[")
            high = self.take_number()
            if self.peek() == ":":
                self.take(":")
                low = self.take_number()
                self.take("]")
                return [("range", value, high, low)]
            self.take("]")
            return [("bit", value, high)]
        return [("whole", value)]


def constant_bits(text, parser):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        parser.index -= 1
        parser.error(f"cannot read the constant {text}")
    width = int(match.group(1) or 32)
    digits = match.group(3).replace("_", "").lower()
    bits = ""
    for digit in digits:
        if match.group(2) in "bB":
            bits += digit
        elif digit in "xz?":
            bits += digit * 4
        else:
            bits += format(int(digit, 16), "04b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [("constant", bit) for bit in bits]


def read_netlists(paths):
    """Modules by name. A module without content gives way to a full definition."""
    modules = {}
    texts = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no netlist {path}")
        with open(path) as handle:
            text = handle.read()
        texts[path] = text
        found = Parser(text, path).modules()
        print(f"READ {path}: {len(found)} modules")
        for module in found:
            empty = not module.instances and not module.assigns
            previous = modules.get(module.name)
            if previous is not None:
                previous_empty = not previous.instances and not previous.assigns
                if empty:
                    continue
                if not previous_empty:
                    raise CheckError(f"module {module.name} is defined in {previous.path} and {path}")
            modules[module.name] = module
    return modules, texts


# Flat connectivity

class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = modules[top]
        self.parent = []
        self.constants = {}
        self.cells = []
        self.cell_paths = []
        self.cell_sources = []
        self.cell_pins = []
        self.ports = {}
        self.port_direction = {}
        self.used_modules = set()
        self.flatten(self.top, "", None)
        self.finish()

    def new_node(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        parent = self.parent
        root = node
        while parent[root] != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def flatten(self, module, prefix, binding):
        self.used_modules.add(module.name)
        local = {}

        def node_of(name, index):
            key = (name, index)
            node = local.get(key)
            if node is None:
                node = binding.get(key) if binding is not None else None
                if node is None:
                    node = self.new_node()
                local[key] = node
            return node

        def bits_of(expression):
            nodes = []
            for reference in expression:
                kind = reference[0]
                if kind == "constant":
                    node = self.new_node()
                    self.constants[node] = reference[1]
                    nodes.append(node)
                elif kind == "bit":
                    nodes.append(node_of(reference[1], reference[2]))
                elif kind == "range":
                    high, low = reference[2], reference[3]
                    step = -1 if high >= low else 1
                    nodes += [node_of(reference[1], index) for index in range(high, low + step, step)]
                else:
                    declared = module.declarations.get(reference[1])
                    if declared is None or declared[1] is None:
                        nodes.append(node_of(reference[1], None))
                    else:
                        high, low = declared[1]
                        step = -1 if high >= low else 1
                        nodes += [node_of(reference[1], index) for index in range(high, low + step, step)]
            return nodes

        if binding is None:
            for port in module.ports:
                direction, bounds = module.declarations.get(port, ("wire", None))
                if direction not in ("input", "output", "inout"):
                    raise CheckError(f"port {port} of {module.name} has no direction")
                for node, name in zip(bits_of([("whole", port)]), port_names(port, bounds)):
                    self.ports[name] = node
                    self.port_direction[name] = direction

        for left, right in module.assigns:
            left_bits = bits_of(left)
            right_bits = bits_of(right)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"assign of unequal widths in {module.name}")
            for first, second in zip(left_bits, right_bits):
                self.union(first, second)

        for instance in module.instances:
            path = prefix + instance.name
            child = self.modules.get(instance.cell)
            if child is not None and (child.instances or child.assigns):
                child_binding = {}
                for pin, expression, _, _ in instance.connections:
                    if pin not in child.ports:
                        raise CheckError(f"{path}: {instance.cell} has no port {pin}")
                    bounds = child.declarations.get(pin, ("wire", None))[1]
                    keys = port_keys(pin, bounds)
                    nodes = bits_of(expression)
                    if nodes and len(nodes) != len(keys):
                        raise CheckError(f"{path}: port {pin} has {len(keys)} bits, connection {len(nodes)}")
                    for key, node in zip(keys, nodes):
                        child_binding[key] = node
                self.flatten(child, path + "/", child_binding)
                continue
            pins = {}
            for pin, expression, _, _ in instance.connections:
                nodes = bits_of(expression)
                if len(nodes) == 1:
                    pins[pin] = nodes[0]
                else:
                    for position, node in enumerate(nodes):
                        pins[f"{pin}[{len(nodes) - 1 - position}]"] = node
            self.cells.append(instance.cell)
            self.cell_paths.append(path)
            self.cell_sources.append((module, instance))
            self.cell_pins.append(pins)

    def finish(self):
        find = self.find
        self.pins_on = defaultdict(list)
        for cell, pins in enumerate(self.cell_pins):
            for pin, node in pins.items():
                root = find(node)
                pins[pin] = root
                self.pins_on[root].append((cell, pin))
        self.ports_on = defaultdict(list)
        for name, node in self.ports.items():
            root = find(node)
            self.ports[name] = root
            self.ports_on[root].append(name)
        self.constant_roots = {find(node): value for node, value in self.constants.items()}


def port_keys(name, bounds):
    if bounds is None:
        return [(name, None)]
    high, low = bounds
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


def port_names(name, bounds):
    return [name if index is None else f"{name}[{index}]" for _, index in port_keys(name, bounds)]


# Chain tracing

def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith("INV")


def is_clock_gate(cell):
    return cell.startswith("ICG")


class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.inverters = 0
        self.buffers = 0
        self.clocks = set()
        self.fault = None

    @property
    def inversions(self):
        return len(self.flops) + self.inverters


def next_stage(design, node, scan_outputs, depth_limit=16):
    """Scan inputs and scan outputs reached from a node through buffers and inverters."""
    endpoints = []
    frontier = [(node, 0, 0)]
    seen = {node}
    while frontier:
        current, inverters, buffers = frontier.pop()
        for port in design.ports_on.get(current, []):
            if port in scan_outputs:
                endpoints.append(("port", port, inverters, buffers))
        for cell, pin in design.pins_on.get(current, []):
            kind = design.cells[cell]
            if is_scan_flop(kind) and pin == "SI":
                endpoints.append(("flop", cell, inverters, buffers))
            elif pin == "A" and (is_buffer(kind) or is_inverter(kind)) and "Y" in design.cell_pins[cell]:
                output = design.cell_pins[cell]["Y"]
                if output not in seen and inverters + buffers < depth_limit:
                    seen.add(output)
                    if is_inverter(kind):
                        frontier.append((output, inverters + 1, buffers))
                    else:
                        frontier.append((output, inverters, buffers + 1))
    return endpoints, seen


def clock_port(design, cell):
    """Input port behind a flop's CLK through buffers, inverters and clock gates."""
    node = design.cell_pins[cell].get("CLK")
    for _ in range(64):
        if node is None:
            return None
        for port in design.ports_on.get(node, []):
            if design.port_direction[port] == "input":
                return port
        driver = None
        for other, pin in design.pins_on.get(node, []):
            kind = design.cells[other]
            if pin == "Y" and (is_buffer(kind) or is_inverter(kind)):
                driver = design.cell_pins[other].get("A")
            elif pin == "GCLK" and is_clock_gate(kind):
                driver = design.cell_pins[other].get("CLK")
        node = driver
    return None


def scan_ports(design, base):
    ports = {}
    for name in design.ports:
        match = re.fullmatch(re.escape(base) + r"(?:\[(\d+)\])?", name)
        if match:
            ports[int(match.group(1) or 0)] = name
    return ports


def driver_count(design, node, cell_outputs):
    count = 1 if node in design.constant_roots else 0
    count += sum(1 for port in design.ports_on.get(node, []) if design.port_direction[port] == "input")
    for cell, pin in design.pins_on.get(node, []):
        if pin.split("[")[0] in cell_outputs.get(design.cells[cell], ()):
            count += 1
    return count


def trace_chains(design, scan_in_base, scan_out_base, cell_outputs):
    inputs = scan_ports(design, scan_in_base)
    outputs = scan_ports(design, scan_out_base)
    if not inputs:
        raise CheckError(f"{design.top.name} has no {scan_in_base} port")
    unmatched = sorted(set(outputs) - set(inputs))
    if unmatched:
        raise CheckError(f"{outputs[unmatched[0]]} has no {scan_in_base} of its index")
    scan_outputs = set(outputs.values())
    chains = []
    owner = {}
    for index in sorted(inputs):
        chain = Chain(index, inputs[index], outputs.get(index))
        chains.append(chain)
        node = design.ports[chain.scan_in]
        while chain.fault is None:
            endpoints, walked = next_stage(design, node, scan_outputs)
            # A net that write_verilog gave two drivers reads as X in a four-state simulation
            crowded = [net for net in walked if driver_count(design, net, cell_outputs) > 1]
            if crowded:
                names = [f"{design.cell_paths[cell]}/{pin}" for cell, pin in design.pins_on[crowded[0]]
                         if pin.split("[")[0] in cell_outputs.get(design.cells[cell], ())]
                names += [port for port in design.ports_on.get(crowded[0], [])
                          if design.port_direction[port] == "input"]
                chain.fault = f"net after {len(chain.flops)} flops has {len(names)} drivers: {', '.join(names[:4])}"
                break
            if not endpoints:
                place = design.cell_paths[chain.flops[-1]] + "/QN" if chain.flops else chain.scan_in
                chain.fault = f"stops after {len(chain.flops)} flops at {place}"
                break
            if len(endpoints) > 1:
                names = [design.cell_paths[end[1]] if end[0] == "flop" else end[1] for end in endpoints[:4]]
                chain.fault = f"branches after {len(chain.flops)} flops to {', '.join(names)}"
                break
            kind, target, inverters, buffers = endpoints[0]
            chain.inverters += inverters
            chain.buffers += buffers
            if kind == "port":
                if target != chain.scan_out:
                    chain.fault = f"reaches {target} after {len(chain.flops)} flops"
                break
            if target in owner:
                chain.fault = f"meets {design.cell_paths[target]} of chain {owner[target]} again"
                break
            owner[target] = chain.index
            chain.flops.append(target)
            clock = clock_port(design, target)
            if clock is None:
                chain.fault = f"{design.cell_paths[target]} has no clock port behind CLK"
                break
            chain.clocks.add(clock)
            node = design.cell_pins[target].get("QN")
            if node is None:
                chain.fault = f"{design.cell_paths[target]}/QN is unconnected"
        if not chain.fault and not chain.flops:
            chain.fault = "holds no flop"
        if chain.fault:
            print(f"TRACE {chain.scan_in}: {chain.fault}")
        else:
            print(f"TRACE {chain.scan_in} -> {chain.scan_out}: {len(chain.flops)} flops, "
                  f"{chain.inversions} inversions ({chain.inverters} inverters), "
                  f"{chain.buffers} buffers, clock {' '.join(sorted(chain.clocks))}")
    return chains


# Damage

def damage_netlists(texts, design, chains, out):
    """Copies of the netlists with three faults: chain 0 opened at a QN, the scan
    inputs of chains 1 and 2 swapped, and a scan enable of chain 3 tied low."""
    whole = [chain for chain in chains if not chain.fault and len(chain.flops) >= 4]
    if len(whole) < 4:
        raise CheckError("damage needs four traced chains of at least four flops")
    edits = defaultdict(list)
    notes = []

    def span(cell, pin):
        module, instance = design.cell_sources[cell]
        for name, _, start, end in instance.connections:
            if name == pin:
                return module, start, end
        raise CheckError(f"{design.cell_paths[cell]} has no pin {pin} to damage")

    opened = whole[0].flops[len(whole[0].flops) // 2]
    module, start, end = span(opened, "QN")
    edits[module.path].append((start, end, ""))
    notes.append((whole[0], f"{design.cell_paths[opened]}/QN disconnected"))

    first = whole[1].flops[len(whole[1].flops) // 2]
    second = whole[2].flops[len(whole[2].flops) // 2]
    first_module, first_start, first_end = span(first, "SI")
    second_module, second_start, second_end = span(second, "SI")
    if first_module is not second_module:
        raise CheckError("the flops to swap are in different modules")
    text = texts[first_module.path]
    edits[first_module.path].append((first_start, first_end, text[second_start:second_end]))
    edits[first_module.path].append((second_start, second_end, text[first_start:first_end]))
    notes.append((whole[1], f"SI of {design.cell_paths[first]} swapped with {design.cell_paths[second]}"))
    notes.append((whole[2], f"SI of {design.cell_paths[second]} swapped with {design.cell_paths[first]}"))

    tied = whole[3].flops[len(whole[3].flops) // 2]
    module, start, end = span(tied, "SE")
    edits[module.path].append((start, end, "1'b0"))
    notes.append((whole[3], f"SE of {design.cell_paths[tied]} tied low"))

    damaged = []
    for path in texts:
        text = texts[path]
        if path in edits:
            for start, end, replacement in sorted(edits[path], reverse=True):
                text = text[:start] + replacement + text[end:]
            path = os.path.join(out, "damaged_" + os.path.basename(path))
            with open(path, "w") as handle:
                handle.write(text)
        damaged.append(path)
    for chain, note in notes:
        print(f"DAMAGE {chain.scan_in}: {note}")
    return damaged


# Simulation models

def cell_models(design, platform, out):
    """Verilog for the leaf cells from the kit's Liberty, with our own clock gate."""
    used = set(design.cells)
    connected = {design.cells[cell] for cell in range(len(design.cells)) if design.cell_pins[cell]}
    libraries = []
    for group in LIBRARY_GROUPS:
        for voltage in THRESHOLD_VOLTAGES:
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{voltage}_TT_nldm_*.lib*")
            if not found:
                raise CheckError(f"no {group} {voltage} Liberty under {platform}")
            libraries.append(sorted(found)[-1])
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    liberty_models = os.path.join(out, "liberty_cells.v")
    run(["yosys", "-q", "-l", os.path.join(out, "yosys.log"), "-p",
         f"{script} opt_clean; write_verilog -noattr {liberty_models}"], 600, "yosys")
    with open(liberty_models) as handle:
        text = handle.read()
    available = {}
    for match in re.finditer(r"^module (\S+?)\(.*?^endmodule\n", text, re.S | re.M):
        available[match.group(1)] = match.group()

    models = []
    missing = []
    for cell in sorted(used):
        if cell in design.used_modules:
            continue
        if is_clock_gate(cell):
            models.append(CLOCK_GATE.format(name=cell))
        elif cell in available:
            models.append(available[cell])
        elif cell not in connected:
            # Physical cells such as taps, with no pins in the netlist
            models.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    models_path = os.path.join(out, "cell_models.v")
    with open(models_path, "w") as handle:
        handle.write("".join(models))
    return models_path, missing, output_pins("".join(models))


def output_pins(text):
    """Output pins by module, from plain or ANSI port declarations."""
    outputs = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;].*?^\s*endmodule", text, re.S | re.M):
        pins = set()
        for declaration in re.finditer(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;)]*)",
                                       match.group()):
            for name in declaration.group(1).split(","):
                name = name.strip().split()
                if name and re.fullmatch(r"[A-Za-z_]\w*", name[0]):
                    pins.add(name[0])
        outputs[match.group(1)] = pins
    return outputs


def leaf_models(design, platform, macro_models, out):
    models_path, missing, outputs = cell_models(design, platform, out)
    for model in macro_models:
        with open(model) as handle:
            outputs.update(output_pins(handle.read()))
    missing = [cell for cell in missing if cell not in outputs]
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing[:8])}")
    return models_path, outputs


# The latch opens while CLK is low, as in the kit's cell.
CLOCK_GATE = """module {name}(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enabled;
  always @*
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


# Bench

def write_netlist(design, texts, out):
    """The used modules in one file, so that empty duplicates stay out."""
    path = os.path.join(out, "netlist.v")
    with open(path, "w") as handle:
        for name in sorted(design.used_modules):
            module = design.modules[name]
            handle.write(texts[module.path][module.start:module.end] + "\n")
    return path


def write_instance(design, chains, holds, scan_enable, out):
    traced = [chain for chain in chains if not chain.fault]
    position = {chain.scan_in: number for number, chain in enumerate(traced)}
    output_position = {chain.scan_out: number for number, chain in enumerate(traced)}
    clocks = set().union(*(chain.clocks for chain in traced)) if traced else set()
    for name in holds:
        if name not in design.ports or design.port_direction[name] != "input":
            raise CheckError(f"--hold {name}: no such input port")
    if scan_enable not in design.ports:
        raise CheckError(f"no port {scan_enable}")

    noise = 0
    connections = []
    for port in design.top.ports:
        direction, bounds = design.top.declarations[port]
        bits = []
        for name in port_names(port, bounds):
            if direction == "output":
                bits.append(f"chain_out[{output_position[name]}]" if name in output_position else None)
            elif name in clocks:
                bits.append("shift_clock")
            elif name == scan_enable:
                bits.append("1'b1")
            elif name in holds:
                bits.append(f"1'b{holds[name]}")
            elif name in position:
                bits.append(f"chain_in[{position[name]}]")
            else:
                bits.append(f"noise[{noise}]")
                noise += 1
        if direction == "output":
            used = [bit if bit else f"unused_{port}[{len(bits) - 1 - number}]" for number, bit in enumerate(bits)]
            connections.append((port, used, len(bits)))
        else:
            connections.append((port, bits, 0))

    lines = [f"// Written by tests/scan_shift.py for {design.top.name}", ""]
    lines.append(f"localparam int CHAINS = {max(len(traced), 1)};")
    lines.append(f"localparam int CYCLES = {max([len(chain.flops) for chain in traced] + [0]) + 512};")
    inverts = "".join(str(chain.inversions % 2) for chain in reversed(traced)) or "0"
    lines.append(f"localparam logic [CHAINS-1:0] INVERT = {len(inverts)}'b{inverts};")
    lines.append("")
    # Functions, as Icarus takes no unpacked array parameters
    for function, kind, values, default in (
            ("chain_length", "int", [str(len(chain.flops)) for chain in traced], "0"),
            ("chain_name", "string", [f'"{chain.scan_in}"' for chain in traced], '""')):
        lines.append(f"function automatic {kind} {function}(input int chain);")
        lines.append("  case (chain)")
        for number, value in enumerate(values):
            lines.append(f"    {number}: return {value};")
        lines.append(f"    default: return {default};")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")
    lines.append(f"localparam int NOISE_WORDS = {noise // 32 + 1};")
    lines.append("")
    lines.append("logic shift_clock;")
    lines.append("logic [CHAINS-1:0] chain_in;")
    lines.append("logic [CHAINS-1:0] chain_out;")
    lines.append("logic [32*NOISE_WORDS-1:0] noise;")
    for port, bits, width in connections:
        if width and any(bit.startswith("unused_") for bit in bits):
            lines.append(f"wire [{width - 1}:0] unused_{port};")
    lines.append("")
    lines.append(f"{design.top.name} dut (")
    rendered = []
    for port, bits, _ in connections:
        expression = bits[0] if len(bits) == 1 else "{" + ", ".join(bits) + "}"
        if len(bits) == 1 and bits[0].startswith("unused_"):
            expression = f"unused_{port}[0]"
        rendered.append(f"  .{port}({expression})")
    lines.append(",\n".join(rendered))
    lines.append(");")
    path = os.path.join(out, "scan_shift_dut.svh")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return traced


def run(command, timeout, name, log=None):
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not installed")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} ran past {timeout} s")
    if log:
        with open(log, "w") as handle:
            handle.write(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise CheckError(f"{name} failed with exit {result.returncode}\n{tail}")
    return result.stdout


def simulate(simulator, sources, out, seed, threads, timeout):
    if simulator == "verilator":
        binary_dir = os.path.join(out, "verilator")
        command = ["verilator", "--binary", "-j", str(threads), "--threads", "1",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                   "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
                   "--top-module", "scan_shift_tb", "-Mdir", binary_dir, "-o", "scan_shift",
                   f"-I{out}"] + sources
        start = time.time()
        run(command, timeout, "verilator build", os.path.join(out, "build.log"))
        print(f"SIM verilator build {time.time() - start:.0f} s")
        command = [os.path.join(binary_dir, "scan_shift"), "+verilator+rand+reset+2",
                   f"+verilator+seed+{seed}", f"+seed={seed}"]
    else:
        image = os.path.join(out, "scan_shift.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", f"-I{out}"] + sources
        start = time.time()
        run(command, timeout, "iverilog build", os.path.join(out, "build.log"))
        print(f"SIM icarus build {time.time() - start:.0f} s")
        command = ["vvp", "-n", image, f"+seed={seed}"]
    start = time.time()
    output = run(command, timeout, "simulation", os.path.join(out, "simulation.log"))
    print(f"SIM {simulator} run {time.time() - start:.0f} s")
    return output


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of gate-level netlists")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at 0 or 1, such as an inactive reset")
    parser.add_argument("--model", action="append", default=None, help="macro model (default sim/*.v)")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus",
                        help="Icarus shows unknowns; Verilator is two-state")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3, help="Verilator build jobs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--damage", action="store_true",
                        help="check copies of the netlists with three chains broken")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    holds = {}
    for item in arguments.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--hold {item}: the value must be 0 or 1")
        holds[name] = value
    macro_models = arguments.model or sorted(glob.glob(str(ROOT / "sim" / "*.v")))

    chains = []
    try:
        netlists = arguments.netlists
        modules, texts = read_netlists(netlists)
        design = Design(modules, arguments.top)
        if arguments.damage:
            _, outputs = leaf_models(design, arguments.platform, macro_models, out)
            chains = trace_chains(design, arguments.scan_in, arguments.scan_out, outputs)
            netlists = damage_netlists(texts, design, chains, out)
            modules, texts = read_netlists(netlists)
            design = Design(modules, arguments.top)
        print(f"TOP {arguments.top}: {len(design.cells)} cells")
        models_path, outputs = leaf_models(design, arguments.platform, macro_models, out)
        chains = trace_chains(design, arguments.scan_in, arguments.scan_out, outputs)
        traced = write_instance(design, chains, holds, arguments.scan_enable, out)
        results = {}
        if traced:
            netlist = write_netlist(design, texts, out)
            sources = [models_path] + macro_models + [netlist, str(BENCH)]
            output = simulate(arguments.simulator, sources, out, arguments.seed, arguments.threads,
                              arguments.timeout)
            for line in output.splitlines():
                match = re.match(r"CHAIN_RESULT (\d+) compared (\d+) mismatches (\d+) unknown (\d+)", line)
                if match:
                    results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
                elif line.startswith("MISMATCH"):
                    print(line)
            if "SHIFT DONE" not in output:
                raise CheckError("the simulation ended without its summary")
    except CheckError as error:
        print(f"ERROR: {error}")
        for chain in chains:
            print(f"CHAIN {chain.scan_in} length {len(chain.flops)} FAIL")
        print(f"scan shift: 0 passed, {max(len(chains), 1)} failed")
        return 2

    passed = 0
    for chain in chains:
        verdict = "FAIL"
        if not chain.fault:
            number = traced.index(chain)
            compared, mismatches, unknown = results.get(number, (0, 0, 0))
            if compared < 512 or mismatches or unknown:
                print(f"SHIFT {chain.scan_in}: {compared} bits compared, {mismatches} wrong, {unknown} unknown")
            else:
                verdict = "PASS"
                passed += 1
        print(f"CHAIN {chain.scan_in} length {len(chain.flops)} {verdict}")
    print(f"scan shift: {passed} passed, {len(chains) - passed} failed")
    return 0 if passed == len(chains) else 1


if __name__ == "__main__":
    sys.exit(main())
