#!/usr/bin/env python3
"""Cell count by module from yosys 'stat -json', as a reStructuredText table.

Usage: synth_table.py STAT_JSON MACRO_LIBERTY...
Memories are counted apart, at their Liberty area.
"""
import json
import re
import sys
from collections import defaultdict


def liberty_area(path):
    text = open(path).read()
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)", text, re.M).group(1)
    area = float(re.search(r"^\s*area\s*:\s*([\d.]+)", text, re.M).group(1))
    return cell, area


def main(path, liberty):
    macro_area = dict(liberty_area(lib) for lib in liberty)
    modules = {name.lstrip("\\"): module for name, module in json.load(open(path))["modules"].items()}

    rows = defaultdict(lambda: {"copies": 0, "cells": 0, "flops": 0, "gates": 0, "area": 0.0})
    memories = defaultdict(int)
    for name, module in modules.items():
        row = rows[name.split("$")[0]]
        row["copies"] += 1
        area = module["area"]
        for cell, count in module["num_cells_by_type"].items():
            cell = cell.lstrip("\\")
            if cell in modules:
                area -= count * modules[cell]["area"]
            elif cell in macro_area:
                area -= count * macro_area[cell]
                memories[cell] += count
            else:
                row["cells"] += count
                row["flops"] += count if cell.startswith(("DFF", "SDF")) else 0
                row["gates"] += count if cell.startswith("ICG") else 0
        row["area"] += area

    header = ("module", "copies", "cells", "flops", "clock gates", "area (um2)")
    lines = []
    total = defaultdict(float)
    for base, row in sorted(rows.items(), key=lambda item: -item[1]["area"]):
        lines.append((base, str(row["copies"]), str(row["cells"]), str(row["flops"]),
                      str(row["gates"]), f"{row['area']:.0f}"))
        for key in ("cells", "flops", "gates", "area"):
            total[key] += row[key]
    lines.append(("total", "", f"{total['cells']:.0f}", f"{total['flops']:.0f}",
                  f"{total['gates']:.0f}", f"{total['area']:.0f}"))
    for cell, count in sorted(memories.items()):
        lines.append((cell, str(count), "", "", "", f"{count * macro_area[cell]:.0f}"))

    widths = [max(len(line[i]) for line in lines + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
