#!/usr/bin/env python3
# ===========================================================================
# signoff_paths.py      worst paths from a sign-off run's timing tables
# ===========================================================================

import argparse
import fnmatch
import pathlib
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"

INTERFACES = [
    ("ch_ctx", "in", "ch_ctx*"),
    ("ch_edge_*", "in", "ch_edge_*"),
    ("ch_trim_*", "out", "ch_trim_*"),
    ("vec_in", "in", "vec_in*"),
    ("vec_out", "out", "vec_out*"),
    ("ahb_* in", "in", "ahb_*"),
    ("ahb_* out", "out", "ahb_*"),
]


# ---------------------------------------------------------------------------
# Timing tables
# ---------------------------------------------------------------------------

def read_slacks(path):
    """(check, slack, endpoint, startpoint) of every slack row."""
    if not path.exists():
        raise FileNotFoundError(f"{path} is missing")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ValueError(f"{path}: unparsed slack row: {line[:120]}")
        rows.append((fields[2], float(fields[4]), fields[5], fields[6]))
    if not rows:
        raise ValueError(f"{path}: no slack rows")
    return rows


def worst(rows, check, count):
    return sorted((row for row in rows if row[0] == check), key=lambda row: row[1])[:count]


def print_rows(title, rows):
    print(title)
    for check, slack, endpoint, startpoint in rows:
        print(f"   {check:<8} {slack:8.4f}  {startpoint:<44} {endpoint}")
    print()


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Worst paths of a sign-off run")
    parser.add_argument("run", help="the run's folder, holding timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    timing = pathlib.Path(args.run) / "timing"

    func_slow = read_slacks(timing / "func" / SLOW / "sta.tsv")
    print_rows(f"setup, func, {SLOW}", worst(func_slow, "setup", args.count))
    for mode in ("func", "shift"):
        rows = read_slacks(timing / mode / FAST / "sta.tsv")
        print_rows(f"hold, {mode}, {FAST}", worst(rows, "hold", args.count))

    print(f"worst setup per interface, func, {SLOW}")
    for name, direction, pattern in INTERFACES:
        def at_port(row):
            pin = row[3] if direction == "in" else row[2]
            return "/" not in pin and fnmatch.fnmatchcase(pin.split("[")[0], pattern.rstrip("*") + "*")
        check = "setup" if direction == "in" else "output setup"
        rows = [row for row in func_slow if row[0] == check and at_port(row)]
        if not rows:
            print(f"   {name:<10} no path found")
            continue
        check, slack, endpoint, startpoint = min(rows, key=lambda row: row[1])
        print(f"   {name:<10} {slack:8.4f}  {startpoint:<44} {endpoint}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"signoff_paths: {error}")
        sys.exit(1)
