#!/usr/bin/env python3
# ===========================================================================
# eco_report.py      cells an ECO touched, against the base layout
# ===========================================================================

import argparse
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap|tap)")
HOLD = re.compile(r"^hold")


# ---------------------------------------------------------------------------
# Layout files
# ---------------------------------------------------------------------------

def read_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_components(path):
    """Name -> (master, status, x, y, orientation) of every placed cell."""
    cells = {}
    units = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
        else:
            raise ValueError(f"{path}: no COMPONENTS section")
        statement = ""
        for line in def_file:
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (word, float(words[index + 2]) / units, float(words[index + 3]) / units,
                             words[index + 5])
            if place is None:
                raise ValueError(f"{path}: {name} is not placed")
            cells[name] = (master,) + place
        else:
            raise ValueError(f"{path}: COMPONENTS section is not closed")
    if units is None:
        raise ValueError(f"{path}: no database units")
    return cells


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cells an ECO touched, against the base layout")
    parser.add_argument("--base", required=True, help="DEF of the signed-off layout")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--max-touched-pct", type=float, default=3.0)
    parser.add_argument("--max-hold-pct", type=float, default=2.0)
    parser.add_argument("--max-move-um", type=float, default=18.9)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    base = {name: cell for name, cell in read_components(args.base).items() if not FILL.match(cell[0])}
    eco = {name: cell for name, cell in read_components(args.eco).items() if not FILL.match(cell[0])}

    def area(master):
        if master not in sizes:
            raise ValueError(f"no LEF size of {master}")
        width, height = sizes[master]
        return width * height

    base_area = sum(area(cell[0]) for cell in base.values() if not cell[0].startswith("RM_"))

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized, moved = [], []
    largest_move, largest_name = 0.0, "-"
    for name in set(base) & set(eco):
        before, after = base[name], eco[name]
        if before[0] != after[0]:
            resized.append(name)
        distance = abs(after[2] - before[2]) + abs(after[3] - before[3])
        if distance > 0 or before[4] != after[4]:
            if before[0] == after[0]:
                moved.append(name)
            if distance > largest_move:
                largest_move, largest_name = distance, name
    touched = len(added) + len(removed) + len(resized) + len(moved)
    touched_pct = 100.0 * touched / len(base)

    hold_added = sum(area(eco[name][0]) for name in added if HOLD.match(name))
    hold_total = sum(area(cell[0]) for name, cell in eco.items() if HOLD.match(name))
    hold_added_pct = 100.0 * hold_added / base_area
    hold_total_pct = 100.0 * hold_total / base_area

    rows = [
        ("base cells", f"{len(base)}", ""),
        ("base standard-cell area", f"{base_area:.1f}", "um2"),
        ("cells added", f"{len(added)}", ""),
        ("cells removed", f"{len(removed)}", ""),
        ("cells resized", f"{len(resized)}", ""),
        ("cells moved", f"{len(moved)}", ""),
        ("cells touched", f"{touched}", f"{touched_pct:.3f} % (at most {args.max_touched_pct} %)"),
        ("hold buffers added", f"{hold_added:.1f}", f"um2, {hold_added_pct:.3f} %"),
        ("hold buffers in all", f"{hold_total:.1f}", f"um2, {hold_total_pct:.3f} % (at most {args.max_hold_pct} %)"),
        ("largest move", f"{largest_move:.2f}", f"um, {largest_name} (at most {args.max_move_um} um)"),
    ]
    for label, value, note in rows:
        print(f"{label:<26} {value:>12}  {note}")

    broken = []
    if touched_pct > args.max_touched_pct:
        broken.append("touched cells")
    if hold_total_pct >= args.max_hold_pct:
        broken.append("hold-buffer area")
    if largest_move > args.max_move_um:
        broken.append("largest move")
    if broken:
        print("eco_report: FAIL, over the bound: " + ", ".join(broken))
        return 1
    print("eco_report: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"eco_report: FAIL, {error}")
        sys.exit(2)
