#!/usr/bin/env python3
# ===========================================================================
# test_eco_report.py      change report on small hand-made layouts
# ===========================================================================

import argparse
import pathlib
import subprocess
import sys
import tempfile

BASE_CELLS = 1000
ROW_UM = 3.78
COLUMN_UM = 1.92


# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

def base_cells():
    cells = {}
    for index in range(BASE_CELLS):
        x = (index % 100) * COLUMN_UM
        y = (index // 100) * ROW_UM
        cells[f"cell_{index}"] = ["sg13g2_buf_1", x, y]
    return cells


def write_def(path, cells, closed=True):
    lines = ["VERSION 5.8 ;", "DESIGN sample ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(cells)} ;"]
    for name, (master, x, y) in cells.items():
        lines.append(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    if closed:
        lines.append("END COMPONENTS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def small_change(cells):
    cells["cell_0"][0] = "sg13g2_buf_2"
    cells["cell_1"][2] += ROW_UM
    cells["hold_0"] = ["sg13g2_dlygate4sd3_1", 0.0, 40 * ROW_UM]


def far_move(cells):
    small_change(cells)
    cells["cell_1"][2] += 8 * ROW_UM


def many_touched(cells):
    for index in range(31):
        cells[f"cell_{index}"][0] = "sg13g2_buf_2"


def heavy_hold(cells):
    for index in range(9):
        cells[f"hold_{index}"] = ["sg13g2_dlygate4sd3_1", index * 4.32, 40 * ROW_UM]


# Each case: change, whether the DEF is closed, exit status, last line
CASES = [
    ("small change", small_change, True, 0, "eco_report: PASS"),
    ("far move", far_move, True, 1, "eco_report: FAIL, over the bound: largest move"),
    ("many touched", many_touched, True, 1, "eco_report: FAIL, over the bound: touched cells"),
    ("heavy hold", heavy_hold, True, 1, "eco_report: FAIL, over the bound: hold-buffer area"),
    ("open section", small_change, False, 2, "COMPONENTS section is not closed"),
]


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the change report script")
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    args = parser.parse_args()

    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        write_def(work / "base.def", base_cells())
        for name, change, closed, status, expected in CASES:
            cells = base_cells()
            change(cells)
            eco = work / (name.replace(" ", "_") + ".def")
            write_def(eco, cells, closed)
            result = subprocess.run([sys.executable, args.report, "--base", str(work / "base.def"),
                                     "--eco", str(eco), "--lef", args.lef],
                                    capture_output=True, text=True)
            lines = result.stdout.strip().splitlines()
            last = lines[-1] if lines else ""
            good = result.returncode == status and expected in last
            failures += not good
            print(f"{'pass' if good else 'FAIL'}  {name:<14} exit {result.returncode}  {last}")

    print("test_eco_report: " + ("PASS" if not failures else f"FAIL, {failures} cases"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
