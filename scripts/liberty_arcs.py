#!/usr/bin/env python3
# ===========================================================================
# liberty_arcs.py      hand-off Liberty arcs against sign-off port slack
# ===========================================================================
"""Compares each port's arc in a hand-off timing model with the figure that
the sign-off run gives at the same port.

The sign-off figure is the port's worst setup slack in the sign-off run's
own timing (netlist, parasitics and applied constraints of the run, timed
again at the slow corner by flow/port_slack.tcl), so every port of every
interface has one. For an input, that slack gives the latest arrival at the
port after the clock port's edge as L + B + slack, where L is the mean
register clock arrival and B the port budget, so its implied setup is
T - (L + B + slack). For an output, the arrival at the port is
T + L - B - U - slack, with U the setup uncertainty. The Liberty figures hold
neither the uncertainty nor the port driver's delay.

Prints, for each interface, its ports, the worst port of the model and of
sign-off and the spread of Liberty minus sign-off. Exits 1 when a port is
timed in one and not in the other, or is in only one of them; exits 1 also
when an input can't be read.
"""

import argparse
import bisect
import math
import pathlib
import re
import statistics
import sys

CORNER = "slow_1p08V_125C"

# Clocks whose period and setup uncertainty the sign-off run's constraints give
CLOCKS = ("core_clk", "fab_clk")

# Interfaces by port name, in order; the first match names a port's
INTERFACES = [
    ("channel context", r"ch_ctx"), ("channel edges", r"ch_edge_"), ("channel trims", r"ch_trim_"),
    ("vector bus in", r"vec_in"), ("vector bus out", r"vec_out"), ("AHB", r"ahb_"), ("scan", r"scan_"),
    ("clocks, resets and test", r""),
]


def interface_of(port):
    for name, prefix in INTERFACES:
        if port.startswith(prefix):
            return name
    raise ValueError(f"no interface for {port}")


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
    """{(timing_type, table kind, related pin): (template, rows)} of a pin's timing groups"""
    found = {}
    for timing in re.split(r"timing\(\)\s*\{", block)[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?', timing)
        if not kind:
            raise ValueError("timing group without a type")
        # A clock tree path has no related pin; every other arc needs one.
        if not related and not kind.group(1).endswith("clock_tree_path"):
            raise ValueError(f"{kind.group(1)} timing group without a related pin")
        for table, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", timing, re.S):
            rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
            found[(kind.group(1), table, related.group(1) if related else "")] = (template, rows)
    return found


def model_pins(text):
    """{port: direction} of every pin of the model"""
    pins = {}
    for match in re.finditer(r'(?<![\w])pin\("([^"]+)"\)\s*\{', text):
        block = pin_block(text, match.group(1))
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        if not direction:
            raise ValueError(f"pin {match.group(1)} has no direction")
        pins[match.group(1)] = direction.group(1)
    if not pins:
        raise ValueError("no pins in the model")
    return pins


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
    """Mean register clock arrival, period and setup uncertainty of each clock"""
    latencies = {clock: [] for clock in CLOCKS}
    periods, uncertainties = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sdc" and fields[1] == "create_clock" and fields[3] in CLOCKS:
            periods[fields[3]] = float(fields[5])
        elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty" and fields[2] == "-setup":
            uncertainties[fields[4]] = float(fields[3])
        elif fields[0] == "sink" and fields[1] in CLOCKS:
            latencies[fields[1]].append(float(fields[3]))
    missing = [clock for clock in CLOCKS if clock not in periods or clock not in uncertainties or not latencies[clock]]
    if missing:
        raise ValueError(f"{path}: no period, setup uncertainty or register clock arrivals of {', '.join(missing)}")
    clocks = {clock: (periods[clock], uncertainties[clock]) for clock in CLOCKS}
    return {clock: statistics.mean(values) for clock, values in latencies.items()}, clocks


def read_budgets(path):
    """{port: (clock, budget)} of the -max port delays that sign-off applied"""
    budgets = {}
    pattern = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (-min|-max) .*"
                         r"\[get_ports \{([^}]+)\}\]$")
    for line in path.read_text().splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = pattern.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line[:120]}")
        _, value, clock, side, port = match.groups()
        if side != "-max":
            continue
        if port in budgets and budgets[port][0] != clock:
            raise ValueError(f"{path}: {port} has budgets to two clocks")
        budgets[port] = (clock, float(value))
    if not budgets:
        raise ValueError(f"{path}: no port delays")
    return budgets


def read_ports(path):
    """{port: (direction, worst setup slack)} written by flow/port_slack.tcl"""
    ports = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] in ports:
            raise ValueError(f"{path}: unparsed or repeated line: {line[:120]}")
        if fields[2] == "CLOCK":
            ports[fields[0]] = (fields[1], None)
            continue
        try:
            slack = float(fields[2])
        except ValueError:
            raise ValueError(f"{path}: unparsed slack: {line[:120]}") from None
        if abs(slack) >= 1e20:
            slack = math.inf
        ports[fields[0]] = (fields[1], slack)
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="slow-corner timing model")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--ports", required=True, help="port slack table of the run (flow/port_slack.tcl)")
    parser.add_argument("--table", help="writes every port's figures here")
    parser.add_argument("--load-ff", type=float, default=10.0)
    parser.add_argument("--slew-ns", type=float, default=0.04, help="port and clock transition")
    args = parser.parse_args()

    text = pathlib.Path(args.lib).read_text()
    templates = read_templates(text)
    timing = pathlib.Path(args.signoff) / "timing" / "func" / CORNER
    latencies, clocks = read_signoff(timing / "sta.tsv")
    budgets = read_budgets(timing / "effective.sdc")
    ports = read_ports(pathlib.Path(args.ports))
    pins = model_pins(text)
    point = {"related_pin_transition": args.slew_ns, "constrained_pin_transition": args.slew_ns,
             "input_net_transition": args.slew_ns, "total_output_net_capacitance": args.load_ff / 1000.0}

    for clock, (period, uncertainty) in clocks.items():
        print(f"{clock}: register clock mean {latencies[clock]:.3f} ns, period {period} ns, uncertainty {uncertainty} ns")

    faults, rows, limited = [], [], []
    for port in sorted(set(pins) | set(ports)):
        if port not in pins or port not in ports:
            faults.append(f"{port}: only in the {'sign-off run' if port in ports else 'model'}")
            continue
        direction = pins[port]
        if ports[port][0] != direction:
            faults.append(f"{port}: {direction} in the model, {ports[port][0]} in the sign-off run")
            continue
        block = pin_block(text, port)
        if ports[port][1] is None or re.search(r"clock\s*:\s*true", block):
            if ports[port][1] is not None or not re.search(r"clock\s*:\s*true", block):
                faults.append(f"{port}: a clock in the {'model' if ports[port][1] is not None else 'sign-off run'} only")
            continue
        found = arcs(block)
        if direction == "input":
            tables = {key: value for key, value in found.items() if key[0] == "setup_rising"}
        else:
            tables = {key: value for key, value in found.items()
                      if key[0] == "rising_edge" and key[1].startswith("cell_")}
        slack = ports[port][1]
        timed_model, timed_signoff = bool(tables), math.isfinite(slack)
        if timed_model != timed_signoff:
            faults.append(f"{port}: timed in the {'model' if timed_model else 'sign-off run'} only")
            continue
        if not timed_model:
            continue
        related = {key[2] for key in tables}
        liberty = max(lookup(templates, template, table, point) for template, table in tables.values())
        if port not in budgets and len(related) == 1:
            # Timed in both by a delay limit (the resets), with no port budget
            limited.append((port, sorted(related)[0], liberty, slack))
            continue
        if len(related) != 1 or port not in budgets or budgets[port][0] not in related:
            faults.append(f"{port}: the model's clocks {sorted(related)} against the sign-off budget "
                          f"{budgets.get(port, ('none',))[0]}")
            continue
        clock, budget = budgets[port]
        period, uncertainty = clocks[clock]
        latency = latencies[clock]
        if direction == "input":
            implied = period - (latency + budget + slack)
        else:
            implied = period + latency - budget - uncertainty - slack
        rows.append((interface_of(port), port, direction, clock, liberty, implied, slack))

    if args.table:
        with open(args.table, "w") as out:
            out.write("interface\tport\tdirection\tclock\tliberty_ns\tsignoff_ns\tslack_ns\n")
            for row in rows:
                out.write("\t".join(row[:4]) + "".join(f"\t{value:.4f}" for value in row[4:]) + "\n")

    print(f"{'interface':<24} {'dir':<6} {'ports':>5} {'worst model port':<22} {'Liberty':>8} "
          f"{'worst sign-off port':<22} {'sign-off':>8} {'diff min':>8} {'diff max':>8}")
    for name, _ in INTERFACES:
        for direction in ("input", "output"):
            group = [row for row in rows if row[0] == name and row[2] == direction]
            if not group:
                continue
            model = max(group, key=lambda row: row[4])
            signoff = max(group, key=lambda row: row[5])
            spread = [row[4] - row[5] for row in group]
            print(f"{name:<24} {direction[:3]:<6} {len(group):>5} {model[1]:<22} {model[4]:8.3f} "
                  f"{signoff[1]:<22} {signoff[5]:8.3f} {min(spread):+8.3f} {max(spread):+8.3f}")
    for port, clock, liberty, slack in limited:
        print(f"{'delay limit, no budget':<24} {'inp':<6} {1:>5} {port:<22} {liberty:8.3f} "
              f"{'slack to ' + clock:<22} {slack:8.3f}")
    clocks_seen = sum(1 for port in ports if port in pins and ports[port][1] is None)
    untimed = sum(1 for port in ports if port in pins and ports[port][1] is not None
                  and not math.isfinite(ports[port][1]))
    print(f"liberty_arcs: {len(rows) + len(limited)} ports compared, {clocks_seen} clocks, {untimed} untimed in both")
    for fault in faults:
        print(f"liberty_arcs: {fault}")
    if faults:
        print(f"liberty_arcs: FAIL, {len(faults)} ports timed or named in one and not in the other")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"liberty_arcs: {error}")
        sys.exit(1)
