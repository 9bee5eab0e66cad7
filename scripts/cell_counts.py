#!/usr/bin/env python3
"""Cells and area of a flat netlist by unit, the first level of the instance names."""
import os
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
AREA = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)")


def cell_areas():
    areas = {}
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2"))
    with open(os.path.join(platform, "lib/sg13g2_stdcell_slow_1p08V_125C.lib")) as liberty:
        areas.update((name, float(area)) for name, area in AREA.findall(liberty.read()))
    return areas


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("gen_lane") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main(netlist):
    areas = cell_areas()
    cells = defaultdict(int)
    area = defaultdict(float)
    kinds = defaultdict(lambda: defaultdict(int))
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            unit = unit_of(name)
            if master.startswith("RM_IHPSG13"):
                kinds[unit]["macros"] += 1
                continue
            cells[unit] += 1
            area[unit] += areas.get(master, 0.0)
            if re.match(r"sg13g2_s?df", master):
                kinds[unit]["flops"] += 1
            elif re.match(r"sg13g2_(buf|inv)_", master):
                kinds[unit]["buffers"] += 1
            elif master.startswith("sg13g2_tie"):
                kinds[unit]["ties"] += 1
    print(f"{'unit':<24}{'cells':>8}{'flops':>8}{'buffers':>9}{'ties':>6}{'macros':>8}{'area_um2':>12}")
    for unit in sorted(cells, key=lambda u: -cells[u]):
        k = kinds[unit]
        print(f"{unit:<24}{cells[unit]:>8}{k['flops']:>8}{k['buffers']:>9}{k['ties']:>6}{k['macros']:>8}{area[unit]:>12.0f}")
    total = sum(cells.values())
    totals = {key: sum(kinds[u][key] for u in kinds) for key in ("flops", "buffers", "ties", "macros")}
    print(f"{'total':<24}{total:>8}{totals['flops']:>8}{totals['buffers']:>9}{totals['ties']:>6}{totals['macros']:>8}{sum(area.values()):>12.0f}")
    print(f"total without buffers and ties: {total - totals['buffers'] - totals['ties']}")


if __name__ == "__main__":
    main(sys.argv[1])
