#!/usr/bin/env python3
# ===========================================================================
# module_report.py      cells and area by module from gatesyn
# ===========================================================================
"""Sum a hierarchical gatesyn cell report over module instances."""

import re
import sys
from collections import defaultdict


def read_report(path):
    """{module: (cells, area, {child: count})}, counting a module's own cells."""
    modules = {}
    name = None
    children = False
    for line in open(path, encoding="utf-8"):
        header = re.match(r"=== (.+?) ===", line)
        if header and " " in header.group(1):
            break
        if header:
            name = header.group(1)
            modules[name] = [0, 0.0, {}]
            children = False
            continue
        if name is None:
            continue
        child = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
        cell = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if child and child.group(2) == "submodules":
            children = True
        elif child and children:
            modules[name][2][child.group(2)] = int(child.group(1))
        elif cell and cell.group(3) != "cells":
            modules[name][0] += int(cell.group(1))
            modules[name][1] += float(cell.group(2))
    return modules


def main():
    modules = read_report(sys.argv[1])
    top = sys.argv[2]
    instances = defaultdict(int)

    def walk(module, count):
        instances[module] += count
        for child, number in modules[module][2].items():
            walk(child, count * number)

    walk(top, 1)
    totals = defaultdict(lambda: [0, 0, 0.0])
    for module, count in instances.items():
        base = re.sub(r"(\$\d+|__[0-9a-f]+)$", "", module)
        totals[base][0] += count
        totals[base][1] += count * modules[module][0]
        totals[base][2] += count * modules[module][1]

    print(f"{'module':<20} {'instances':>9} {'cells':>9} {'area um2':>12}")
    for base, (count, cells, area) in sorted(totals.items(), key=lambda item: -item[1][2]):
        print(f"{base:<20} {count:>9} {cells:>9} {area:>12.1f}")
    print(f"{'total':<20} {'':>9} {sum(t[1] for t in totals.values()):>9} "
          f"{sum(t[2] for t in totals.values()):>12.1f}")


if __name__ == "__main__":
    main()
