#!/usr/bin/env python3
# ===========================================================================
# place_pins.py      pin positions from the interface port table
# ===========================================================================
"""Write place_pin commands for every port of hawkweed_ecs."""

import argparse
import json
import re
import sys

def read_table(path, title):
    """The body rows of a simple table of the document, split into words."""
    lines = open(path, encoding="utf-8").read().splitlines()
    start = next(i for i, line in enumerate(lines) if re.match(rf"\.\. table:: {title}\s*$", line))
    rows = []
    rules = 0
    for line in lines[start + 1:]:
        text = line.strip()
        if text.startswith("==="):
            rules += 1
            if rules == 3:
                break
            continue
        if rules == 2 and text:
            rows.append(text.split())
    return rows


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def spread(names, low, high, pitch):
    """Evenly over [low, high], each snapped to the track pitch."""
    count = len(names)
    step = (high - low) / count
    if step < pitch:
        sys.exit(f"place_pins: {count} pins do not fit in {high - low:.1f} um")
    places = [round((low + (index + 0.5) * step) / pitch) * pitch for index in range(count)]
    return list(zip(names, places))


def packed(names, low, high, pitch, most_tracks):
    """Centred in [low, high], as many tracks apart as fit, up to most_tracks."""
    tracks = min(most_tracks, int((high - low) / (len(names) * pitch)))
    if tracks < 1:
        sys.exit(f"place_pins: {len(names)} pins do not fit between {low:.1f} and {high:.1f} um")
    span = (len(names) - 1) * pitch * tracks
    start = round(((low + high) / 2 - span / 2) / pitch) * pitch
    return [(name, start + index * pitch * tracks) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--vertical-layer", default="Metal2")
    parser.add_argument("--horizontal-layer", default="Metal3")
    args = parser.parse_args()

    ports = {row[0]: (row[1], int(row[2])) for row in read_table(args.ports, "Ports")}
    lanes = next(int(row[1]) for row in read_table(args.ports, "Parameters") if row[0] == "LANES")
    geometry = json.load(open(args.geometry))
    die_lx, die_ly, die_ux, die_uy = geometry["die"]
    core_lx, core_ly, core_ux, core_uy = geometry["core"]
    slot = geometry["slot_width"]
    slots = geometry["slots"]
    vertical_pitch = geometry["vertical_pitch"]
    horizontal_pitch = geometry["horizontal_pitch"]

    time_bits = ports["ch_edge_meas"][1] // (slots * lanes)
    south, north = [], []
    placed = set()

    # Channels, each inside its slot: context, edges lane by lane, trims
    for channel in range(slots):
        names = [f"ch_ctx[{8 * channel + bit}]" for bit in range(8)]
        for lane in range(lanes):
            edge = channel * lanes + lane
            names += [f"ch_edge_valid[{edge}]", f"ch_edge_pol[{edge}]"]
            names += [f"ch_edge_meas[{edge * time_bits + bit}]" for bit in range(time_bits)]
            names += [f"ch_edge_prog[{edge * time_bits + bit}]" for bit in range(time_bits)]
        names += [f"ch_trim_rise[{8 * channel + bit}]" for bit in range(8)]
        names += [f"ch_trim_fall[{8 * channel + bit}]" for bit in range(8)]
        low = core_lx + channel * slot
        south += spread(names, low, low + slot, vertical_pitch)

    # Vector bus in the east corridor, vec_in straight above vec_out
    vec_out = bits("vec_out", ports["vec_out"][1])
    corridor = spread(vec_out, core_lx + slots * slot, core_ux, vertical_pitch)
    south += corridor
    north += [(name.replace("vec_out", "vec_in"), x) for name, x in corridor]

    # West edge, north to south: AHB, clocks, resets, scan
    order = []
    for name, (direction, width) in ports.items():
        if name.startswith("ahb_") and direction == "in":
            order += bits(name, width)
    for name, (direction, width) in ports.items():
        if name.startswith("ahb_") and direction == "out":
            order += bits(name, width)
    order += ["core_clk", "fab_clk", "core_rst_n", "fab_rst_n", "scan_en", "scan_mode"]
    order += bits("scan_in", ports["scan_in"][1]) + bits("scan_out", ports["scan_out"][1])
    low = geometry["grid_top"] + geometry["grid_halo"]
    high = geometry["bank_bottom"] - geometry["bank_halo"]
    heights = [y for _, y in packed(order, low, high, horizontal_pitch, 3)]
    west = list(zip(order, reversed(heights)))

    expected = set()
    for name, (direction, width) in ports.items():
        expected.update(bits(name, width))
    for name, _ in south + north + west:
        if name in placed:
            sys.exit(f"place_pins: {name} placed twice")
        placed.add(name)
    if placed != expected:
        missing = sorted(expected - placed)[:5]
        extra = sorted(placed - expected)[:5]
        sys.exit(f"place_pins: pins missing {missing}, unknown {extra}")

    with open(args.out, "w") as out:
        out.write("# place_pin commands written by scripts/place_pins.py\n")
        for name, x in south:
            out.write(f"place_pin -pin_name {{{name}}} -layer {args.vertical_layer} "
                      f"-location {{{x:.3f} {die_ly:.3f}}} -force_to_die_boundary\n")
        for name, x in north:
            out.write(f"place_pin -pin_name {{{name}}} -layer {args.vertical_layer} "
                      f"-location {{{x:.3f} {die_uy:.3f}}} -force_to_die_boundary\n")
        for name, y in west:
            out.write(f"place_pin -pin_name {{{name}}} -layer {args.horizontal_layer} "
                      f"-location {{{die_lx:.3f} {y:.3f}}} -force_to_die_boundary\n")
    print(f"place_pins: {len(south)} south, {len(north)} north, {len(west)} west")


if __name__ == "__main__":
    main()
