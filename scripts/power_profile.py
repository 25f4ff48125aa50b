#!/usr/bin/env python3
# ===========================================================================
# power_profile.py      a sign-off run's power by class and register group
# ===========================================================================
"""Sum the power of a sign-off run by class and by register group.

Reads, in the run's folder, the power check's table of instances
(power/instances.tsv), the activity that it was computed with
(activity/activity.tcl), the netlist that it timed (layout/final.v) and the
figures of report.json. Classes are the scan flops, the clock tree's leaf
buffers (clkbuf_leaf*), its trunk, root-delay, bank branch and small-clock
buffers, the clock gates, the SRAM macros and the rest (logic, repair and
port buffers, antenna and fill cells).

A register group is a register name with its bit and array indexes taken
out, such as g_chan[*].regs.reject_count. For each group the table gives its
flops, their power, their clock pin's transitions per cycle (a flop behind a
gate that is mostly shut reads low), their outputs' transitions per cycle,
and the leaf buffers that drive only that group's clock pins.

Exits 1 when an input is missing, a line can't be parsed, an instance of the
table is not in the netlist, or the classes don't add up to the run's total.
"""

import argparse
import collections
import json
import pathlib
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfr")
GATE = re.compile(r"^sg13g2_s?lgcp")
SRAM = re.compile(r"^RM_IHPSG13")
TRUNK = re.compile(r"^(clkbuf_(?!leaf)|root_delay_|bank_clock_|small_clock_buffer_)")
LEAF = re.compile(r"^clkbuf_leaf")

CLASSES = ["scan flops", "clock tree leaf buffers", "clock tree trunk, root-delay and bank branch buffers",
           "SRAM macros", "clock gates", "logic and buffers"]


def classify(name, cell):
    if FLOP.match(cell):
        return CLASSES[0]
    if GATE.match(cell):
        return CLASSES[4]
    if SRAM.match(cell):
        return CLASSES[3]
    if LEAF.match(name):
        return CLASSES[1]
    if TRUNK.match(name):
        return CLASSES[2]
    return CLASSES[5]


def group_of(name):
    """Register group of a flop instance: indexes out, synthesis suffix off."""
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(\[\*\])+$", "", name)


def read_instances(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise ValueError(f"{path}: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}: unparsed line: {line[:120]}")
        rows.append((fields[0], fields[1], float(fields[2]), float(fields[5])))
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


def read_activity(path):
    """{pin: transitions per second}, pins written INSTANCE.PIN"""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        # The file ends with the loop that applies the values.
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line[:120]}")
        pin = match.group(1).replace("\\", "")
        activity[pin] = float(match.group(2))
    if not activity:
        raise ValueError(f"{path}: no activity")
    return activity


def read_netlist(path):
    """({instance: {pin: net}}) of every cell instance"""
    text = path.read_text()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = pins
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("--groups", type=int, default=20, help="register groups to list, by power")
    parser.add_argument("--still", type=float, default=0.02,
                        help="output transitions per cycle below which a clocked group counts as still")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            raise ValueError(f"{run}/report.json: no figure {key}")
    period = figures.get("period_ns")
    if not period:
        raise ValueError(f"{run}/report.json: no figure period_ns")
    cycles_per_second = 1e9 / period

    rows = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    netlist = read_netlist(run / "layout" / "final.v")

    classes = collections.defaultdict(lambda: [0, 0.0])
    groups = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "clock": [], "q": [], "nets": set()})
    leaf_power = {}
    for name, cell, internal, total in rows:
        kind = classify(name, cell)
        classes[kind][0] += 1
        classes[kind][1] += total
        if kind == CLASSES[1]:
            leaf_power[name] = total
        if kind != CLASSES[0]:
            continue
        if name not in netlist:
            raise ValueError(f"flop {name} is not in the netlist")
        group = groups[group_of(name)]
        group["flops"] += 1
        group["power"] += total
        for pin, key in (("CLK", "clock"), ("Q", "q")):
            if f"{name}.{pin}" not in activity:
                raise ValueError(f"no activity at {name}.{pin}")
            group[key].append(activity[f"{name}.{pin}"] / cycles_per_second)
        group["nets"].add(netlist[name]["CLK"])

    # Leaf buffers that drive only one group's clock pins
    driver = {}
    for name in leaf_power:
        if name not in netlist or "X" not in netlist[name]:
            raise ValueError(f"leaf buffer {name} has no output in the netlist")
        driver[netlist[name]["X"]] = name
    # A net's loads are flops of groups, or anything else by name
    flop_group = {}
    for name, cell, _, _ in rows:
        if FLOP.match(cell):
            flop_group[name] = group_of(name)
    net_loads = collections.defaultdict(set)
    for name, pins in netlist.items():
        for pin, net in pins.items():
            if net in driver and not (name == driver[net] and pin == "X"):
                net_loads[net].add(flop_group.get(name, "other:" + name))
    leaves = collections.defaultdict(lambda: [0, 0.0])
    for net, loads in net_loads.items():
        if len(loads) == 1:
            (group,) = loads
            leaves[group][0] += 1
            leaves[group][1] += leaf_power[driver[net]]

    total = sum(power for _, power in classes.values()) * 1e3
    print(f"run {run}: period {period} ns, power {figures['power_mw']:.2f} mW "
          f"(clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
          f"combinational {figures['combinational_power_mw']:.2f}, macro {figures['macro_power_mw']:.2f})")
    print()
    print(f"{'class':<56} {'cells':>7} {'mW':>8}")
    for kind in CLASSES:
        count, power = classes[kind]
        print(f"{kind:<56} {count:>7} {power * 1e3:>8.2f}")
    print(f"{'sum':<56} {sum(c for c, _ in classes.values()):>7} {total:>8.2f}")
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        raise ValueError(f"classes add up to {total:.2f} mW, the run gives {figures['power_mw']:.2f} mW")

    print()
    print(f"{'register group':<46} {'flops':>6} {'mW':>7} {'uW/flop':>8} {'clk/cyc':>8} {'Q/cyc':>8} "
          f"{'leaves':>6} {'leaf mW':>7}")
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    still_flops, still_power, still_leaves, still_leaf_power = 0, 0.0, 0, 0.0
    for index, (name, group) in enumerate(ranked):
        clock = sum(group["clock"]) / group["flops"] / 2
        q = sum(group["q"]) / group["flops"]
        still = clock > 0.9 and q < args.still
        if still:
            still_flops += group["flops"]
            still_power += group["power"]
            still_leaves += leaves[name][0]
            still_leaf_power += leaves[name][1]
        if index < args.groups or still:
            mark = " still" if still else ""
            print(f"{name:<46} {group['flops']:>6} {group['power'] * 1e3:>7.2f} "
                  f"{group['power'] / group['flops'] * 1e6:>8.2f} {clock:>8.3f} {q:>8.4f} "
                  f"{leaves[name][0]:>6} {leaves[name][1] * 1e3:>7.2f}{mark}")
    print()
    print(f"still groups (clocked every cycle, outputs under {args.still} transitions a cycle): "
          f"{still_flops} flops, {still_power * 1e3:.2f} mW, {still_leaves} leaf buffers of their own, "
          f"{still_leaf_power * 1e3:.2f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"power_profile: {error}")
        sys.exit(1)
