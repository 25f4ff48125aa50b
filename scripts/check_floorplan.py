#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py      holds a layout DEF to the floorplan targets
# ===========================================================================
"""Check a floorplan or placed DEF of hawkweed_ecs against the flow's settings.

Exits 1 when any check misses, 2 when an input can't be read.
"""

import argparse
import re
import sys
from collections import defaultdict

ROTATED = {"W", "E", "FW", "FE"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BUFFER = re.compile(r"sg13g2_((buf|inv)_\d+|dlygate4sd\d_1)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_settings(paths):
    """Later files override earlier ones, as the flow sources them."""
    settings = {}
    lines = [line for path in paths for line in open(path, encoding="utf-8")]
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2)
            if value.startswith("{"):
                settings[match.group(1)] = value.strip("{}").split()
                continue
            try:
                value = float(value) if "." in value else int(value)
            except ValueError:
                pass
            settings[match.group(1)] = value
    return settings


supply_bars = {}


def read_lefs(paths):
    """{macro: (width, height, {pin: [(x0, y0, x1, y1)]}, class, output pins)} in microns."""
    macros = {}
    for path in paths:
        text = open(path, encoding="utf-8").read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            outputs = set()
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    bars = re.findall(r"LAYER\s+Metal4\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                      pin.group(2))
                    supply_bars.setdefault(name, []).extend(tuple(map(float, bar)) for bar in bars)
                    continue
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
                pins[pin.group(1)] = [tuple(map(float, rect)) for rect in
                                      re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
            macros[name] = (float(size.group(1)), float(size.group(2)), pins, kind.group(1) if kind else "", outputs)
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path, encoding="utf-8").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER\s+(\S+)", match.group(3))
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        pins[unescape(match.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }

    blockages = [tuple(float(v) / units for v in rect) for rect in
                 re.findall(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            section("BLOCKAGES"))]

    special_vias = []
    for entry in section("SPECIALNETS").split(";"):
        special_vias += [(float(x) / units, float(y) / units, via)
                         for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(via\w+)", entry)]

    nets = {}
    routed_layers = set()
    for entry in section("NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in
                                          re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        # A via alone names the layer below it; only a segment or a patch is a wire there
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+\d+)?\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)"
                                        r"\s*(?:\(|RECT)", entry))
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets, "routed_layers": routed_layers, "special_vias": special_vias}


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def placed_box(component, lef):
    width, height = lef[component["master"]][0:2]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(point, orient, width, height):
    """A master point to its place in a box at the origin, by DEF orientation."""
    x, y = point
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_side(component, lef):
    """Which side of the placed macro its signal pins lie on."""
    width, height, pins = lef[component["master"]][0:3]
    points = []
    for rects in pins.values():
        for x0, y0, x1, y1 in rects:
            points.append(transform(((x0 + x1) / 2, (y0 + y1) / 2), component["orient"], width, height))
    box_width, box_height = (height, width) if component["orient"] in ROTATED else (width, height)
    mean_x = sum(p[0] for p in points) / len(points)
    mean_y = sum(p[1] for p in points) / len(points)
    distances = {"west": mean_x, "east": box_width - mean_x, "south": mean_y, "north": box_height - mean_y}
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self, verbose):
        self.verbose = verbose
        self.passes = 0
        self.misses = 0

    def check(self, ok, text):
        if not ok or self.verbose:
            print(f"{'pass' if ok else 'MISS'}  {text}")
        if ok:
            self.passes += 1
        else:
            self.misses += 1

    def note(self, text):
        print(f"note  {text}")


def read_outline(path):
    """Die and core of an earlier layout, from its DEF's header."""
    header = []
    for line in open(path, encoding="utf-8"):
        if line.startswith("COMPONENTS "):
            break
        header.append(line)
    text = "".join(header)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        raise ValueError(f"no rows in {path}")
    return {"die": die, "rows": rows}


def core_box(design):
    rows = design["rows"]
    lx = min(r[0] for r in rows)
    ly = min(r[1] for r in rows)
    ux = max(r[0] + r[2] * r[3] for r in rows)
    uy = max(r[1] for r in rows)
    site_height = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(rows, key=lambda r: r[1]),
                                                                 sorted(rows, key=lambda r: r[1])[1:]) if b[1] > a[1]})[0]
    return lx, ly, ux, uy + site_height


def check_area(report, design, lef, settings, core, netlist, outline=None):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for component in design["components"].values():
        width, height, _, kind, _ = lef[component["master"]]
        if kind == "BLOCK":
            macros += width * height
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cells += width * height
    utilization = (cells + macros) / core_area
    report.note(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area / 1e6:.3f} mm2; "
                f"cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2")
    report.check(utilization <= settings["max_utilization"],
                 f"utilization {100 * utilization:.2f}% within {100 * settings['max_utilization']:.0f}%")
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    report.check(abs(aspect - settings["core_aspect"]) < 0.02,
                 f"core height over width {aspect:.3f}, planned {settings['core_aspect']}")
    if netlist:
        counts = defaultdict(int)
        for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S", open(netlist, encoding="utf-8").read(), re.M):
            counts[match.group(1)] += 1
        # Flops count at the scan flop's size, as the floorplan swaps them.
        swapped = re.compile(settings["swapped_flops"][0])
        scan_area = lef[settings["scan_flop"]][0] * lef[settings["scan_flop"]][1]
        placed = sum((scan_area if swapped.match(master) else lef[master][0] * lef[master][1]) * count
                     for master, count in counts.items())
        start = placed / core_area
        if outline:
            report.note(f"synthesized cells after the scan swap and macros fill {100 * start:.2f}% of the core "
                        f"taken from the earlier layout")
        else:
            report.check(abs(start - settings["core_utilization"]) < 0.005,
                         f"synthesized cells after the scan swap and macros fill {100 * start:.2f}% of the core, "
                         f"planned {100 * settings['core_utilization']:.0f}%")
    if outline:
        same_die = all(abs(a - b) < 0.001 for a, b in zip(design["die"], outline["die"]))
        report.check(same_die, f"die {design['die'][2]:.3f} x {design['die'][3]:.3f} um, earlier layout's "
                               f"{outline['die'][2]:.3f} x {outline['die'][3]:.3f} um")
        earlier = core_box(outline)
        same_core = all(abs(a - b) < 0.001 for a, b in zip(core, earlier))
        report.check(same_core, "core (" + ", ".join(f"{v:.3f}" for v in core) + ") um, earlier layout's ("
                                + ", ".join(f"{v:.3f}" for v in earlier) + ") um")


def check_macros(report, design, lef, settings, core):
    components = design["components"]
    banks = {n: c for n, c in components.items() if c["master"] == settings["bank_master"]}
    grids = {n: c for n, c in components.items() if c["master"] == settings["grid_master"]}
    report.check(len(banks) == settings["bank_count"], f"{len(banks)} banks")
    report.check(len(grids) == settings["grid_count"], f"{len(grids)} grids")
    slot = (core[2] - core[0] - settings["corridor_width"]) / settings["channel_slots"]
    corridor_lx = core[2] - settings["corridor_width"]
    report.check(settings["bank_halo"] >= 40, f"bank halo {settings['bank_halo']} um, at least 40")

    boxes = {}
    for kind, group in (("bank", banks), ("grid", grids)):
        for name, component in sorted(group.items()):
            if component["x"] is None:
                report.check(False, f"{kind} {name} placed")
                continue
            box = placed_box(component, lef)
            boxes[name] = (box, kind)
            centre = (box[0] + box[2]) / 2
            column = slot * (2 if kind == "bank" else 1)
            index = int((centre - core[0]) // column)
            column_centre = core[0] + (index + 0.5) * column
            facing = "east" if centre < column_centre else "west"
            side = pin_side(component, lef)
            report.check(component["orient"] in ROTATED and side == facing,
                         f"{kind} {name} turned ({component['orient']}), pins {side}, towards its logic {facing}")
            report.check(box[2] <= corridor_lx + 1e-3, f"{kind} {name} west of the bus corridor")
            if kind == "bank":
                report.check(abs(box[3] - core[3]) < 1.0, f"bank {name} flush with the north core edge")
            else:
                strip = box[1] - core[1]
                report.check(abs(strip - settings["input_strip"]) < 4.0,
                             f"grid {name} above an input strip of {strip:.1f} um")
                report.check(box[0] >= core[0] + index * slot - 1e-3 and box[2] <= core[0] + (index + 1) * slot + 1e-3,
                             f"grid {name} inside slot {index}")

    # Keep-outs: no cell within a macro's halo, on sides away from the core edge
    cells = [(name, placed_box(c, lef)) for name, c in components.items()
             if c["x"] is not None and lef[c["master"]][3] != "BLOCK"]
    for name, (box, kind) in boxes.items():
        halo = settings[f"{kind}_halo"]
        bands = []
        if box[0] - core[0] > 0.01:
            bands.append(("west", (box[0] - halo, box[1], box[0], box[3])))
        if core[2] - box[2] > 0.01:
            bands.append(("east", (box[2], box[1], box[2] + halo, box[3])))
        if box[1] - core[1] > 0.01:
            bands.append(("south", (box[0] - halo, box[1] - halo, box[2] + halo, box[1])))
        if core[3] - box[3] > 0.01:
            bands.append(("north", (box[0] - halo, box[3], box[2] + halo, box[3] + halo)))
        for side, band in bands:
            band = (max(band[0], core[0]), max(band[1], core[1]), min(band[2], core[2]), min(band[3], core[3]))
            kept = any(b[0] <= band[0] + 0.5 and b[2] >= band[2] - 0.5 and b[1] <= band[1] + 0.5 and b[3] >= band[3] - 0.5
                       for b in design["blockages"]
                       ) or any(overlaps(band, other) and other[0] <= band[0] + 0.5 and other[2] >= band[2] - 0.5
                                for other_name, (other, _) in boxes.items() if other_name != name)
            intruders = [cell for cell, cell_box in cells if overlaps(cell_box, band)]
            report.check(kept and not intruders,
                         f"{kind} {name} {side} halo of {halo:g} um kept out"
                         + (f" ({len(intruders)} cells inside, such as {intruders[0]})" if intruders else "")
                         + ("" if kept else " (no keep-out)"))


def check_pairs(report, design, settings, core):
    """Queues, context delays and bank pipeline of each pair beside its bank."""
    slot = (core[2] - core[0] - settings["corridor_width"]) / settings["channel_slots"]
    bottom = core[1] + settings["pair_region_bottom"] * (core[3] - core[1])
    units = defaultdict(list)
    for name, component in design["components"].items():
        match = (re.match(r"(g_chan\[(\d+)\]\.(?:rise_queue|fall_queue|ctx_delay))\.", name)
                 or re.match(r"(g_bank\[(\d+)\]\.bank)\.", name))
        if not match or component["x"] is None or component["master"] == settings["bank_master"]:
            continue
        pair = int(match.group(2)) // 2 if name.startswith("g_chan") else int(match.group(2))
        units[(pair, match.group(1))].append((component["x"], component["y"]))
    # The regions only guide the global placement, which then spreads the
    # cells again, so a unit's registers may end a little past their edges.
    reach = 100.0
    for pair in range(settings["bank_count"]):
        lx = core[0] + 2 * pair * slot
        ux = lx + 2 * slot
        found = {unit: points for (owner, unit), points in units.items() if owner == pair}
        away = []
        for unit, points in sorted(found.items()):
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            if not (lx - reach <= x <= ux + reach and y >= bottom - reach):
                away.append(f"{unit} at ({x:.0f}, {y:.0f})")
        report.check(len(found) == 7 and not away,
                     f"pair {pair}: {len(found)} queues, context delays and bank pipeline centred in x "
                     f"{lx:.0f} to {ux:.0f} above y {bottom:.0f}, within {reach:.0f} um"
                     + (f"; not {', '.join(away)}" if away else ""))


def check_grid(report, design, lef, settings, core):
    """Supply bars of each macro, and the vector bus drop zones."""
    stacks = defaultdict(list)
    for x, y, via in design["special_vias"]:
        stacks[via.split("_")[0] + "_" + via.split("_")[1]].append((x, y))
    bar_vias = stacks["via4_5"]
    for name, component in sorted(design["components"].items()):
        master = component["master"]
        if master not in (settings["bank_master"], settings["grid_master"]) or component["x"] is None:
            continue
        width, height = lef[master][0:2]
        thin = 0
        for x0, y0, x1, y1 in supply_bars.get(master, []):
            corners = [transform(p, component["orient"], width, height) for p in ((x0, y0), (x1, y1))]
            bx0 = component["x"] + min(c[0] for c in corners)
            bx1 = component["x"] + max(c[0] for c in corners)
            by0 = component["y"] + min(c[1] for c in corners)
            by1 = component["y"] + max(c[1] for c in corners)
            crossings = {round(x, 1) for x, y in bar_vias if bx0 <= x <= bx1 and by0 <= y <= by1}
            if len(crossings) < 2:
                thin += 1
        bars = len(supply_bars.get(master, []))
        report.check(bars and not thin, f"{name}: each of {bars} supply bars joined by at least two via stacks"
                     + (f", {thin} with fewer" if thin else ""))

    zone_lx = core[2] - settings["corridor_width"] + 2 * settings["topmetal1_pitch"]
    zones = {"south": (zone_lx, core[1], core[2], core[1] + settings["bus_drop_height"]),
             "north": (zone_lx, core[3] - settings["bus_drop_height"], core[2], core[3])}
    for side, zone in zones.items():
        inside = sum(1 for layer in ("via1_2", "via2_3", "via3_4", "via4_5") for x, y in stacks[layer]
                     if zone[0] <= x <= zone[2] and zone[1] <= y <= zone[3])
        report.check(inside == 0, f"no grid via below Metal5 in the {side} bus drop zone ({inside} found)")

    components = design["components"]
    nets = design["nets"]
    net_of = {(inst, pin): net for net, terms in nets.items() for inst, pin in terms}
    for side, port, pin_in, pin_out in (("north", "vec_in", "D", None), ("south", "vec_out", None, "Q")):
        flops = set()
        for net, terms in nets.items():
            if not any(inst == "PIN" and pin.startswith(port + "[") for inst, pin in terms):
                continue
            frontier = [net]
            for _ in range(8):
                following = []
                for current in frontier:
                    for inst, pin in nets.get(current, []):
                        if inst == "PIN":
                            continue
                        master = components[inst]["master"]
                        if re.match(r"sg13g2_.*df", master) and pin == (pin_in or pin_out):
                            flops.add(inst)
                        elif BUFFER.match(master) and pin == ("A" if pin_in else "X"):
                            following.append(net_of.get((inst, "X" if pin_in else "A")))
                frontier = [n for n in following if n]
        zone = zones[side]
        outside = [f for f in flops if components[f]["x"] is None or not
                   (zone[0] - 0.5 <= components[f]["x"] <= zone[2] and zone[1] - 0.5 <= components[f]["y"] <= zone[3])]
        report.check(len(flops) == settings["vector_width"] and not outside,
                     f"{len(flops)} {port} registers in the {side} bus drop zone"
                     + (f", {len(outside)} outside such as {outside[0]}" if outside else ""))


def check_pins(report, design, settings, core):
    pins = design["pins"]
    die = design["die"]
    slot = (core[2] - core[0] - settings["corridor_width"]) / settings["channel_slots"]
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    report.check(not unplaced, f"all {len(pins)} pins placed" + (f", not {unplaced[:3]}" if unplaced else ""))
    if unplaced:
        return

    def side(pin):
        if abs(pin["y"] - die[1]) < 1.0:
            return "south"
        if abs(pin["y"] - die[3]) < 1.0:
            return "north"
        if abs(pin["x"] - die[0]) < 1.0:
            return "west"
        return "east"

    low = LAYER_ORDER.index(settings["signal_layer_min"])
    high = LAYER_ORDER.index(settings["signal_layer_max"])
    off_layer = [n for n, p in pins.items() if p["layer"] not in LAYER_ORDER[low:high + 1]]
    report.check(not off_layer, f"pins on {settings['signal_layer_min']} to {settings['signal_layer_max']}"
                 + (f", not {off_layer[:3]}" if off_layer else ""))

    widths = defaultdict(int)
    for name in pins:
        match = re.match(r"(ch_\w+?)\[\d+\]", name)
        if match:
            widths[match.group(1)] += 1

    wrong = []
    order_misses = []
    for channel in range(settings["channel_slots"]):
        lx = core[0] + channel * slot
        groups = {"context": [], "edges": [], "trims": []}
        for name, pin in pins.items():
            match = re.match(r"ch_(\w+?)\[(\d+)\]", name)
            if not match:
                continue
            field, bit = match.group(1), int(match.group(2))
            owner = bit // (widths["ch_" + field] // settings["channel_slots"])
            if owner != channel:
                continue
            if side(pin) != "south" or not lx - 0.5 <= pin["x"] <= lx + slot + 0.5:
                wrong.append(name)
            group = "context" if field == "ctx" else "trims" if field.startswith("trim") else "edges"
            groups[group].append(pin["x"])
        if not (max(groups["context"]) < min(groups["edges"]) and max(groups["edges"]) < min(groups["trims"])):
            order_misses.append(channel)
    report.check(not wrong, "channel pins on the south edge inside their slots" + (f", not {wrong[:3]}" if wrong else ""))
    report.check(not order_misses, "channel pins in the order context, edges, trims"
                 + (f", not in channels {order_misses}" if order_misses else ""))

    corridor = core[0] + settings["channel_slots"] * slot
    vec_out = {n: p for n, p in pins.items() if n.startswith("vec_out")}
    misplaced = [n for n, p in vec_out.items() if side(p) != "south" or p["x"] < corridor - 0.5]
    report.check(vec_out and not misplaced, "vec_out on the south edge east of channel 7"
                 + (f", not {misplaced[:3]}" if misplaced else ""))
    unmatched = [n for n, p in pins.items() if n.startswith("vec_in") and
                 (side(p) != "north" or abs(p["x"] - vec_out[n.replace("vec_in", "vec_out")]["x"]) > 0.01)]
    report.check(not unmatched, "vec_in on the north edge straight above vec_out"
                 + (f", not {unmatched[:3]}" if unmatched else ""))
    west = [n for n in pins if re.match(r"(ahb_|core_|fab_|scan_)", n)]
    off_west = [n for n in west if side(pins[n]) != "west"]
    report.check(west and not off_west, "AHB, clock, reset and scan pins on the west edge"
                 + (f", not {off_west[:3]}" if off_west else ""))


def check_layers(report, design, settings):
    low = LAYER_ORDER.index(settings["signal_layer_min"])
    high = LAYER_ORDER.index(settings["signal_layer_max"])
    report.check((settings["signal_layer_min"], settings["signal_layer_max"]) == ("Metal2", "TopMetal1"),
                 f"signal routing on {settings['signal_layer_min']} to {settings['signal_layer_max']}")
    outside = sorted(layer for layer in design["routed_layers"] if layer not in LAYER_ORDER[low:high + 1])
    report.check(not outside, "signal wires within the routing layers" + (f", not on {outside}" if outside else ""))


def check_scan(report, design, lef, settings, stage):
    components = design["components"]
    nets = design["nets"]
    loads = defaultdict(list)
    driver_of = {}
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            if pin in lef[components[inst]["master"]][4]:
                driver_of[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    flops = [name for name, c in components.items() if re.match(r"sg13g2_.*df", c["master"])]
    plain = [name for name in flops if components[name]["master"] != settings["scan_flop"]]
    report.check(not plain, f"all {len(flops)} flops are {settings['scan_flop']}" + (f", not {plain[:3]}" if plain else ""))

    def clock_port(net, depth=0):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return pin
        driver = driver_of.get(net)
        if not driver or depth > 64:
            return None
        master = components[driver[0]]["master"]
        if CLOCK_GATE.match(master):
            return clock_port(net_of.get((driver[0], "CLK")), depth + 1)
        if BUFFER.match(master):
            return clock_port(net_of.get((driver[0], "A")), depth + 1)
        return None

    def domain(flop):
        return clock_port(net_of.get((flop, "CLK")))

    def first_stage(flop):
        net = net_of.get((flop, "D"))
        for _ in range(256):
            if net is None:
                return True
            ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            if ports:
                return ports[0] in settings["async_inputs"]
            driver = driver_of.get(net)
            if not driver:
                return True
            master = components[driver[0]]["master"]
            if TIE.match(master):
                return True
            if BUFFER.match(master):
                net = net_of.get((driver[0], "A"))
                continue
            if re.match(r"sg13g2_.*df", master):
                return domain(driver[0]) != domain(flop)
            return False
        return False

    def next_scan_inputs(net):
        """Scan inputs and ports that a net reaches through buffers."""
        found, ports, stack, seen = [], [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                    continue
                if pin == "SCD":
                    found.append(inst)
                elif pin == "A" and BUFFER.match(components[inst]["master"]):
                    stack.append(net_of.get((inst, "X")) or net_of.get((inst, "Y")))
        return found, ports

    stitched = [n for n in flops if net_of.get((n, "SCD")) != net_of.get((n, "Q"))]
    if stage == "floorplan" and not stitched:
        report.note("scan chains are not stitched yet; each flop shifts from its own output")
        return

    chains = []
    reached = set()
    for index in range(settings["scan_chains_core"] + settings["scan_chains_fab"]):
        port = f"scan_in[{index}]"
        net = next((n for n, terms in nets.items() if ("PIN", port) in terms), None)
        members, ports = next_scan_inputs(net)
        chain = []
        end = None
        while len(members) == 1 and members[0] not in reached:
            flop = members[0]
            chain.append(flop)
            reached.add(flop)
            members, ports = next_scan_inputs(net_of.get((flop, "Q")))
            if ports:
                end = ports[0]
        chains.append((index, chain, end))

    for index, chain, end in chains:
        domains = {domain(flop) for flop in chain}
        clock = "fab_clk" if index >= settings["scan_chains_core"] else "core_clk"
        report.check(chain and end == f"scan_out[{index}]" and domains == {clock}
                     and len(chain) <= settings["scan_chain_limit"] and not first_stage(chain[-1]),
                     f"chain {index}: {len(chain)} flops on {'/'.join(sorted(str(d) for d in domains))}, "
                     f"ends at {end}" + (", last flop a synchronizer first stage" if chain and first_stage(chain[-1]) else ""))
    missing = len(flops) - len(reached)
    report.check(missing == 0, f"every flop on a chain ({missing} left out)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, then a variant's")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--outline-def", help="earlier layout whose die and core a variant keeps, "
                        "in place of the planned starting utilization")
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place")
    parser.add_argument("-v", "--verbose", action="store_true", help="print passed checks too")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        lef = read_lefs(args.lef)
        design = read_def(args.def_file)
        outline = read_outline(args.outline_def) if args.outline_def else None
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    report = Report(args.verbose)
    core = core_box(design)
    check_area(report, design, lef, settings, core, args.netlist, outline)
    check_macros(report, design, lef, settings, core)
    if args.stage == "place":
        check_pairs(report, design, settings, core)
    check_grid(report, design, lef, settings, core)
    check_pins(report, design, settings, core)
    check_layers(report, design, settings)
    check_scan(report, design, lef, settings, args.stage)
    print(f"check_floorplan: {report.passes} passed, {report.misses} missed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
