#!/usr/bin/env python3
# ===========================================================================
# check_flow.py       router markers and slack of the flow's last run
# ===========================================================================
"""Fail on router DRC markers, antenna violations or negative slack that
signoff/pending does not list."""

import argparse
import pathlib
import sys


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def listed(keys, design, check):
    return any(key in (f"{design}:{check}", f"{design}:*") or key.startswith(f"{design}:{check}:")
               for key in keys)


def read_counts(path):
    counts = {}
    for line in path.read_text().splitlines():
        words = line.rsplit(None, 1)
        if len(words) == 2 and words[1].lstrip("-").isdigit():
            counts[words[0].strip()] = int(words[1])
    return counts


def read_timing(path):
    rows = []
    lines = path.read_text().splitlines()
    header = lines[0].split()
    for line in lines[1:]:
        if line.strip():
            rows.append(dict(zip(header, line.split())))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route", required=True, help="route stage folder")
    parser.add_argument("--final", required=True, help="final stage folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="hawkweed_ecs")
    args = parser.parse_args()

    keys = pending_keys(pathlib.Path(args.pending))
    misses = []

    # Router markers and antennas
    counts = read_counts(pathlib.Path(args.route) / "reports" / "checks.rpt")
    for name, check in (("drc markers", "routing"), ("antenna violations", "antenna")):
        if name not in counts:
            misses.append(f"{name}: not found in the route reports")
        elif counts[name] and not listed(keys, args.design, check):
            misses.append(f"{name}: {counts[name]}")

    # Slack per mode and corner
    for corner in ("slow", "fast"):
        path = pathlib.Path(args.final) / "reports" / f"timing_{corner}.rpt"
        rows = read_timing(path)
        if not rows:
            misses.append(f"{path}: no timing rows")
        for row in rows:
            for column in ("setup_wns", "hold_wns"):
                value = float(row[column])
                if value < 0 and not listed(keys, args.design, "slack"):
                    misses.append(f"{column} {row['mode']} {row['corner']}: {value:+.3f} ns")

    for miss in misses:
        print(f"check_flow: FAIL {miss}")
    if misses:
        return 1
    print("check_flow: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
