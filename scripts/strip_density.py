#!/usr/bin/env python3
# ===========================================================================
# strip_density.py      cell density and census of a layout window
# ===========================================================================
"""Cell area over free site area in a window of a placed DEF.

Exits 1 when the worst bin is over --limit, 2 when an input can't be read.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lefs(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            lines = open(path, encoding="utf-8").readlines()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not sizes:
        raise InputError("no MACRO with a SIZE in the LEF files")
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_nets):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise InputError(f"{path}: no {name} section")
        return match.group(1)

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        rows.append([x / scale, y / scale, (x + count_x * step_x) / scale])
    if not rows:
        raise InputError(f"{path}: no ROW statements")

    components = {}
    placement = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.M | re.S)
    for match in placement.finditer(section("COMPONENTS")):
        name, master, x, y, orient = match.groups()
        components[unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (match.group(1).split(";") if match else []):
        if "PLACEMENT" not in entry or "+ SOFT" in entry or "PARTIAL" in entry:
            continue
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            lx, ly, ux, uy = (int(value) / scale for value in box)
            blockages.append((lx, ly, ux, uy))

    nets = {}
    if with_nets:
        for entry in section("NETS").split(";"):
            head = re.match(r"\s*- (\S+)", entry)
            if not head:
                continue
            body = entry.split("+ ROUTED")[0]
            nets[unescape(head.group(1))] = [(unescape(inst), pin) for inst, pin
                                             in re.findall(r"\( (\S+) (\S+) \)", body)
                                             if not inst.lstrip("-").isdigit()]
    return rows, components, blockages, nets


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def overlap(low_a, high_a, low_b, high_b):
    return max(0.0, min(high_a, high_b) - max(low_a, low_b))


def union(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def cell_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# The placer takes a row as blocked wherever a hard blockage touches it, so
# free sites are counted per row, not by blockage area.
def free_intervals(rows, blockages, box, row_height):
    lx, ly, ux, uy = box
    free = []
    for row_x, row_y, row_ux in rows:
        if row_y < ly - 1e-6 or row_y + row_height > uy + 1e-6:
            continue
        low, high = max(row_x, lx), min(row_ux, ux)
        if high <= low:
            continue
        blocked = union([(max(b_lx, low), min(b_ux, high)) for b_lx, b_ly, b_ux, b_uy in blockages
                         if overlap(row_y, row_y + row_height, b_ly, b_uy) > 1e-6
                         and overlap(low, high, b_lx, b_ux) > 0])
        position = low
        for b_low, b_high in blocked:
            if b_low > position:
                free.append((position, b_low, row_y))
            position = max(position, b_high)
        if position < high:
            free.append((position, high, row_y))
    return free


# ---------------------------------------------------------------------------
# Modules
# ---------------------------------------------------------------------------

def named_module(name):
    parts = name.split(".")
    if len(parts) >= 3:
        return parts[0] + "." + re.sub(r"\[\d+\]$", "", parts[1])
    if len(parts) == 2:
        return parts[0]
    return None


# A cell without a module in its name takes the module that most of the
# registers it drives belong to, through any gates and buffers.
def module_owner(components, nets):
    loads = defaultdict(list)
    driven = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driven[inst].append(net)
            else:
                loads[net].append(inst)
        if any(inst == "PIN" for inst, _ in pins):
            loads[net].append("PIN")

    owner = {}
    for name in components:
        owner[name] = named_module(name)
    pending = [name for name in components if owner[name] is None]
    for _ in range(16):
        changed = False
        for name in pending:
            if owner[name] is not None:
                continue
            votes = Counter()
            for net in driven[name]:
                for load in loads[net]:
                    module = "ports" if load == "PIN" else owner.get(load)
                    if module:
                        votes[module] += 1
            if votes:
                owner[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return {name: module or "unassigned" for name, module in owner.items()}


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("LX", "LY", "UX", "UY"),
                        help="window in um, whole rows only")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
    parser.add_argument("--columns", type=int, default=1, help="equal columns reported apart")
    parser.add_argument("--modules", action="store_true", help="cells and area by module")
    parser.add_argument("--limit", type=float, default=1.0, help="worst bin density allowed")
    parser.add_argument("--least-free", type=float, default=0.25,
                        help="bins with less free site area than this share are left out of the worst")
    args = parser.parse_args()

    try:
        sizes = read_lefs(args.lef)
        rows, components, blockages, nets = read_def(args.def_file, args.modules)
        missing = sorted({master for master, *_ in components.values() if master not in sizes})
        if missing:
            raise InputError(f"masters not in any LEF: {' '.join(missing[:5])}")
    except InputError as error:
        print(f"strip_density: {error}", file=sys.stderr)
        return 2

    lx, ly, ux, uy = args.box
    heights = Counter(sizes[master][1] for master, *_ in components.values()
                      if sizes[master][1] < 10 and not PHYSICAL.match(master))
    row_height = heights.most_common(1)[0][0]
    free = free_intervals(rows, blockages, args.box, row_height)
    if not free:
        print(f"strip_density: no free rows in the window {args.box}", file=sys.stderr)
        return 2

    # Cells in the window, clipped to it
    cells = []
    for name, component in components.items():
        master = component[0]
        c_lx, c_ly, c_ux, c_uy = cell_box(component, sizes)
        if c_uy - c_ly > 10 * row_height or PHYSICAL.match(master):
            continue
        area = overlap(c_lx, c_ux, lx, ux) * overlap(c_ly, c_uy, ly, uy)
        if area > 0:
            cells.append((name, (c_lx, c_ly, c_ux, c_uy), area))

    cell_area = sum(area for *_, area in cells)
    free_area = sum((high - low) * row_height for low, high, _ in free)
    print(f"window       {lx:.2f} {ly:.2f} {ux:.2f} {uy:.2f} um")
    print(f"cells        {len(cells)}")
    print(f"cell area    {cell_area:.1f} um2")
    print(f"free sites   {free_area:.1f} um2")
    print(f"density      {100 * cell_area / free_area:.1f} %")

    # Columns
    if args.columns > 1:
        width = (ux - lx) / args.columns
        print()
        print(f"{'column':>6} {'x from':>9} {'x to':>9} {'cells':>7} {'area um2':>10} {'free um2':>10} {'density':>8}")
        for column in range(args.columns):
            c_lx, c_ux = lx + column * width, lx + (column + 1) * width
            area = sum(overlap(box[0], box[2], c_lx, c_ux) * overlap(box[1], box[3], ly, uy) for _, box, _ in cells)
            count = sum(1 for _, box, _ in cells if c_lx <= (box[0] + box[2]) / 2 < c_ux)
            room = sum(overlap(low, high, c_lx, c_ux) * row_height for low, high, _ in free)
            print(f"{column:>6} {c_lx:>9.2f} {c_ux:>9.2f} {count:>7} {area:>10.1f} {room:>10.1f} "
                  f"{100 * area / room if room else 0:>7.1f}%")

    # Bins
    step = args.bin
    columns = max(1, int((ux - lx) / step + 0.999))
    levels = max(1, int((uy - ly) / step + 0.999))
    bin_cells = defaultdict(float)
    bin_free = defaultdict(float)
    for _, box, _ in cells:
        for i in range(max(0, int((box[0] - lx) // step)), min(columns, int((box[2] - lx) // step) + 1)):
            for j in range(max(0, int((box[1] - ly) // step)), min(levels, int((box[3] - ly) // step) + 1)):
                b_lx, b_ly = lx + i * step, ly + j * step
                bin_cells[i, j] += (overlap(box[0], box[2], b_lx, min(b_lx + step, ux))
                                    * overlap(box[1], box[3], b_ly, min(b_ly + step, uy)))
    for low, high, row_y in free:
        for i in range(max(0, int((low - lx) // step)), min(columns, int((high - lx) // step) + 1)):
            for j in range(max(0, int((row_y - ly) // step)), min(levels, int((row_y + row_height - ly) // step) + 1)):
                b_lx, b_ly = lx + i * step, ly + j * step
                bin_free[i, j] += (overlap(low, high, b_lx, min(b_lx + step, ux))
                                   * overlap(row_y, row_y + row_height, b_ly, min(b_ly + step, uy)))

    ranked = []
    for key, room in bin_free.items():
        i, j = key
        full = (min(lx + (i + 1) * step, ux) - lx - i * step) * (min(ly + (j + 1) * step, uy) - ly - j * step)
        if room >= args.least_free * full:
            ranked.append((bin_cells[key] / room, key, room))
    ranked.sort(reverse=True)
    print()
    print(f"bins of {step:g} um: {len(ranked)} counted, "
          f"{sum(1 for density, *_ in ranked if density > 0.9 + 1e-9)} over 90%, "
          f"{sum(1 for density, *_ in ranked if density > 0.995)} full")
    print(f"{'x from':>9} {'y from':>9} {'free um2':>9} {'density':>8}")
    for density, (i, j), room in ranked[:8]:
        print(f"{lx + i * step:>9.2f} {ly + j * step:>9.2f} {room:>9.1f} {100 * density:>7.1f}%")
    worst = ranked[0][0] if ranked else 0.0

    # Modules
    if args.modules:
        owner = module_owner(components, nets)
        count = Counter()
        area = Counter()
        for name, _, clipped in cells:
            count[owner.get(name, "unassigned")] += 1
            area[owner.get(name, "unassigned")] += clipped
        print()
        print(f"{'module':<28} {'cells':>7} {'area um2':>10}")
        for module, number in count.most_common():
            print(f"{module:<28} {number:>7} {area[module]:>10.1f}")

    if worst > args.limit + 1e-9:
        print(f"strip_density: worst bin {100 * worst:.1f}% over the limit of {100 * args.limit:.0f}%",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
