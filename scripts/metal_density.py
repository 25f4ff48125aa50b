#!/usr/bin/env python3
# ===========================================================================
# metal_density.py      routing-layer metal density over the core
# ===========================================================================
"""Drawn metal density of each routing layer over the core of a block GDS,
over the whole core and over the windows of the kit's density rules.

Exits 2 when an input can't be used.
"""

import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
WINDOW_KEY = "MFil_h_w"


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Kit rules and layers
# ---------------------------------------------------------------------------

# (rule, extent, bound, key of its value) for each layer, named as in the
# kit's density deck
def layer_rules(layer):
    if layer.startswith("TopMetal"):
        number = layer[-1]
        return [(f"TM{number}.c", "core", "min", f"TM{number}_c"),
                (f"TM{number}.d", "core", "max", f"TM{number}_d")]
    number = layer[-1]
    key = "M1" if number == "1" else "Mn"
    return [(f"M{number}.j", "core", "min", f"{key}_j"),
            (f"M{number}.k", "core", "max", f"{key}_k"),
            (f"M{number}Fil.h", "window", "min", "MFil_h"),
            (f"M{number}Fil.k", "window", "max", "MFil_k")]


def read_rule_values(paths):
    values = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8") as text:
                values.update(json.load(text).get("drc_rules", {}))
        except (OSError, ValueError) as error:
            raise InputError(f"{path}: {error}")
    keys = {WINDOW_KEY} | {rule[3] for layer in ROUTING_LAYERS for rule in layer_rules(layer)}
    missing = sorted(keys - values.keys())
    if missing:
        raise InputError(f"no value for {', '.join(missing)} in the rule files")
    return values


def read_layer_map(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"{path}: {error}")
    sources = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name.endswith(".drawing") and match:
            sources[name[:-len(".drawing")]] = (int(match.group(1)), int(match.group(2)))
    missing = [layer for layer in ROUTING_LAYERS if layer not in sources]
    if missing:
        raise InputError(f"{path}: no drawing layer for {', '.join(missing)}")
    return {layer: sources[layer] for layer in ROUTING_LAYERS}


# ---------------------------------------------------------------------------
# Core box
# ---------------------------------------------------------------------------

# The rows abut, so their pitch gives the row height.
def read_core(path):
    units = 1000
    rows = []
    try:
        with open(path, encoding="utf-8") as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    break
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "ROW":
                    if len(words) < 13 or words[6] != "DO" or words[9] != "1":
                        raise InputError(f"{path}: row {words[1]} is not a horizontal row")
                    rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not rows:
        raise InputError(f"{path}: no rows")

    heights = sorted({y for _, y, _ in rows})
    if len(heights) < 2:
        raise InputError(f"{path}: a single row height, so the row height is unknown")
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return db.DBox(min(x for x, _, _ in rows) / units, heights[0] / units,
                   max(x + width for x, _, width in rows) / units, (heights[-1] + pitch) / units)


# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------

# Stepped by half a window from the core's lower left, with a last window
# set on the far edge where the steps fall short of it, as the kit's deck
# places them. A core narrower than a window has one window across it.
def window_spans(low, high, size):
    if high - low <= size:
        return [(low, high)]
    step = size // 2
    count = 1 + (high - low - size) // step
    spans = [(low + index * step, low + index * step + size) for index in range(count)]
    if spans[-1][1] < high:
        spans.append((high - size, high))
    return spans


def intervals(spans):
    edges = sorted({edge for span in spans for edge in span})
    return list(zip(edges, edges[1:]))


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top cells, one expected")
    return layout, tops[0]


# Flattened through every level of the hierarchy and merged by the AND
def clipped_area(layout, top, layer, box):
    shapes = db.Region(db.RecursiveShapeIterator(layout, top, layer, box, False))
    return (shapes & db.Region(box)).area()


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="DEF whose rows give the core")
    source.add_argument("--core", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="core box in um")
    parser.add_argument("--layers", required=True, help="layer properties (.lyp) of the kit")
    parser.add_argument("--rules", nargs="+", required=True, help="rule values of the kit's deck, later files override")
    args = parser.parse_args()

    try:
        layer_map = read_layer_map(args.layers)
        values = read_rule_values(args.rules)
        if args.def_file:
            core_um = read_core(args.def_file)
            core_source = f"the rows of {args.def_file}"
        else:
            core_um = db.DBox(*args.core)
            core_source = "the command line"
        layout, top = read_layout(args.gds)

        core = core_um.to_itype(layout.dbu)
        if core.empty() or core.width() <= 0 or core.height() <= 0:
            raise InputError(f"core box {core_um} is empty")
        if not core.inside(top.bbox()):
            raise InputError(f"core box {core_um} is not inside the layout's extent {top.dbbox()}")

        layers = {}
        for name, (number, datatype) in layer_map.items():
            index = layout.find_layer(number, datatype)
            if index is None:
                raise InputError(f"{args.gds}: no {name} ({number}/{datatype}) in the layout")
            layers[name] = index

        # Window bounds cut the core into pieces whose areas add up.
        size = round(values[WINDOW_KEY] / layout.dbu)
        x_spans = window_spans(core.left, core.right, size)
        y_spans = window_spans(core.bottom, core.top, size)
        pieces = [db.Box(x1, y1, x2, y2) for x1, x2 in intervals(x_spans) for y1, y2 in intervals(y_spans)]
        windows = [db.Box(x1, y1, x2, y2) for y1, y2 in y_spans for x1, x2 in x_spans]

        areas = {name: [clipped_area(layout, top, index, piece) for piece in pieces]
                 for name, index in layers.items()}
        empty = [name for name in ROUTING_LAYERS if sum(areas[name]) == 0]
        if empty:
            raise InputError(f"{args.gds}: no {', '.join(empty)} within the core")
    except InputError as error:
        print(f"metal_density: FAIL, {error}", file=sys.stderr)
        return 2

    # Densities
    core_area = core.area()
    density = {name: 100.0 * sum(areas[name]) / core_area for name in ROUTING_LAYERS}
    window_density = {}
    for name in ROUTING_LAYERS:
        window_density[name] = [100.0 * sum(area for piece, area in zip(pieces, areas[name]) if piece.inside(window))
                                / window.area() for window in windows]

    # Layer table
    dbu = layout.dbu
    window_um = values[WINDOW_KEY]
    print(f"metal_density: {top.name} in {args.gds}")
    print(f"core: {core_um.left:.3f} {core_um.bottom:.3f} {core_um.right:.3f} {core_um.top:.3f} um "
          f"({core_um.width():.3f} x {core_um.height():.3f} um), from {core_source}")
    print(f"windows: {len(windows)} of {window_um:g} x {window_um:g} um at a step of {window_um / 2:g} um, "
          f"the last column and row on the core's edge")
    print()
    print(f"{'Layer':<11}{'GDS':<8}{'Area (um2)':>14}{'Density (%)':>13}{'Window min (%)':>16}{'Window max (%)':>16}")
    for name in ROUTING_LAYERS:
        number, datatype = layer_map[name]
        print(f"{name:<11}{f'{number}/{datatype}':<8}{sum(areas[name]) * dbu * dbu:>14.2f}{density[name]:>13.2f}"
              f"{min(window_density[name]):>16.2f}{max(window_density[name]):>16.2f}")
    print()
    print("The kit's deck has window rules for Metal1 to Metal5 only, so the window figures of TopMetal1 and "
          "TopMetal2 are for information.")
    print()

    # Rule table
    print(f"{'Rule':<10}{'Layer':<11}{'Over':<8}{'Limit (%)':>11}{'Measured (%)':>14}  Result")
    failed = 0
    count = 0
    for name in ROUTING_LAYERS:
        for rule, extent, bound, key in layer_rules(name):
            limit = 100.0 * values[key]
            if extent == "core":
                measured = density[name]
            else:
                measured = min(window_density[name]) if bound == "min" else max(window_density[name])
            if bound == "min" and measured < limit:
                result = "below"
            elif bound == "max" and measured > limit:
                result = "above"
            else:
                result = "met"
            failed += result != "met"
            count += 1
            print(f"{rule:<10}{name:<11}{extent:<8}{f'{bound} {limit:.2f}':>11}{measured:>14.2f}  {result}")
    print()

    # Window table
    print(f"{'Window corner (um)':<22}" + "".join(f"{name:>11}" for name in ROUTING_LAYERS))
    for index, window in enumerate(windows):
        corner = f"{window.left * dbu:.3f} {window.bottom * dbu:.3f}"
        print(f"{corner:<22}" + "".join(f"{window_density[name][index]:>11.2f}" for name in ROUTING_LAYERS))
    print()

    print(f"metal_density: {len(ROUTING_LAYERS)} layers measured, {failed} of {count} density rules not met before fill")
    return 0


if __name__ == "__main__":
    sys.exit(main())
