#!/usr/bin/env python3
"""Power by class, unit, enable group and clock tree level, from a sign-off output folder."""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

CLOCK_PERIOD_NS = {"core_clk": 8.333, "pclk": 20.0}
GATE_COST_UW = 2.0


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_instances(path):
    table = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                table[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
            except ValueError:
                fail(f"{path}:{number}: unparsed power figures")
    if not table:
        fail(f"{path}: no instances")
    return table


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Cells with their pin nets, and the loads of each net."""
    text = Path(path).read_text()
    start = text.find("module ")
    if start < 0:
        fail(f"{path}: no module")
    body = text[text.find(";", start) + 1:]
    cells = {}
    loads = collections.defaultdict(list)
    drivers = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), unescape(match.group(2))
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: unescape(net) for pin, net in PIN.findall(match.group(3)) if net}
        cells[name] = (cell, pins)
    if not cells:
        fail(f"{path}: no cells")
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, loads, drivers


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "L_HI", "L_LO"}


def is_register(cell):
    return re.match(r"sg13g2_s?dfr", cell) is not None


def is_gate(cell):
    return re.match(r"sg13g2_s?lgcp", cell) is not None


def is_repeater(cell):
    return re.match(r"sg13g2_(buf|inv)_", cell) is not None


def unit_of(name):
    if name.startswith("gen_lane["):
        return ".".join(name.split(".")[:2])
    if "." in name:
        return name.split(".")[0]
    return "top"


def row_of(name):
    """A register's row: its RTL name without the last bit index and the synthesis suffix."""
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", base)


def read_def_wires(path, wanted):
    """Routed length of each wanted net, by layer, and its non-default rule."""
    lengths = {}
    rules = {}
    dbu = None
    in_nets = False
    current = None
    layer = None
    last = None
    with open(path) as source:
        for line in source:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            index = 0
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                current = name if name in wanted else None
                layer = None
                index = 2
                if current is not None:
                    lengths[current] = collections.Counter()
            if current is None:
                continue
            tokens = stripped.replace("(", " ( ").replace(")", " ) ").split()
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if token == "NONDEFAULTRULE":
                    rules[current] = tokens[index + 1]
                    index += 2
                    continue
                if token == "RECT":
                    index += 1
                    while tokens[index] != ")":
                        index += 1
                    index += 1
                    continue
                if token == "(":
                    close = tokens.index(")", index)
                    if layer is not None:
                        x, y = tokens[index + 1], tokens[index + 2]
                        point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)) if last else (float(x), float(y))
                        if last is not None:
                            lengths[current][layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                        last = point
                    index = close + 1
                    continue
                if token == ";":
                    current = None
                    break
                index += 1
    if dbu is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    return {net: {layer: value / dbu for layer, value in counter.items()} for net, counter in lengths.items()}, rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder with power/, activity/ and layout/")
    parser.add_argument("--target-mw", type=float, default=30.0)
    parser.add_argument("--margin-mw", type=float, default=1.0)
    parser.add_argument("--rows", type=int, default=40, help="enable groups listed")
    parser.add_argument("--out", help="folder for the tab-separated tables")
    arguments = parser.parse_args()

    folder = Path(arguments.signoff)
    for part in ("power/instances.tsv", "activity/activity.tcl", "layout/final.v", "layout/final.def"):
        if not (folder / part).is_file():
            fail(f"{folder / part} is missing")
    power = read_instances(folder / "power/instances.tsv")
    activity = read_activity(folder / "activity/activity.tcl")
    cells, loads, drivers = read_netlist(folder / "layout/final.v")

    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist cells have no power row, such as {missing[0]}")

    def toggles(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key]

    # Clock tree from each clock port, through repeaters and gates
    tree = {}
    tree_nets = {}
    sinks = collections.defaultdict(list)
    for port in CLOCK_PERIOD_NS:
        if port not in loads:
            fail(f"clock port {port} drives no cell")
        frontier = [(port, 0, port)]
        while frontier:
            net, level, gate = frontier.pop()
            tree_nets[net] = (port, level, gate)
            for name, pin in loads[net]:
                cell = cells[name][0]
                if is_repeater(cell) or (is_gate(cell) and pin == "CLK"):
                    output = cells[name][1].get("X") or cells[name][1].get("Y") or cells[name][1].get("GCLK")
                    tree[name] = (port, level + 1, gate)
                    if output:
                        frontier.append((output, level + 1, name if is_gate(cell) else gate))
                else:
                    sinks[net].append((name, pin))

    # Registers by enable group
    frequency = {port: 1e3 / period for port, period in CLOCK_PERIOD_NS.items()}
    groups = collections.OrderedDict()
    register_count = 0
    for name, (cell, pins) in cells.items():
        if not is_register(cell):
            continue
        clock_net = pins.get("CLK")

        # A spare register's clock is tied low by its module's tie cell, and it only leaks
        driver = drivers.get(clock_net, (None, None))[0]
        if name.startswith("spare_") and driver in cells and cells[driver][0].startswith("sg13g2_tie"):
            continue
        register_count += 1
        if clock_net not in tree_nets:
            fail(f"register {name} is clocked from {clock_net}, which is no clock tree net")
        port, _, gate = tree_nets[clock_net]
        clock_rate = toggles(name, "CLK")[0] / 2 / 1e6
        data_rate = toggles(name, "Q")[0] / 1e6
        key = (port, gate, row_of(name) if gate == port else "")
        group = groups.setdefault(key, {"registers": 0, "internal": 0.0, "total": 0.0, "clocked": 0.0,
                                         "changes": 0.0, "idle": 0.0, "leaf": 0.0, "leaf_idle": 0.0, "unit": unit_of(name), "rows": set()})
        group["registers"] += 1
        group["internal"] += power[name][1]
        group["total"] += power[name][4]
        group["clocked"] += clock_rate / frequency[port]
        group["changes"] += data_rate / frequency[port]
        unchanged = 1.0 - min(1.0, data_rate / clock_rate) if clock_rate > 0 else 0.0
        group["idle"] += power[name][1] * unchanged
        leaf = drivers.get(clock_net, (None, None))[0]
        share = power[leaf][4] / len(sinks[clock_net]) if leaf in tree and sinks[clock_net] else 0.0
        group["leaf"] += share
        group["leaf_idle"] += share * unchanged
        group["rows"].add(row_of(name))

    # Classes
    classes = collections.Counter()
    class_cells = collections.Counter()
    units = collections.Counter()
    for name, (cell, total) in ((name, (row[0], row[4])) for name, row in power.items()):
        if name.startswith("spare_"):
            kind = "spare cells"
        elif is_register(cell):
            kind = "registers"
        elif name in tree and is_gate(cell):
            kind = "clock gates"
        elif name in tree:
            kind = "clock tree buffers and inverters"
        elif cell.startswith("RM_"):
            kind = "SRAMs"
        elif re.match(r"sg13g2_(dl|dllrq|dlh)", cell):
            kind = "latches and hold delays"
        elif re.match(r"sg13g2_(fill|decap|tap|antenna)", cell):
            kind = "filler, taps and diodes"
        else:
            kind = "data buffers, repair and logic"
        classes[kind] += total
        class_cells[kind] += 1
        units["clock tree" if name in tree and not is_gate(cell) else unit_of(name)] += total
    total_mw = sum(classes.values()) * 1e3

    out = Path(arguments.out) if arguments.out else None
    if out:
        out.mkdir(parents=True, exist_ok=True)

    def table(title, header, rows, name):
        print(f"\n{title}\n")
        widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
        print("  ".join(str(item).ljust(width) for item, width in zip(header, widths)))
        for row in rows:
            print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
        if out:
            with open(out / f"{name}.tsv", "w") as sink:
                sink.write("\t".join(header) + "\n")
                for row in rows:
                    sink.write("\t".join(str(item) for item in row) + "\n")

    table(f"Power by class, {total_mw:.2f} mW in all", ["class", "cells", "mW"],
          [(kind, class_cells[kind], f"{value * 1e3:.3f}") for kind, value in classes.most_common()], "classes")
    table("Power by unit (tree buffers apart, gates with their unit)", ["unit", "mW"],
          [(unit, f"{value * 1e3:.3f}") for unit, value in units.most_common()], "units")

    # Enable groups, ranked by internal power clocked without a change of Q
    ranked = sorted(groups.items(), key=lambda item: -item[1]["idle"])
    rows = []
    for (port, gate, row), group in ranked:
        count = group["registers"]
        duty = group["clocked"] / count
        change = group["changes"] / count
        name = f"{gate} (gate)" if gate != port else f"{row} (free {port})"
        rows.append((name, group["unit"], count, f"{group['total'] * 1e3:.3f}", f"{group['internal'] * 1e3:.3f}",
                     f"{duty:.3f}", f"{change:.4f}", f"{group['idle'] * 1e3:.3f}", f"{group['leaf_idle'] * 1e3:.3f}"))
    table("Registers by enable group, ranked by internal power clocked without a change of Q "
          "(clocked = clock edges a cycle, changes = Q changes a register a cycle)",
          ["group", "unit", "registers", "mW", "internal mW", "clocked", "changes", "idle mW", "leaf idle mW"],
          rows[:arguments.rows], "groups")
    if out:
        with open(out / "groups_all.tsv", "w") as sink:
            sink.write("group\tunit\tregisters\tmW\tinternal_mW\tclocked\tchanges\tidle_mW\tleaf_idle_mW\n")
            for row in rows:
                sink.write("\t".join(str(item) for item in row) + "\n")

    free = collections.defaultdict(lambda: collections.Counter())
    for (port, gate, row), group in groups.items():
        if gate == port:
            for key in ("registers", "internal", "idle", "leaf", "leaf_idle"):
                free[group["unit"]][key] += group[key]
    rows = []
    for unit, entry in sorted(free.items(), key=lambda item: -(item[1]["idle"] + item[1]["leaf_idle"])):
        rows.append((unit, int(entry["registers"]), f"{entry['internal'] * 1e3:.3f}", f"{entry['idle'] * 1e3:.3f}",
                     f"{entry['leaf'] * 1e3:.3f}", f"{entry['leaf_idle'] * 1e3:.3f}",
                     f"{(entry['idle'] + entry['leaf_idle']) * 1e3:.3f}"))
    table("Free-running registers by unit: internal power, the part clocked without a change of Q, their share "
          "of the leaf buffers' power and its part without a change, and the sum of both parts",
          ["unit", "registers", "internal mW", "idle mW", "leaf mW", "leaf idle mW", "clocked without a change mW"],
          rows, "free_by_unit")

    # Gates: open duty against the enable's duty
    rows = []
    for name in sorted(tree):
        cell = cells[name][0]
        if not is_gate(cell):
            continue
        clock_rate = toggles(name, "CLK")[0]
        open_duty = toggles(name, "GCLK")[0] / clock_rate if clock_rate else 0.0
        enable_duty = toggles(name, "GATE")[1]
        port = tree[name][0]
        registers = sum(group["registers"] for (p, g, r), group in groups.items() if g == name)
        internal = sum(group["internal"] for (p, g, r), group in groups.items() if g == name)
        changes = sum(group["changes"] for (p, g, r), group in groups.items() if g == name)
        rows.append((name, unit_of(name), registers, f"{open_duty:.4f}", f"{enable_duty:.4f}",
                     f"{changes / registers if registers else 0.0:.4f}", f"{internal * 1e3:.3f}",
                     f"{power[name][4] * 1e6:.2f}"))
    table("Clock gates: open duty (gated clock edges over clock edges) against the enable's duty "
          "(probability of 1 at GATE) and the Q changes a cycle of a register behind it",
          ["gate", "unit", "registers", "open", "enable", "changes", "registers mW", "gate uW"], rows, "gates")

    # Clock tree by level
    wanted = set(tree_nets)
    wires, rules = read_def_wires(folder / "layout/final.def", wanted)
    levels = collections.OrderedDict()
    for name, (port, level, gate) in sorted(tree.items(), key=lambda item: (item[1][0], item[1][1])):
        cell = cells[name][0]
        entry = levels.setdefault((port, level), {"cells": collections.Counter(), "power": 0.0, "wire": collections.Counter(),
                                                  "ndr": 0, "nets": 0, "sinks": 0})
        entry["cells"][cell.replace("sg13g2_", "")] += 1
        entry["power"] += power[name][4]
    for net, (port, level, gate) in tree_nets.items():
        entry = levels.get((port, level))
        if entry is None:
            entry = levels.setdefault((port, level), {"cells": collections.Counter(), "power": 0.0,
                                                      "wire": collections.Counter(), "ndr": 0, "nets": 0, "sinks": 0})
        entry["nets"] += 1
        entry["sinks"] += len(sinks.get(net, []))
        entry["ndr"] += net in rules
        for layer, length in wires.get(net, {}).items():
            entry["wire"][layer] += length
    rows = []
    for (port, level), entry in sorted(levels.items()):
        wire = sum(entry["wire"].values())
        layers = " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(entry["wire"].items()))
        mix = " ".join(f"{cell}:{count}" for cell, count in entry["cells"].most_common())
        rows.append((port, level, sum(entry["cells"].values()), mix or "-", entry["nets"], entry["sinks"],
                     f"{wire:.0f}", layers or "-", entry["ndr"], f"{entry['power'] * 1e3:.3f}"))
    table("Clock tree by level: cells of the level, the nets they drive (level 0 is the port's net), "
          "sinks on those nets, routed wire (um) by layer, nets under a non-default rule, cells' power",
          ["clock", "level", "cells", "cell mix", "nets", "sinks", "wire um", "wire by layer", "ndr nets", "mW"],
          rows, "tree_levels")

    tree_power = sum(power[name][4] for name in tree if not is_gate(cells[name][0]))
    leaves = [name for name in tree if not is_gate(cells[name][0]) and any(
        is_register(cells[load][0]) for load, _ in loads.get(cells[name][1].get("X") or cells[name][1].get("Y"), []))]
    fanouts = [len(sinks.get(cells[name][1].get("X") or cells[name][1].get("Y"), [])) for name in leaves]
    print(f"\nregisters {register_count}, tree cells {sum(1 for n in tree if not is_gate(cells[n][0]))} "
          f"({len(leaves)} driving registers, at most {max(fanouts) if fanouts else 0} sinks each), "
          f"gates {sum(1 for n in tree if is_gate(cells[n][0]))}, tree power {tree_power * 1e3:.3f} mW")

    # Budget
    goal = arguments.target_mw - arguments.margin_mw
    if total_mw > goal:
        print(f"\nbudget: {total_mw:.2f} mW now, {arguments.target_mw:.1f} mW target with {arguments.margin_mw:.1f} mW "
              f"of margin asks for {total_mw - goal:.2f} mW of saving")
    else:
        print(f"\nbudget: {total_mw:.2f} mW now, {arguments.target_mw - total_mw:.2f} mW under the "
              f"{arguments.target_mw:.1f} mW target, {arguments.margin_mw:.1f} mW of margin asked")


if __name__ == "__main__":
    main()
