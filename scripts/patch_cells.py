#!/usr/bin/env python3
"""Release 2.3's change as Tcl data for the layout's binding, from the synthesized patch netlist."""

import argparse
import re
import subprocess
import sys
from collections import Counter

# Pins of the spare types. The plain flop stands for the spare scan flop, whose scan pins the layout
# stitches.
SPARE_TYPES = {
    "sg13g2_sdfrbpq_1": (("CLK", "D", "RESET_B", "SCD", "SCE"), ("Q",)),
    "sg13g2_dfrbpq_1": (("CLK", "D", "RESET_B"), ("Q",)),
    "sg13g2_slgcp_1": (("CLK", "GATE", "SCE"), ("GCLK",)),
    "sg13g2_mux2_1": (("A0", "A1", "S"), ("X",)),
    "sg13g2_nand2_1": (("A", "B"), ("Y",)),
    "sg13g2_nor2_1": (("A", "B"), ("Y",)),
    "sg13g2_inv_2": (("A",), ("Y",)),
    "sg13g2_xor2_1": (("A", "B"), ("X",)),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), ("Y",)),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), ("Y",)),
    "sg13g2_buf_4": (("A",), ("X",)),
    "sg13g2_tiehi": ((), ("L_HI",)),
    "sg13g2_tielo": ((), ("L_LO",)),
}
FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_1"}
GATE = "sg13g2_slgcp_1"
TIES = {"sg13g2_tiehi": "tie1", "sg13g2_tielo": "tie0"}

# Base signals that the binding finds on release 2.2's routed database
BASE_SIGNALS = {
    "cfg_valid", "apply", "scan_or_test", "shadow_pending", "fill_line0", "fill_line1",
    "start_enable", "start_enable_n", "wr_ctrl", "in_reset", "prst_n", "payload_load", "read",
    "read_n", "sel_ctrl_n", "sel_config", "pwdata4", "pwdata5", "pwdata6", "pwdata7",
    "prdata_next4", "prdata_next5", "prdata_next6", "prdata_next7", "prdata_next12",
}

# Clocks, by the unit whose tree they come from
CLOCKS = {"pclk": "u_apb_regs", "core_clk": "u_sequencer"}

# Outputs: the unit, the base pins that move to the output, and the base signal those pins leave
MOVES = {
    "prdata_d4": ("u_apb_regs", ["prdata4"], "prdata_next4"),
    "prdata_d5": ("u_apb_regs", ["prdata5"], "prdata_next5"),
    "prdata_d6": ("u_apb_regs", ["prdata6"], "prdata_next6"),
    "prdata_d7": ("u_apb_regs", ["prdata7"], "prdata_next7"),
    "prdata_d12": ("u_apb_regs", ["prdata12"], "prdata_next12"),
    "start_enable_kept": ("u_sequencer", ["select0", "select1"], "start_enable"),
}

GROUP_BITS = 4


class Refusal(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<mark>[()\[\];,.:])
""", re.S | re.X)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Refusal(f"line {line}: cannot parse {text[position:].split(chr(10))[0][:30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "", 0)

    def take(self, expected=None, kind=None):
        item = self.peek()
        if item[0] == "end":
            raise Refusal("the netlist ends early")
        if (expected is not None and item[1] != expected) or (kind is not None and item[0] != kind):
            raise Refusal(f"line {item[2]}: expected {expected or kind}, found {item[1]!r}")
        self.index += 1
        return item

    def bit_name(self):
        """A scalar or one bit of a bus, as the name that the layout gives it."""
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take(kind="number")[1]
            self.take("]")
            name = f"{name}[{bit}]"
        return name

    def names(self):
        """Names of a declaration, with its bus expanded to bits."""
        bits = [""]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number")[1])
            self.take(":")
            low = int(self.take(kind="number")[1])
            self.take("]")
            step = 1 if high >= low else -1
            bits = [f"[{bit}]" for bit in range(low, high + step, step)]
        found = []
        while True:
            name = self.take(kind="name")[1]
            found += [name + bit for bit in bits]
            if self.peek()[1] == ";":
                self.take(";")
                return found
            self.take(",")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Refusal(f"cannot read {path}: {error.strerror}")
    reader = Reader(text)
    ports = {}
    wires = set()
    instances = {}

    reader.take("module")
    top = reader.take(kind="name")[1]
    reader.take("(")
    listed = []
    while reader.peek()[1] != ")":
        listed.append(reader.take(kind="name")[1])
        if reader.peek()[1] == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")

    while True:
        kind, word, line = reader.take()
        if word == "endmodule" and kind == "name":
            break
        if word in ("input", "output"):
            for name in reader.names():
                ports[name] = word
        elif word == "wire":
            wires.update(reader.names())
        elif kind == "name" and word in ("assign", "inout", "reg", "supply0", "supply1", "module"):
            raise Refusal(f"line {line}: '{word}' has no place in the patch netlist")
        elif kind == "name":
            cell = reader.take(kind="name")[1]
            if cell in instances:
                raise Refusal(f"line {line}: cell {cell} is declared twice")
            pins = {}
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take(kind="name")[1]
                reader.take("(")
                if reader.peek()[1] == ")":
                    raise Refusal(f"line {line}: pin {cell}/{pin} is left open")
                if reader.peek()[0] != "name":
                    raise Refusal(f"line {line}: pin {cell}/{pin} is on {reader.peek()[1]!r}, not a net")
                pins[pin] = reader.bit_name()
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            instances[cell] = (word, pins, line)
        else:
            raise Refusal(f"line {line}: cannot parse {word!r}")
    if reader.peek()[0] != "end":
        raise Refusal(f"line {reader.peek()[2]}: more than one module")
    if sorted(listed) != sorted({name.split("[")[0] for name in ports}):
        raise Refusal("the module's port list and its declarations differ")
    return top, ports, wires, instances


# The change as cells and sources

def made_up(net):
    return re.fullmatch(r"_\d+_", net) is not None


def build(ports, wires, instances):
    for port, direction in sorted(ports.items()):
        if direction == "input" and port not in BASE_SIGNALS and port not in CLOCKS:
            raise Refusal(f"input {port} is no base signal that the binding knows")
        if direction == "output" and port not in MOVES:
            raise Refusal(f"output {port} moves no base pin that the binding knows")

    # Drivers and readers of each net
    drivers = {port: ("port", port) for port, direction in ports.items() if direction == "input"}
    readers = {}
    for cell, (master, pins, line) in sorted(instances.items()):
        if master not in SPARE_TYPES:
            raise Refusal(f"line {line}: cell {cell} is a {master}, which no spare module holds")
        inputs, outputs = SPARE_TYPES[master]
        for pin, net in pins.items():
            if pin not in inputs and pin not in outputs:
                raise Refusal(f"line {line}: {master} has no pin {pin} ({cell})")
            if net not in wires and net not in ports:
                raise Refusal(f"line {line}: net {net} at {cell}/{pin} is not declared")
        for pin in inputs:
            if pin not in pins:
                raise Refusal(f"line {line}: input {cell}/{pin} is unconnected")
            readers.setdefault(pins[pin], []).append((cell, pin))
        for pin in outputs:
            if pin not in pins:
                raise Refusal(f"line {line}: output {cell}/{pin} is unconnected")
            net = pins[pin]
            if net in drivers:
                raise Refusal(f"line {line}: net {net} has a second driver at {cell}/{pin}")
            if ports.get(net) == "input":
                raise Refusal(f"line {line}: {cell}/{pin} drives input {net}")
            drivers[net] = ("cell", cell)
    for net, loads in sorted(readers.items()):
        if net not in drivers:
            cell, pin = loads[0]
            raise Refusal(f"input {cell}/{pin} is unconnected: net {net} has no driver")
    for port, direction in sorted(ports.items()):
        if direction == "output":
            if port not in drivers or drivers[port][0] != "cell":
                raise Refusal(f"output {port} is driven by no cell of the patch")
            if TIES.get(instances[drivers[port][1]][0]):
                raise Refusal(f"output {port} is a constant")
    for cell, (master, pins, line) in sorted(instances.items()):
        for pin in SPARE_TYPES[master][1]:
            if pins[pin] not in readers and ports.get(pins[pin]) != "output":
                raise Refusal(f"line {line}: nothing reads {cell}/{pin}")

    def driving_cell(net):
        kind, name = drivers[net]
        return name if kind == "cell" else None

    # Register groups: each gate with its four registers of one vector
    groups = {}
    for cell, (master, pins, line) in sorted(instances.items()):
        if master != GATE:
            continue
        if pins["CLK"] not in CLOCKS:
            raise Refusal(f"line {line}: gate {cell} is clocked by {pins['CLK']}, not a clock port")
        flops = [reader for reader, pin in readers.get(pins["GCLK"], [])]
        for reader, pin in readers.get(pins["GCLK"], []):
            if instances[reader][0] not in FLOPS or pin != "CLK":
                raise Refusal(f"line {line}: gate {cell} clocks {reader}/{pin}, not a register")
        vectors = {re.sub(r"\$.*", "", flop).split("[")[0] for flop in flops}
        if len(vectors) != 1:
            raise Refusal(f"line {line}: gate {cell} clocks registers of {len(vectors)} vectors")
        vector = vectors.pop()
        bits = {}
        for flop in flops:
            match = re.fullmatch(re.escape(vector) + r"\[(\d+)\](\$.*)?", flop)
            if not match:
                raise Refusal(f"register {flop} has no bit of {vector} in its name")
            bits[int(match.group(1))] = flop
        if sorted(bits) != list(range(GROUP_BITS)):
            raise Refusal(f"gate {cell} clocks bits {sorted(bits)} of {vector}, not 0 to {GROUP_BITS - 1}")
        if vector in groups:
            raise Refusal(f"registers of {vector} sit behind two gates")
        groups[vector] = (cell, bits)

    # Groups in the order that data passes through them, since the binding places them in turn
    def depth(vector, seen=()):
        gate, bits = groups[vector]
        source = driving_cell(instances[bits[0]][1]["D"])
        for other, (other_gate, other_bits) in groups.items():
            if source in other_bits.values() and other not in seen:
                return 1 + depth(other, seen + (vector,))
        return 0

    groups = dict(sorted(groups.items(), key=lambda item: (depth(item[0]), item[0])))

    grouped = {flop for gate, bits in groups.values() for flop in bits.values()}
    for cell, (master, pins, line) in sorted(instances.items()):
        if master in FLOPS and cell not in grouped:
            raise Refusal(f"line {line}: register {cell} sits behind no gate of the patch")
        for pin, net in pins.items():
            if net in CLOCKS and not (master == GATE and pin == "CLK"):
                raise Refusal(f"line {line}: clock {net} reaches {cell}/{pin}, not a gate's clock")
        if master == "sg13g2_sdfrbpq_1":
            for pin in ("SCD", "SCE"):
                source = driving_cell(pins[pin])
                if source is None or instances[source][0] != "sg13g2_tielo":
                    raise Refusal(f"line {line}: scan pin {cell}/{pin} is used, but the layout stitches the chains")

    # Keys: a register by its vector and bit, a gate by its group and a cell on an output by the
    # output. A cell that only loads a gate is that group's load, and one that only feeds an inverter
    # is the inverter's complement. Any other goes by its kind and order in the netlist.
    keys = {}
    for vector, (gate, bits) in groups.items():
        keys[gate] = f"{vector}_gate"
        for bit, flop in bits.items():
            keys[flop] = f"{vector}{bit}"
    for port in MOVES:
        if port in ports:
            keys.setdefault(driving_cell(port), port)
    order = sorted(instances, key=lambda cell: (int(cell.strip("_")) if made_up(cell) else -1, cell))

    def output_net(cell):
        master, pins, line = instances[cell]
        return pins[SPARE_TYPES[master][1][0]]

    named = True
    while named:
        named = False
        for cell in order:
            if cell in keys or instances[cell][0] in TIES:
                continue
            loads = readers.get(output_net(cell), [])
            if len(loads) != 1:
                continue
            reader, pin = loads[0]
            if instances[reader][0] == GATE and pin == "GATE" and reader in keys:
                keys[cell] = keys[reader].removesuffix("_gate") + "_load"
            elif instances[reader][0] == "sg13g2_inv_2" and reader in keys:
                keys[cell] = keys[reader] + "_n"
            else:
                continue
            named = True

    numbered = Counter()
    counted = set()
    for cell in order:
        master = instances[cell][0]
        if cell in keys or master in TIES:
            continue
        kind = re.sub(r"\d*_\d+$", "", master.removeprefix("sg13g2_")).replace("a21oi", "aoi").replace("o21ai", "oai")
        keys[cell] = f"{kind}{numbered[kind]}"
        counted.add(cell)
        numbered[kind] += 1
    if len(set(keys.values())) != len(keys):
        raise Refusal("two cells would take one key")

    # Units: a register's by its clock, an output's by the table, and a gate's by what it feeds
    units = {}
    for vector, (gate, bits) in groups.items():
        unit = CLOCKS[instances[gate][1]["CLK"]]
        units[gate] = unit
        units.update({flop: unit for flop in bits.values()})

    def unit_of(cell, seen=()):
        if cell in units:
            return units[cell]
        net = next(net for pin, net in instances[cell][1].items() if pin in SPARE_TYPES[instances[cell][0]][1])
        if ports.get(net) == "output":
            return MOVES[net][0]
        for reader, pin in sorted(readers[net]):
            if reader not in seen:
                return unit_of(reader, seen + (cell,))
        raise Refusal(f"cell {cell} reaches no register or output")

    def source(cell, pin, net):
        kind, name = drivers[net]
        if kind == "port":
            if name in CLOCKS:
                raise Refusal(f"clock {name} reaches {cell}/{pin}")
            return f"base {name}"
        master = instances[name][0]
        if master in TIES:
            if TIES[master] != "tie1":
                raise Refusal(f"{cell}/{pin} is tied low, which the binding does not do")
            return TIES[master]
        return f"new {keys[name]}"

    # Output net names after the RTL's signals
    outputs = {}
    for cell in order:
        master = instances[cell][0]
        if master in TIES or master == GATE:
            continue
        net = output_net(cell)
        if not made_up(net) and ports.get(net) != "output":
            name = net
        elif cell in counted:
            name = f"bypass_{keys[cell]}"
        else:
            name = keys[cell]
        outputs[keys[cell]] = f"{unit_of(cell)}.{name}"
    if len(set(outputs.values())) != len(outputs):
        raise Refusal("two new nets would take one name")

    registers = []
    for vector, (gate, bits) in groups.items():
        pins = instances[gate][1]
        sources = {pin: source(gate, pin, pins[pin]) for pin in ("GATE", "SCE")}
        registers.append((vector, pins["CLK"], sources, f"{units[gate]}.{vector}"))

    cells = []
    for vector, (gate, bits) in groups.items():
        for bit in range(GROUP_BITS):
            flop = bits[bit]
            pins = instances[flop][1]
            cells.append((keys[flop], "sg13g2_sdfrbpq_1",
                          {pin: source(flop, pin, pins[pin]) for pin in ("D", "RESET_B")}))

    # Gates after the cells that drive them, so that the binding meets each one beside a placed neighbour
    placed = set(grouped)
    waiting = [cell for cell in order if instances[cell][0] not in FLOPS | {GATE} | set(TIES)]
    while waiting:
        for cell in waiting:
            master, pins, line = instances[cell]
            sources = [driving_cell(pins[pin]) for pin in SPARE_TYPES[master][0]]
            if all(source is None or source in placed or instances[source][0] in TIES for source in sources):
                break
        else:
            raise Refusal(f"the gates of the patch form a loop through {waiting[0]}")
        waiting.remove(cell)
        placed.add(cell)
        cells.append((keys[cell], master, {pin: source(cell, pin, pins[pin]) for pin in SPARE_TYPES[master][0]}))

    moves = []
    for port, (unit, moved, base) in MOVES.items():
        if port in ports:
            moves += [(pin, keys[driving_cell(port)]) for pin in moved]

    return registers, cells, outputs, moves, readers, drivers


# Tcl

def tcl_word(word):
    if re.fullmatch(r"[A-Za-z0-9_.\[\]]+", word):
        return word
    return "{" + word + "}"


def tcl_pins(pins):
    return "{" + " ".join(f"{pin} {tcl_word(text)}" for pin, text in pins.items()) + "}"


def write_tcl(path, netlist, registers, cells, outputs, moves):
    lines = [f"# Release 2.3's change, from the synthesized patch {netlist}", ""]
    lines.append("set registers {")
    for vector, clock, pins, prefix in registers:
        lines.append(f"  {vector} {clock} {tcl_pins(pins)} {tcl_word(prefix)}")
    lines += ["}", "", "set cells {"]
    for key, master, pins in cells:
        lines.append(f"  {key} {master} {tcl_pins(pins)}")
    lines += ["}", "", "set outputs {"]
    for key, name in outputs.items():
        lines.append(f"  {key} {tcl_word(name)}")
    lines += ["}", "", "set moves {"]
    for pin, key in moves:
        lines.append(f"  {pin} {key}")
    lines += ["}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def report(instances, readers, drivers, ports):
    counts = Counter(master for master, pins, line in instances.values())
    ties = sum(counts[master] for master in TIES)
    print("patch cells by type:")
    for master, count in sorted(counts.items()):
        if master not in TIES:
            print(f"  {master:20s} {count:3d}")
    print(f"  {'in all':20s} {sum(counts.values()) - ties:3d}, and {ties} tie cells")

    new = [net for net, (kind, name) in drivers.items() if kind == "cell" and instances[name][0] not in TIES]
    moved_from = {MOVES[port][2] for port in ports if ports[port] == "output"}
    read = {net for net in readers if drivers[net][0] == "port" and net not in CLOCKS}
    clocks = {net for net in readers if net in CLOCKS}
    tied = [net for net, (kind, name) in drivers.items() if kind == "cell" and instances[name][0] in TIES]
    print("patch nets:")
    print(f"  outputs of the new cells                  {len(new):3d}")
    print(f"  base nets that gain a reader              {len(read - moved_from):3d}")
    print(f"  base nets whose reader moves to the patch {len(moved_from):3d}")
    print(f"  in all                                    {len(new) + len(read - moved_from) + len(moved_from):3d}")
    print(f"  and {len(clocks)} clock ports and {len(tied)} tie nets, which the layout takes from the tree and the spares")


# The netlist that a list describes, for the equivalence check of the list itself

DUMP = r"""
source [lindex $argv 0]
foreach {group clock pins prefix} $registers {
  puts [join [list register $group $clock $prefix {*}[dict map {pin source} $pins {join $source :}]] \t]
}
foreach {key master pins} $cells {
  puts [join [list cell $key $master {*}[dict map {pin source} $pins {join $source :}]] \t]
}
dict for {key name} $outputs { puts [join [list output $key $name] \t] }
dict for {pin key} $moves { puts [join [list move $pin $key] \t] }
"""


def read_list(path):
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path], input=DUMP, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Refusal(f"tclsh could not read the list: {error}")
    if result.returncode != 0:
        raise Refusal(f"tclsh could not read the list: {result.stderr.strip()}")
    data = {"register": [], "cell": [], "output": {}, "move": {}}
    for line in result.stdout.splitlines():
        kind, *fields = line.split("\t")
        if kind == "register":
            group, clock, prefix, *pins = fields
            data[kind].append((group, clock, prefix, dict(zip(pins[0::2], pins[1::2]))))
        elif kind == "cell":
            key, master, *pins = fields
            data[kind].append((key, master, dict(zip(pins[0::2], pins[1::2]))))
        elif kind in ("output", "move"):
            data[kind][fields[0]] = fields[1]
        else:
            raise Refusal(f"unparsed line from tclsh: {line!r}")
    return data


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_list_netlist(data, path, ports):
    port_of = {pin: port for port, (unit, moved, base) in MOVES.items() for pin in moved}
    flops = {f"{group}{bit}": group for group, clock, prefix, pins in data["register"] for bit in range(GROUP_BITS)}
    nets = {}
    for key, master, pins in data["cell"]:
        if key in flops:
            name = data["output"][key]
            nets[key] = name.split(".", 1)[1] if "." in name else name
        else:
            nets[key] = f"n_{key}"

    lines = []

    def net(source):
        kind, _, name = source.partition(":")
        if kind == "base":
            if ports.get(name) != "input" or name in CLOCKS:
                raise Refusal(f"the list reads {name}, which is no base signal of the patch")
            return name
        if kind == "new":
            if name not in nets:
                raise Refusal(f"the list reads new {name}, which no cell drives")
            return nets[name]
        if kind == "tie1":
            return "tie_high"
        raise Refusal(f"source {source!r} is of no known kind")

    def instance(master, name, pins):
        connections = ", ".join(f".{pin}({escaped(value)})" for pin, value in pins.items())
        lines.append(f"  {master} {escaped(name)} ({connections});")

    for group, clock, prefix, pins in data["register"]:
        if clock not in CLOCKS:
            raise Refusal(f"group {group} is clocked by {clock}")
        instance(GATE, f"{group}_gate", {"CLK": clock, "GATE": net(pins["GATE"]), "SCE": net(pins["SCE"]),
                                         "GCLK": f"{group}_clk"})
    for key, master, pins in data["cell"]:
        if key in flops:
            kind = "_DFF_PN0_" if pins["RESET_B"] != "tie1" else "_DFF_P_"
            instance(master, f"{nets[key]}${kind}", {"CLK": f"{flops[key]}_clk", "D": net(pins["D"]),
                     "RESET_B": net(pins["RESET_B"]), "SCD": "tie_low", "SCE": "tie_low", "Q": nets[key]})
        else:
            if master not in SPARE_TYPES:
                raise Refusal(f"cell {key} is a {master}, which no spare module holds")
            inputs_of, outputs_of = SPARE_TYPES[master]
            if sorted(pins) != sorted(inputs_of):
                raise Refusal(f"cell {key} sets pins {sorted(pins)} of {master}")
            instance(master, f"cell_{key}", {**{pin: net(source) for pin, source in pins.items()},
                                             outputs_of[0]: nets[key]})
    instance("sg13g2_tiehi", "tie_high_cell", {"L_HI": "tie_high"})
    instance("sg13g2_tielo", "tie_low_cell", {"L_LO": "tie_low"})

    outputs = {}
    for pin, key in data["move"].items():
        if pin not in port_of or ports.get(port_of[pin]) != "output" or key not in nets:
            raise Refusal(f"move {pin} {key} names no output or cell of the patch")
        if outputs.setdefault(port_of[pin], key) != key:
            raise Refusal(f"output {port_of[pin]} takes two cells")
    assigns = [f"  assign {port} = {escaped(nets[key])};" for port, key in sorted(outputs.items())]

    if sorted(outputs) != sorted(port for port, direction in ports.items() if direction == "output"):
        raise Refusal("the list's moves do not drive every output of the patch")
    inputs = sorted(port for port, direction in ports.items() if direction == "input")
    wires = sorted({value for value in nets.values()} | {f"{group}_clk" for group, *rest in data["register"]}
                   | {"tie_high", "tie_low"})
    text = [f"module ric_bypass_patch ({', '.join(inputs + sorted(outputs))});"]
    text += [f"  input {port};" for port in inputs]
    text += [f"  output {port};" for port in sorted(outputs)]
    text += [f"  wire {escaped(wire)};" for wire in wires]
    text += lines + assigns + ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the synthesized patch, or with --from-list the list")
    parser.add_argument("output", help="the list, or with --from-list its netlist")
    parser.add_argument("--from-list", metavar="PATCH", help="write the netlist that a list describes, with the ports of PATCH")
    arguments = parser.parse_args()
    try:
        if arguments.from_list:
            top, ports, wires, instances = read_netlist(arguments.from_list)
            write_list_netlist(read_list(arguments.netlist), arguments.output, ports)
            return 0
        top, ports, wires, instances = read_netlist(arguments.netlist)
        registers, cells, outputs, moves, readers, drivers = build(ports, wires, instances)
    except Refusal as refusal:
        print(f"patch_cells: {arguments.netlist}: {refusal}", file=sys.stderr)
        return 1
    write_tcl(arguments.output, arguments.netlist, registers, cells, outputs, moves)
    report(instances, readers, drivers, ports)
    return 0


if __name__ == "__main__":
    sys.exit(main())
