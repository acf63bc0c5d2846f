#!/usr/bin/env python3
import re
import sys

report = sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports/asap7/nbrx/base/synth_stat.txt"
modules = {}
current = None
for line in open(report):
    if "=== design hierarchy ===" in line:
        break
    header = re.match(r"=== (\S+) ===", line)
    if header:
        current = {"cells": 0, "flops": 0, "buffers": 0, "macros": 0, "subs": []}
        modules[header.group(1)] = current
        continue
    if current is None:
        continue
    cell = re.match(r"\s+(\d+)\s+[\d.E+-]+\s+(\S+_ASAP7_75t_\w+|fakeram\w*)\s*$", line)
    if cell:
        count, name = int(cell.group(1)), cell.group(2)
        if name.startswith("fakeram"):
            current["macros"] += count
            continue
        current["cells"] += count
        if re.match(r"(DFF|SDF|DHL|DLL)", name):
            current["flops"] += count
        if re.match(r"(BUF|TIE)", name):
            current["buffers"] += count
        continue
    sub = re.match(r"\s+(\d+)\s+-\s+(\S+\$\S+)\s*$", line)
    if sub:
        current["subs"].append(sub.group(2))


def total(name):
    module = modules[name]
    cells, flops, buffers, macros = module["cells"], module["flops"], module["buffers"], module["macros"]
    for sub in module["subs"]:
        sub_cells, sub_flops, sub_buffers, sub_macros = total(sub)
        cells += sub_cells
        flops += sub_flops
        buffers += sub_buffers
        macros += sub_macros
    return cells, flops, buffers, macros


units = {}
for sub in modules["nbrx"]["subs"]:
    unit = re.sub(r"\$.*", "", sub)
    figures = total(sub)
    if unit in ("nbrx_rst_sync", "nbrx_occ", "nbrx_clkmux"):
        unit = "clocking and resets"
    previous = units.get(unit, (0, 0, 0, 0))
    units[unit] = tuple(a + b for a, b in zip(previous, figures))
top = modules["nbrx"]
units["top level"] = (top["cells"], top["flops"], top["buffers"], top["macros"])

print(f"{'unit':22s} {'cells':>7s} {'flops':>7s} {'logic':>7s} {'macros':>6s}")
grand = [0, 0, 0, 0]
for unit, (cells, flops, buffers, macros) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f"{unit:22s} {cells:7d} {flops:7d} {cells - flops:7d} {macros:6d}")
    grand = [g + v for g, v in zip(grand, (cells, flops, buffers, macros))]
print(f"{'total':22s} {grand[0]:7d} {grand[1]:7d} {grand[0] - grand[1]:7d} {grand[3]:6d}")
