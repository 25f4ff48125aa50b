#!/usr/bin/env python3
# ===========================================================================
# handoff_compare.py      hand-off views read back against sign-off
# ===========================================================================
"""Compare the endpoint slacks of a revision's hand-off views with sign-off.

'pins' writes, for each mode, corner and check, the --count worst endpoints
of the sign-off run's timing tables (timing/MODE/CORNER/sta.tsv) into
ENDS/MODE_CORNER_CHECK.pins, for flow/handoff_ends.tcl. 'compare' reads the
slacks that it wrote back (MODE_CORNER_CHECK.slack) and prints, per mode,
corner and check, the worst slack of the views and of sign-off, the spread
of view minus sign-off over those endpoints and the optimistic ones.

'compare' exits 1 when a worst view slack is above sign-off's worst (the
views would hide a miss at the next level). Sign-off's tables give slacks
to six decimals of a nanosecond, so a view that reads within one unit of
that last place is taken as equal. Both exit 2 when an input is
missing or empty, an endpoint has no slack or an infinite one (untimed in
the views), or a line can't be parsed or repeats an endpoint.
"""

import argparse
import math
import pathlib
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CHECKS = {"setup": "max", "hold": "min"}

# Last place of the slack tables, in ns
RESOLUTION = 1e-6


def above(view, signoff):
    return view - signoff > 1.5 * RESOLUTION


def read_signoff(path, side):
    """{endpoint: worst slack} of one sign-off timing table and side."""
    if not path.exists():
        raise FileNotFoundError(f"{path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ValueError(f"{path}: unparsed slack row: {line[:120]}")
        if fields[1] == side:
            slack = float(fields[4])
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise ValueError(f"{path}: no {side} slack rows")
    return slacks


def read_view(path, ends):
    """(worst slack, {endpoint: slack}) that handoff_ends.tcl wrote."""
    if not path.exists():
        raise FileNotFoundError(f"{path} is missing")
    worst, slacks = None, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        try:
            value = float(fields[1]) if len(fields) == 2 else None
        except ValueError:
            value = None
        # An endpoint that the views leave untimed reads as infinite slack,
        # which the timer may also write as 1e30.
        if value is None or not math.isfinite(value) or abs(value) >= 1e20 or fields[0] in slacks or \
                (fields[0] == "worst" and worst is not None):
            raise ValueError(f"{path}: unparsed, untimed or repeated: {line[:120]}")
        if fields[0] == "worst":
            worst = value
        else:
            slacks[fields[0]] = value
    absent = [end for end in ends if end not in slacks]
    if worst is None or absent:
        raise ValueError(f"{path}: " + ("no worst slack" if worst is None else
                                        f"{len(absent)} endpoints without a slack, such as {absent[0]}"))
    return worst, slacks


def signoff_tables(args):
    for mode in args.modes:
        for corner, full in CORNERS.items():
            for check, side in CHECKS.items():
                table = read_signoff(pathlib.Path(args.signoff) / "timing" / mode / full / "sta.tsv", side)
                ends = sorted(table, key=table.get)[:args.count]
                yield mode, corner, check, table, ends


def write_pins(args):
    ends_dir = pathlib.Path(args.ends)
    ends_dir.mkdir(parents=True, exist_ok=True)
    for mode, corner, check, table, ends in signoff_tables(args):
        (ends_dir / f"{mode}_{corner}_{check}.pins").write_text("\n".join(ends) + "\n")
    return 0


def compare(args):
    status = 0
    print(f"{'mode':<6} {'corner':<5} {'check':<6} {'view':>8} {'sign-off':>9} {'diff':>8} "
          f"{'low':>8} {'high':>8} {'optimistic':>10}  largest optimistic endpoint")
    for mode, corner, check, table, ends in signoff_tables(args):
        worst, view = read_view(pathlib.Path(args.ends) / f"{mode}_{corner}_{check}.slack", ends)
        diffs = sorted((view[end] - table[end], end) for end in ends)
        optimistic = [(diff, end) for diff, end in diffs if above(view[end], table[end])]
        largest = ""
        if optimistic:
            diff, end = optimistic[-1]
            largest = f"{end} ({table[end]:+.3f} ns, {diff * 1000:+.0f} ps)"
        print(f"{mode:<6} {corner:<5} {check:<6} {worst:+8.3f} {table[ends[0]]:+9.3f} "
              f"{worst - table[ends[0]]:+8.3f} {diffs[0][0]:+8.3f} {diffs[-1][0]:+8.3f} "
              f"{len(optimistic):>10}  {largest}")
        if above(worst, table[ends[0]]):
            status = 1
    print(f"handoff_compare: {args.count} worst endpoints of sign-off per mode, corner and check")
    print("handoff_compare: PASS, no worst view slack above sign-off's" if status == 0 else
          "handoff_compare: FAIL, a worst view slack is above sign-off's")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=["pins", "compare"])
    parser.add_argument("--ends", required=True, help="folder of the endpoint lists and the views' slacks")
    parser.add_argument("--signoff", required=True, help="sign-off run folder, holding timing/")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=1000, help="sign-off's worst endpoints compared")
    args = parser.parse_args()
    try:
        return write_pins(args) if args.step == "pins" else compare(args)
    except (OSError, ValueError) as error:
        print(f"handoff_compare: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
