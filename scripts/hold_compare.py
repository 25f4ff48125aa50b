#!/usr/bin/env python3
# ===========================================================================
# hold_compare.py      hold slack of every endpoint an ECO changed
# ===========================================================================
"""Compare the hold slack of each endpoint in two sign-off timing folders.

Reads MODE/CORNER/sta.tsv under --before and --after, keeps the worst hold
slack of each endpoint, and writes a CSV of every endpoint whose slack moved
by more than --tolerance. Exits 1 when such an endpoint ends under the
worst hold slack of the input (the floor), 2 when an input can't be read.
"""

import argparse
import csv
import glob
import os
import sys


def read_hold(folder, corner):
    """{(mode, endpoint): (slack, startpoint)} at the corner whose name starts with corner."""
    slacks = {}
    tables = sorted(glob.glob(os.path.join(folder, "*", corner + "*", "sta.tsv")))
    if not tables:
        raise ValueError(f"no {corner} timing tables under {folder}")
    for table in tables:
        mode = os.path.basename(os.path.dirname(os.path.dirname(table)))
        rows = 0
        with open(table, encoding="utf-8") as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 7 or fields[0] != "slack" or fields[1] != "min":
                    continue
                slack = float(fields[4])
                key = (mode, fields[5])
                if key not in slacks or slack < slacks[key][0]:
                    slacks[key] = (slack, fields[6])
                rows += 1
        if rows == 0:
            raise ValueError(f"no hold rows in {table}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="timing folder of the ECO's input")
    parser.add_argument("--after", required=True, help="timing folder of the ECO's result")
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    parser.add_argument("--out", required=True, help="CSV of the changed endpoints")
    args = parser.parse_args()

    try:
        before = read_hold(args.before, args.corner)
        after = read_hold(args.after, args.corner)
    except (OSError, ValueError) as error:
        print(f"hold_compare: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    floor = min(slack for slack, _ in before.values())
    changed = []
    for key in sorted(set(before) | set(after)):
        old = before.get(key, (None, ""))[0]
        new, start = after.get(key, (None, ""))
        if old is not None and new is not None and abs(new - old) <= args.tolerance:
            continue
        changed.append((key[0], key[1], start, old, new))
    changed.sort(key=lambda row: (row[4] is None, row[4] if row[4] is not None else 0.0))

    with open(args.out, "w", newline="", encoding="utf-8") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "endpoint", "startpoint", "before_ns", "after_ns", "change_ns"])
        for mode, endpoint, start, old, new in changed:
            delta = "" if old is None or new is None else f"{new - old:+.4f}"
            writer.writerow([mode, endpoint, start, "" if old is None else f"{old:.4f}",
                             "" if new is None else f"{new:.4f}", delta])

    worst_all = min(after.items(), key=lambda item: item[1][0])
    lost = [row for row in changed if row[3] is not None and row[4] is not None and row[4] < row[3]]
    under = [row for row in changed if row[4] is not None and row[4] < floor]
    print(f"input's worst hold        {floor:+.4f} ns")
    print(f"result's worst hold       {worst_all[1][0]:+.4f} ns  {worst_all[0][0]} {worst_all[0][1]}")
    print(f"endpoints changed         {len(changed)} ({len(lost)} lost slack, tolerance {args.tolerance} ns)")
    if changed:
        worst = changed[0]
        print(f"worst changed endpoint    {worst[4]:+.4f} ns  {worst[0]} {worst[1]} (before {worst[3]:+.4f})")
    for mode, endpoint, start, old, new in under:
        print(f"UNDER  {mode} {endpoint} from {start}: {new:+.4f} ns, before {old}")
    print(f"hold_compare: {'FAIL' if under else 'PASS'}, {len(under)} changed endpoints under the input's worst")
    return 1 if under else 0


if __name__ == "__main__":
    sys.exit(main())
