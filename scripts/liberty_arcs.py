#!/usr/bin/env python3
# ===========================================================================
# liberty_arcs.py      hand-off Liberty arcs against sign-off port slack
# ===========================================================================
"""Compares a few arcs of a hand-off timing model with the figures that the
sign-off run gives at the same ports.

For an input, sign-off's slack gives the latest arrival at the port after
the clock port's edge as L + B + slack, where L is the mean register clock
arrival and B the port budget, so its implied setup is T - (L + B + slack).
For an output, the arrival at the port is T + L - B - U - slack, with U the
setup uncertainty. The Liberty figures hold neither the uncertainty nor the
port driver's delay.
"""

import argparse
import bisect
import pathlib
import re
import statistics
import sys

CORNER = "slow_1p08V_125C"

# Clocks whose period and setup uncertainty the sign-off run's constraints give
CLOCKS = ("core_clk", "fab_clk")

# Port, direction, clock, budget in ns
PORTS = [
    ("ch_ctx[43]", "in", "core_clk", 3.5),
    ("ch_edge_meas[588]", "in", "core_clk", 3.5),
    ("vec_in[189]", "in", "core_clk", 3.1),
    ("ahb_hsize[0]", "in", "fab_clk", 9.0),
    ("ch_trim_fall[58]", "out", "core_clk", 3.8),
    ("vec_out[196]", "out", "core_clk", 3.1),
    ("ahb_hreadyout", "out", "fab_clk", 9.0),
]


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indexes = [numbers(values) for values in re.findall(r'index_\d\s*\("([^"]*)"\)', body)]
        templates[match.group(1)] = (variables, indexes)
    return templates


def pin_block(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"no pin {pin} in the model")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position]
    raise ValueError(f"pin {pin} is not closed")


def arcs(block):
    """{(timing_type, table kind): (template, rows)} of a pin's timing groups"""
    found = {}
    for timing in re.split(r"timing\(\)\s*\{", block)[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        if not kind:
            raise ValueError("timing group without a type")
        for table, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", timing, re.S):
            rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
            found[(kind.group(1), table)] = (template, rows)
    return found


def lookup(templates, template, rows, point):
    """Bilinear look-up at {variable: value}"""
    variables, indexes = templates[template]
    position = []
    for variable, index in zip(variables, indexes):
        value = min(max(point[variable], index[0]), index[-1])
        upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
        low, high = index[upper - 1], index[upper]
        position.append((upper - 1, upper, 0.0 if high == low else (value - low) / (high - low)))
    (i0, i1, fi), (j0, j1, fj) = position
    return ((rows[i0][j0] * (1 - fj) + rows[i0][j1] * fj) * (1 - fi) +
            (rows[i1][j0] * (1 - fj) + rows[i1][j1] * fj) * fi)


# ---------------------------------------------------------------------------
# Sign-off tables
# ---------------------------------------------------------------------------

def read_signoff(path):
    latencies, slacks = {clock: [] for clock in CLOCKS}, {}
    periods, uncertainties = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sdc" and fields[1] == "create_clock" and fields[3] in CLOCKS:
            periods[fields[3]] = float(fields[5])
        elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty" and fields[2] == "-setup":
            uncertainties[fields[4]] = float(fields[3])
        elif fields[0] == "sink" and fields[1] in CLOCKS:
            latencies[fields[1]].append(float(fields[3]))
        elif fields[0] == "slack" and fields[2] in ("setup", "output setup"):
            for pin in (fields[5], fields[6]):
                if "/" not in pin:
                    slacks[pin] = min(slacks.get(pin, float("inf")), float(fields[4]))
    if not all(latencies.values()) or not slacks:
        raise ValueError(f"{path}: no register clock arrivals or no port slack")
    missing = [clock for clock in CLOCKS if clock not in periods or clock not in uncertainties]
    if missing:
        raise ValueError(f"{path}: no period or setup uncertainty of {', '.join(missing)}")
    clocks = {clock: (periods[clock], uncertainties[clock]) for clock in CLOCKS}
    return {clock: statistics.mean(values) for clock, values in latencies.items()}, slacks, clocks


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="slow-corner timing model")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--load-ff", type=float, default=10.0)
    parser.add_argument("--slew-ns", type=float, default=0.04, help="port and clock transition")
    args = parser.parse_args()

    text = pathlib.Path(args.lib).read_text()
    templates = read_templates(text)
    latencies, slacks, clocks = read_signoff(pathlib.Path(args.signoff) / "timing" / "func" / CORNER / "sta.tsv")
    point = {"related_pin_transition": args.slew_ns, "constrained_pin_transition": args.slew_ns,
             "input_net_transition": args.slew_ns, "total_output_net_capacitance": args.load_ff / 1000.0}

    for clock, (period, uncertainty) in clocks.items():
        print(f"{clock}: register clock mean {latencies[clock]:.3f} ns, period {period} ns, uncertainty {uncertainty} ns")
    print(f"{'port':<20} {'arc':<22} {'Liberty':>8} {'sign-off':>9} {'slack':>7}")
    missing = 0
    for pin, direction, clock, budget in PORTS:
        period, uncertainty = clocks[clock]
        latency = latencies[clock]
        if pin not in slacks:
            print(f"{pin:<20} no sign-off slack row")
            missing += 1
            continue
        slack = slacks[pin]
        found = arcs(pin_block(text, pin))
        if direction == "in":
            tables = [found[key] for key in found if key[0] == "setup_rising"]
            arc = f"setup to {clock}"
            implied = period - (latency + budget + slack)
        else:
            tables = [found[key] for key in found if key[0] == "rising_edge" and key[1].startswith("cell_")]
            arc = f"{clock} to output"
            implied = period + latency - budget - uncertainty - slack
        if not tables:
            raise ValueError(f"no {arc} arc at {pin}")
        liberty = max(lookup(templates, template, rows, point) for template, rows in tables)
        print(f"{pin:<20} {arc:<22} {liberty:8.3f} {implied:9.3f} {slack:+7.3f}")
    if missing:
        print(f"liberty_arcs: {missing} ports without a sign-off slack row")
    return 1 if missing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"liberty_arcs: {error}")
        sys.exit(1)
