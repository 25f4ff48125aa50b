#!/usr/bin/env python3
# ===========================================================================
# replay.py         replay case files through the model
# ===========================================================================

import argparse
import glob
import os
import sys

from caseio import pack_outputs, unpack_inputs
from ecs import IDLE, OKAY, Core

IDLE_AFTER = 300


def read_lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def replay(base, idle_before=24):
    """Run one case as the testbench does. Returns a list of mismatches."""
    core = Core()
    core.power_on()
    for _, address, data in read_lines(base + ".cfg"):
        if core.write(int(address, 16), int(data, 16)) != OKAY:
            return ["cfg write %s refused" % address]
    for _ in range(idle_before):
        core.step(IDLE)

    mismatches = []
    with open(base + ".in.hex") as inputs, open(base + ".out.hex") as outputs:
        for number, (line_in, line_out) in enumerate(zip(inputs, outputs)):
            got = pack_outputs(core.step(unpack_inputs(line_in.strip())))
            if got != line_out.strip():
                mismatches.append("line %d: %s, expected %s" % (number, got, line_out.strip()))
    for _ in range(IDLE_AFTER):
        core.step(IDLE)

    for _, address, data in read_lines(base + ".end"):
        value = core.read(int(address, 16))
        if value != int(data, 16):
            mismatches.append("read %s: %08X, expected %s" % (address, value, data))
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Replay case files through the model.")
    parser.add_argument("folder", help="case folder")
    parser.add_argument("names", nargs="*", help="cases (all by default)")
    parser.add_argument("--idle", type=int, default=24, help="idle cycles before line 0")
    args = parser.parse_args()

    names = args.names or sorted(os.path.basename(path)[:-4]
                                 for path in glob.glob(os.path.join(args.folder, "*.cfg")))
    failed = 0
    for name in names:
        mismatches = replay(os.path.join(args.folder, name), args.idle)
        print("%-11s %s" % (name, "ok" if not mismatches else "%d mismatches" % len(mismatches)))
        for line in mismatches[:5]:
            print("    " + line)
        failed += bool(mismatches)
    print("%d passed, %d failed" % (len(names) - failed, failed))
    return 1 if failed or not names else 0


if __name__ == "__main__":
    sys.exit(main())
