#!/usr/bin/env python3
"""Kernel SRAM pin registers against asynchronously cleared registers, on a synthesized netlist"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------------------------
# Liberty

def read_liberty_groups(text, path):
    """The group tree of a Liberty file as (kind, args, attributes, children) tuples."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\r\n", " ").replace("\\\n", " ")
    position = 0
    length = len(text)
    name_pattern = re.compile(r"\s*([A-Za-z_][\w.\[\]]*)\s*")

    def skip_space(at):
        while at < length and text[at] in " \t\r\n":
            at += 1
        return at

    def read_until(at, stops):
        quoted = False
        start = at
        while at < length:
            char = text[at]
            if char == '"':
                quoted = not quoted
            elif not quoted and char in stops:
                return text[start:at], at
            at += 1
        raise CheckError(f"{path}: unterminated statement at offset {start}")

    def parse_body(at, closing):
        attributes = defaultdict(list)
        children = []
        while True:
            at = skip_space(at)
            if at >= length:
                if closing:
                    raise CheckError(f"{path}: missing '}}' at the end of the file")
                return attributes, children, at
            if text[at] == "}":
                if not closing:
                    raise CheckError(f"{path}: unbalanced '}}' at offset {at}")
                return attributes, children, at + 1
            if text[at] == ";":
                at += 1
                continue
            match = name_pattern.match(text, at)
            if not match:
                raise CheckError(f"{path}: cannot read a statement at offset {at}: {text[at:at + 40]!r}")
            name = match.group(1)
            at = match.end()
            if at < length and text[at] == ":":
                value, at = read_until(at + 1, ";\n}")
                if at < length and text[at] != "}":
                    at += 1
                attributes[name].append(value.strip().strip('"'))
            elif at < length and text[at] == "(":
                args, at = read_until(at + 1, ")")
                at = skip_space(at + 1)
                arguments = [part.strip().strip('"') for part in args.split(",")] if args.strip() else []
                if at < length and text[at] == "{":
                    child_attributes, grandchildren, at = parse_body(at + 1, True)
                    children.append((name, arguments, child_attributes, grandchildren))
                else:
                    attributes[name].append(",".join(arguments))
                    if at < length and text[at] == ";":
                        at += 1
            else:
                raise CheckError(f"{path}: cannot read the statement {name!r} at offset {at}")

    _, children, _ = parse_body(position, False)
    return children


PIN_NAMES = re.compile(r"[A-Za-z_]\w*")


def expression_pins(expression):
    return set(PIN_NAMES.findall(expression or ""))


class Cell:
    """What the check needs of one library cell."""

    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.kind = "combinational"
        self.clock_pins = set()
        self.data_pins = set()
        self.clear_pins = set()
        self.gate_enable_pins = set()
        self.gate_clock_pins = set()
        self.constant = None

    def inputs(self):
        return {pin for pin, direction in self.directions.items() if direction == "input"}

    def outputs(self):
        return {pin for pin, direction in self.directions.items() if direction in ("output", "inout")}


def read_cells(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path, encoding="utf-8", errors="replace").read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        for kind, args, _, children in read_liberty_groups(text, path):
            if kind != "library":
                raise CheckError(f"{path}: top group is {kind}, not library")
            for group_kind, group_args, group_attributes, group_children in children:
                if group_kind != "cell":
                    continue
                cell = Cell(group_args[0])
                describe_cell(cell, group_attributes, group_children, path)
                cells[cell.name] = cell
    return cells


def is_true(attributes, key):
    return (attributes.get(key) or ["false"])[0].strip().lower() == "true"


def describe_cell(cell, attributes, children, path):
    functions = {}
    if attributes.get("clock_gating_integrated_cell"):
        cell.kind = "clock_gate"
    for kind, args, pin_attributes, pin_children in children:
        if kind in ("pin", "bus"):
            for name in args:
                direction = (pin_attributes.get("direction") or [""])[0]
                if direction not in ("input", "output", "inout", "internal"):
                    raise CheckError(f"{path}: pin {cell.name}.{name} has no direction")
                base = name.split("[")[0]
                if direction != "internal":
                    cell.directions[base] = direction
                if pin_attributes.get("function"):
                    functions[base] = pin_attributes["function"][0]
                if is_true(pin_attributes, "clock_gate_enable_pin") or is_true(pin_attributes, "clock_gate_test_pin"):
                    cell.gate_enable_pins.add(base)
                if is_true(pin_attributes, "clock_gate_clock_pin"):
                    cell.gate_clock_pins.add(base)
        elif kind in ("ff", "ff_bank"):
            cell.kind = "register"
            cell.clock_pins |= expression_pins((pin_attributes.get("clocked_on") or [""])[0])
            cell.data_pins |= expression_pins((pin_attributes.get("next_state") or [""])[0])
            for key in ("clear", "preset"):
                cell.clear_pins |= expression_pins((pin_attributes.get(key) or [""])[0])
        elif kind in ("latch", "latch_bank"):
            cell.kind = "register"
            cell.clock_pins |= expression_pins((pin_attributes.get("enable") or [""])[0])
            cell.data_pins |= expression_pins((pin_attributes.get("data_in") or [""])[0])
            for key in ("clear", "preset"):
                cell.clear_pins |= expression_pins((pin_attributes.get(key) or [""])[0])
    if cell.kind == "clock_gate" and not cell.gate_enable_pins:
        raise CheckError(f"{path}: clock gate {cell.name} names no enable pin")
    if cell.kind == "combinational":
        outputs = cell.outputs()
        if outputs and not all(pin in functions for pin in outputs):
            cell.kind = "macro"
        elif outputs and all(functions[pin].strip() in ("0", "1") for pin in outputs):
            cell.kind = "tie"
            cell.constant = {pin: functions[pin].strip() for pin in outputs}


# ---------------------------------------------------------------------------------------------
# Verilog netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: unexpected character {match.group()!r}")
        tokens.append((kind, match.group(), match.start()))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, text, path):
        self.tokens = tokens
        self.text = text
        self.path = path
        self.at = 0

    def where(self):
        offset = self.tokens[self.at][2] if self.at < len(self.tokens) else len(self.text)
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            raise CheckError(f"{self.where()}: unexpected end of the netlist")
        value = self.tokens[self.at][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.where()}: expected {expected!r}, found {value!r}")
        self.at += 1
        return value

    def identifier(self):
        kind, value, _ = self.tokens[self.at] if self.at < len(self.tokens) else (None, None, None)
        if kind == "escaped":
            self.at += 1
            return value
        if kind == "name":
            self.at += 1
            return value
        raise CheckError(f"{self.where()}: expected a name, found {value!r}")

    def number(self):
        kind, value, _ = self.tokens[self.at]
        if kind != "number" or "'" in value:
            raise CheckError(f"{self.where()}: expected a number, found {value!r}")
        self.at += 1
        return int(value)

    def modules(self):
        modules = {}
        while self.at < len(self.tokens):
            word = self.take()
            if word != "module":
                raise CheckError(f"{self.where()}: expected module, found {word!r}")
            module = self.module()
            if module.name in modules:
                raise CheckError(f"{self.where()}: module {module.name} is defined twice")
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    raise CheckError(f"{self.where()}: port declarations in the header are not read")
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.identifier()
            if bits:
                module.ranges[name] = bits
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            raise CheckError(f"{self.where()}: parameters on instance of {master} are not read")
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))

    def expression(self):
        """A connection as a list of bit references, most significant first."""
        if self.peek() == "{":
            self.take("{")
            kind, value, _ = self.tokens[self.at]
            if kind == "number" and "'" not in value and self.tokens[self.at + 1][1] == "{":
                count = self.number()
                self.take("{")
                bits = []
                while True:
                    bits += self.expression()
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take("}")
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value, _ = self.tokens[self.at]
        if kind == "number":
            self.at += 1
            return constant_bits(value, self.where())
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [("bit", name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [("bit", name, msb)]
        return [("whole", name, None)]


def constant_bits(value, where):
    if "'" not in value:
        raise CheckError(f"{where}: unsized constant {value} in a connection")
    size, digits = value.split("'")
    base = digits[0].lower()
    digits = digits[1:].replace("_", "")
    if base == "s":
        base, digits = digits[0].lower(), digits[1:]
    if base != "b" and any(char in "xXzZ?" for char in digits):
        raise CheckError(f"{where}: constant {value} holds unknown bits")
    if base == "b":
        text = digits
    else:
        text = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
    width = int(size) if size else len(text)
    text = text.rjust(width, "0")[-width:]
    for char in text:
        if char not in "01":
            raise CheckError(f"{where}: constant {value} holds unknown bits")
    return [("constant", char, None) for char in text]


# ---------------------------------------------------------------------------------------------
# Flat connectivity

class Design:
    """Every library instance of the flattened top, with its pins' nets."""

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.instances = {}
        self.pin_nets = {}
        self.constants = {"1'b0": "0", "1'b1": "1"}
        self.ports = set()
        top_module = modules[top]
        self.flatten(top_module, "", None)
        for name in top_module.directions:
            for bit in self.bits_of(top_module, ("whole", name, None), ""):
                self.ports.add(self.find(bit))
        self.drivers = {}
        self.loads = defaultdict(list)
        for instance, (master, _) in self.instances.items():
            cell = cells[master]
            for pin, nets in self.pin_nets[instance].items():
                for net in nets:
                    net = self.find(net)
                    if cell.directions[pin] == "input":
                        self.loads[net].append((instance, pin))
                    else:
                        if net in self.drivers and self.drivers[net] != (instance, pin):
                            raise CheckError(f"net {net} has two drivers: {self.drivers[net][0]} and {instance}")
                        self.drivers[net] = (instance, pin)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first in self.constants or first.startswith("'"):
            first, second = second, first
        self.parent[first] = second

    def bits_of(self, module, reference, prefix):
        kind, name, index = reference
        if kind == "constant":
            return ["1'b" + name]
        if kind == "bit":
            return [prefix + f"{name}[{index}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [prefix + f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [prefix + name]

    def flatten(self, module, prefix, _):
        for left, right in module.assigns:
            left_bits = [bit for reference in left for bit in self.bits_of(module, reference, prefix)]
            right_bits = [bit for reference in right for bit in self.bits_of(module, reference, prefix)]
            if len(left_bits) != len(right_bits):
                raise CheckError(f"module {module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for left_bit, right_bit in zip(left_bits, right_bits):
                self.join(left_bit, right_bit)
        for master, name, connections in module.instances:
            base = name[1:] if name.startswith("\\") else name
            path = prefix + base
            if master in self.modules:
                child = self.modules[master]
                for pin, references in connections.items():
                    if pin not in child.directions:
                        raise CheckError(f"instance {path} of {master} connects {pin}, which is no port of it")
                    outer = [bit for reference in references for bit in self.bits_of(module, reference, prefix)]
                    inner = self.bits_of(child, ("whole", pin, None), path + ".")
                    if outer and len(outer) != len(inner):
                        raise CheckError(f"instance {path} pin {pin}: {len(outer)} bits on a {len(inner)}-bit port")
                    for outer_bit, inner_bit in zip(outer, inner):
                        self.join(inner_bit, outer_bit)
                self.flatten(child, path + ".", None)
            elif master in self.cells:
                cell = self.cells[master]
                nets = {}
                for pin, references in connections.items():
                    if pin not in cell.directions:
                        raise CheckError(f"instance {path} of {master} connects {pin}, which the library does not have")
                    nets[pin] = [bit for reference in references for bit in self.bits_of(module, reference, prefix)]
                self.instances[path] = (master, module.name)
                self.pin_nets[path] = nets
            else:
                raise CheckError(f"instance {path}: {master} is neither a module of the netlist nor a library cell")

    def nets(self, instance, pins):
        result = []
        for pin in pins:
            result += [self.find(net) for net in self.pin_nets[instance].get(pin, [])]
        return result

    def unconnected(self, instance, pins):
        return [pin for pin in pins if not self.pin_nets[instance].get(pin)]


# ---------------------------------------------------------------------------------------------
# Walks

# A register whose clear pin is on a net that is not constant changes when the reset arrives, which
# can fall inside the setup and hold window of a kernel write's capture edge. So no such register
# may reach the data pins of a kernel pin register, or the enable of a clock gate on its clock,
# through combinational cells. Clock gates pass their enable and test pins in these walks.

def constant_value(design, net, memo, depth=0):
    """'0' or '1' for a net that ties or constant inputs fix, else None."""
    if net in memo:
        return memo[net]
    memo[net] = None
    if net in design.constants:
        memo[net] = design.constants[net]
        return memo[net]
    driver = design.drivers.get(net)
    if driver is None or depth > 64:
        return None
    instance, pin = driver
    cell = design.cells[design.instances[instance][0]]
    if cell.kind == "tie":
        memo[net] = cell.constant[pin]
    elif cell.kind == "combinational" and cell.inputs():
        values = [constant_value(design, input_net, memo, depth + 1) for input_net in design.nets(instance, cell.inputs())]
        if values and None not in values:
            memo[net] = "const"
    return memo[net]


def cone(design, start_nets):
    """Registers, with their output nets, that reach the start nets through combinational cells and
    through the enable and test pins of clock gates."""
    found = {}
    seen = set()
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            continue
        instance, _ = driver
        cell = design.cells[design.instances[instance][0]]
        if cell.kind == "register":
            found.setdefault(instance, set()).add(net)
        elif cell.kind == "combinational":
            stack += design.nets(instance, cell.inputs())
        elif cell.kind == "clock_gate":
            stack += design.nets(instance, cell.gate_enable_pins)
    return found


def clock_gates_of(design, net):
    """Clock gates on the clock path to a net, through buffers, inverters and cascaded gates."""
    gates = []
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            continue
        instance, _ = driver
        cell = design.cells[design.instances[instance][0]]
        if cell.kind == "clock_gate":
            gates.append(instance)
            stack += design.nets(instance, cell.gate_clock_pins)
        elif cell.kind == "combinational":
            stack += design.nets(instance, cell.inputs())
    return gates


def shown(net):
    return net.replace("\\", "")


def driven_by(design, net):
    """Where a clear net comes from, behind buffers and inverters"""
    for _ in range(64):
        if net in design.ports:
            return f" (port {shown(net)})"
        driver = design.drivers.get(net)
        if driver is None:
            return " (undriven)"
        instance = driver[0]
        cell = design.cells[design.instances[instance][0]]
        inputs = design.nets(instance, cell.inputs())
        if cell.kind != "combinational" or len(inputs) != 1:
            return f" (from {instance}, {cell.name})"
        net = inputs[0]
    return f" (from {instance}, {cell.name})"


def main():
    arguments = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    arguments.add_argument("netlist")
    arguments.add_argument("liberty", nargs="+")
    arguments.add_argument("--macro", default="RM_IHPSG13_1P_512x32_c2_bm_bist")
    arguments.add_argument("--instances", default="*.u_kernel.*")
    arguments.add_argument("--top")
    arguments.add_argument("--allow", action="append", default=[], metavar="PATTERN=REASON",
                           help="sources that may reach the pin registers, with the reason")
    options = arguments.parse_args()
    allowed = []
    for entry in options.allow:
        pattern, _, reason = entry.partition("=")
        if not pattern or not reason.strip():
            raise CheckError(f"--allow {entry!r} needs PATTERN=REASON")
        allowed.append((pattern, reason.strip()))

    cells = read_cells(options.liberty)
    if options.macro not in cells:
        raise CheckError(f"no library given defines {options.macro}")
    try:
        text = open(options.netlist, encoding="utf-8").read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {options.netlist}: {error}")
    modules = Parser(tokenize(text, options.netlist), text, options.netlist).modules()
    if not modules:
        raise CheckError(f"{options.netlist} holds no module")
    if options.top:
        top = options.top
        if top not in modules:
            raise CheckError(f"{options.netlist} has no module {top}")
    else:
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"{options.netlist}: cannot tell the top among {', '.join(sorted(tops))}")
        top = tops[0]
    design = Design(modules, cells, top)

    # kernel SRAMs and the registers at their pins
    kernels = sorted(instance for instance, (master, _) in design.instances.items()
                     if master == options.macro and fnmatch.fnmatchcase(instance, options.instances))
    if not kernels:
        raise CheckError(f"no instance of {options.macro} matches {options.instances}")
    macro = cells[options.macro]
    pin_registers = {}
    for kernel in kernels:
        open_pins = design.unconnected(kernel, sorted(macro.inputs()))
        if open_pins:
            raise CheckError(f"{kernel}: input pins {', '.join(open_pins)} are not connected")
        for pin in sorted(macro.inputs()):
            for register in cone(design, design.nets(kernel, [pin])):
                pin_registers.setdefault(register, set()).add(f"{kernel}/{pin}")
    if not pin_registers:
        raise CheckError("no register drives a pin of the kernel SRAMs")

    # what each pin register takes in: data pins and the enables of its clock gates
    memo = {}
    offences = defaultdict(list)
    own_clears = []
    gated = 0
    for register in sorted(pin_registers):
        master = design.instances[register][0]
        cell = cells[master]
        for pin in sorted(cell.clear_pins):
            nets = design.nets(register, [pin])
            if not nets:
                raise CheckError(f"{register} ({master}): clear pin {pin} is not connected")
            if any(constant_value(design, net, memo) is None for net in nets):
                own_clears.append(f"{register} ({master}) clear pin {pin} on net {shown(nets[0])}"
                                  f"{driven_by(design, nets[0])}")
        entries = [(pin, net) for pin in sorted(cell.data_pins) for net in design.nets(register, [pin])]
        clocks = design.nets(register, cell.clock_pins)
        if not clocks:
            raise CheckError(f"{register} ({master}): clock pin is not connected")
        gates = [gate for net in clocks for gate in clock_gates_of(design, net)]
        if gates:
            gated += 1
        for gate in gates:
            gate_cell = cells[design.instances[gate][0]]
            entries += [(f"enable {pin} of clock gate {gate}", net)
                        for pin in sorted(gate_cell.gate_enable_pins) for net in design.nets(gate, [pin])]
        for way, net in entries:
            for source in cone(design, [net]):
                source_cell = cells[design.instances[source][0]]
                for pin in sorted(source_cell.clear_pins):
                    clear_nets = design.nets(source, [pin])
                    if not clear_nets:
                        raise CheckError(f"{source}: clear pin {pin} is not connected")
                    if constant_value(design, clear_nets[0], memo) is None:
                        offences[source].append((register, way, clear_nets[0]))

    print(f"kernel reset check: {options.netlist}, top {top}, {len(design.instances)} cells")
    print(f"kernel SRAMs: {len(kernels)} ({', '.join(kernels)})")
    print(f"pin registers: {len(pin_registers)}, {gated} of them on gated clocks")
    for entry in own_clears:
        print(f"FAIL pin register with an asynchronous clear: {entry}")

    # listed sources, each with its reason; a listing that matches nothing is stale and fails
    stale = []
    for pattern, reason in allowed:
        matched = sorted(source for source in offences if fnmatch.fnmatchcase(source, pattern))
        if not matched:
            stale.append(pattern)
            continue
        for source in matched:
            sinks = {register for register, _, _ in offences.pop(source)}
            print(f"allowed source {source}, reaches {len(sinks)} pin registers: {reason}")
    for pattern in stale:
        print(f"FAIL allowed pattern {pattern} matches no source that reaches a pin register")
    for source in sorted(offences):
        reached = offences[source]
        sinks = sorted({register for register, _, _ in reached})
        print(f"FAIL source {source} ({design.instances[source][0]}), cleared by net {shown(reached[0][2])}"
              f"{driven_by(design, reached[0][2])}, reaches {len(sinks)} pin registers")
        for register, way, _ in sorted(set(reached)):
            print(f"  sink {register} at {way}")
    if own_clears or offences or stale:
        print(f"kernel reset check: FAIL, {len(offences)} asynchronously cleared sources reach "
              f"{len({r for v in offences.values() for r, _, _ in v})} pin registers, "
              f"{len(own_clears)} pin registers have an asynchronous clear")
        return 1
    print("kernel reset check: passed, no unlisted asynchronously cleared register reaches a kernel pin register")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL kernel reset check cannot run: {error}")
        print("kernel reset check: FAIL")
        sys.exit(2)
    except RecursionError:
        print("FAIL kernel reset check cannot run: the netlist nests too deeply")
        print("kernel reset check: FAIL")
        sys.exit(2)
