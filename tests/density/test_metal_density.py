#!/usr/bin/env python3
# ===========================================================================
# test_metal_density.py      metal density on small hand-made layouts
# ===========================================================================

import argparse
import json
import pathlib
import subprocess
import sys
import tempfile

import klayout.db as db

DIE_UM = (52.0, 24.0)
CORE_UM = (2.0, 2.0, 50.0, 22.0)
WINDOW_UM = 20.0
ROW_UM = 4.0

LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0),
          "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
METAL2_PIN = (10, 2)
METAL2_LABEL = (10, 25)


# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

# Core coordinates in um, from the core's lower left
def core_box(x1, y1, x2, y2):
    return db.DBox(CORE_UM[0] + x1, CORE_UM[1] + y1, CORE_UM[0] + x2, CORE_UM[1] + y2)


def good_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sample")
    index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    # Metal1: twelve 1 um stripes at a 4 um pitch, two levels down and
    # arrayed, one strap across the right core edge and a ring outside
    stripe = layout.create_cell("stripe")
    stripe.shapes(index["Metal1"]).insert(db.DBox(0, 0, 1, 20))
    pair = layout.create_cell("pair")
    pair.insert(db.DCellInstArray(stripe.cell_index(), db.DTrans()))
    pair.insert(db.DCellInstArray(stripe.cell_index(), db.DTrans(db.DVector(4, 0))))
    top.insert(db.DCellInstArray(pair.cell_index(), db.DTrans(db.DVector(*CORE_UM[:2])),
                                 db.DVector(8, 0), db.DVector(0, 0), 6, 1))
    top.shapes(index["Metal1"]).insert(core_box(47.5, 0, 49, 20))
    top.shapes(index["Metal1"]).insert(db.DBox(0, 0, DIE_UM[0], 1))

    # Metal2: two overlapping boxes at the left, with a pin and a label
    top.shapes(index["Metal2"]).insert(core_box(0, 0, 10, 20))
    top.shapes(index["Metal2"]).insert(core_box(5, 0, 10, 20))
    top.shapes(layout.layer(*METAL2_PIN)).insert(core_box(0, 0, 10, 20))
    top.shapes(layout.layer(*METAL2_LABEL)).insert(db.DText("VDD", db.DTrans(db.DVector(CORE_UM[0] + 1, CORE_UM[1] + 1))))

    # Metal3 only under the window on the right edge
    top.shapes(index["Metal3"]).insert(core_box(40, 0, 48, 20))

    for name in ("Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        top.shapes(index[name]).insert(core_box(0, 0, 48, 4))
    return layout


def without_metal2():
    layout = good_layout()
    layout.delete_layer(layout.find_layer(*LAYERS["Metal2"]))
    return layout


def topmetal2_outside():
    layout = good_layout()
    layer = layout.find_layer(*LAYERS["TopMetal2"])
    top = layout.top_cell()
    top.shapes(layer).clear()
    top.shapes(layer).insert(db.DBox(0, 22.5, DIE_UM[0], DIE_UM[1]))
    return layout


def no_cells():
    return db.Layout()


def write_def(path, rows=True):
    lines = ["VERSION 5.8 ;", "DESIGN sample ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {round(DIE_UM[0] * 1000)} {round(DIE_UM[1] * 1000)} ) ;"]
    count = round((CORE_UM[3] - CORE_UM[1]) / ROW_UM)
    sites = round((CORE_UM[2] - CORE_UM[0]) / 0.48)
    for index in range(count if rows else 0):
        y = round((CORE_UM[1] + index * ROW_UM) * 1000)
        orient = "FS" if index % 2 else "N"
        lines.append(f"ROW ROW_{index} CoreSite {round(CORE_UM[0] * 1000)} {y} {orient} DO {sites} BY 1 STEP 480 0 ;")
    lines += ["COMPONENTS 0 ;", "END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Expected figures
# ---------------------------------------------------------------------------

CORE_AREA = 48 * 20
WINDOW_AREA = WINDOW_UM * WINDOW_UM

# Layer: density, window min, window max, all in percent
EXPECTED = {
    "Metal1": (100 * (12 * 20 + 0.5 * 20) / CORE_AREA, 25.0, 100 * (5 * 20 + 0.5 * 20) / WINDOW_AREA),
    "Metal2": (100 * 200 / CORE_AREA, 0.0, 50.0),
    "Metal3": (100 * 160 / CORE_AREA, 0.0, 40.0),
    "TopMetal2": (20.0, 20.0, 20.0),
}
EXPECTED_RULES = {"M1.j": "below", "M1Fil.k": "met", "M2Fil.h": "below", "M3Fil.k": "met"}


def check_tables(output):
    errors = []
    rows = {}
    for line in output.splitlines():
        if line.split():
            rows.setdefault(line.split()[0], line.split())
    for layer, figures in EXPECTED.items():
        words = rows.get(layer, [])
        measured = [float(word) for word in words[3:6]] if len(words) >= 6 else []
        if len(measured) != 3 or any(abs(got - want) > 0.005 for got, want in zip(measured, figures)):
            errors.append(f"{layer} {measured} against {[round(value, 2) for value in figures]}")
    for rule, result in EXPECTED_RULES.items():
        if rows.get(rule, [""])[-1] != result:
            errors.append(f"{rule} not {result}")
    if "windows: 4 of 20 x 20 um" not in output:
        errors.append("not four windows")
    return errors


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

# Each case: layout (or None for a file that is not a GDS), core source,
# exit status, text expected in the last line
CASES = [
    ("rows of the DEF", good_layout, "def", 0, "7 layers measured"),
    ("core given", good_layout, "core", 0, "7 layers measured"),
    ("no Metal2", without_metal2, "def", 2, "no Metal2 (10/0) in the layout"),
    ("TopMetal2 outside", topmetal2_outside, "def", 2, "no TopMetal2 within the core"),
    ("core off the die", good_layout, "off", 2, "is not inside the layout's extent"),
    ("no rows", good_layout, "no rows", 2, "no rows"),
    ("no cells", no_cells, "def", 2, "0 top cells"),
    ("not a GDS", None, "def", 2, "FAIL"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--script", required=True, help="the density script")
    parser.add_argument("--layers", required=True, help="layer properties of the kit")
    parser.add_argument("--rules", nargs="+", required=True, help="rule values of the kit's deck")
    args = parser.parse_args()

    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        write_def(work / "sample.def")
        write_def(work / "no_rows.def", rows=False)

        # The kit's window is wider than the sample, so a smaller one is laid
        # over the kit's values to give a row of four windows.
        window = work / "window.json"
        window.write_text(json.dumps({"drc_rules": {"MFil_h_w": WINDOW_UM}}))

        for name, build, core, status, expected in CASES:
            gds = work / (name.replace(" ", "_") + ".gds")
            if build:
                build().write(str(gds))
            else:
                gds.write_text("not a layout\n")
            command = [sys.executable, args.script, "--gds", str(gds), "--layers", args.layers,
                       "--rules", *args.rules, str(window)]
            if core == "def":
                command += ["--def", str(work / "sample.def")]
            elif core == "no rows":
                command += ["--def", str(work / "no_rows.def")]
            elif core == "core":
                command += ["--core", *(str(value) for value in CORE_UM)]
            else:
                command += ["--core", "2", "2", "60", "22"]
            result = subprocess.run(command, capture_output=True, text=True)
            lines = (result.stdout + result.stderr).strip().splitlines()
            last = lines[-1] if lines else ""
            errors = check_tables(result.stdout) if status == 0 else []
            good = result.returncode == status and expected in last and not errors
            failures += not good
            print(f"{'pass' if good else 'FAIL'}  {name:<18} exit {result.returncode}  {last}")
            for error in errors:
                print(f"      {error}")

    print("test_metal_density: " + ("PASS" if not failures else f"FAIL, {failures} cases"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
