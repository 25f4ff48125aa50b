#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py      scan chains traced through a layout DEF
# ===========================================================================
"""Trace every scan chain of a DEF from scan_in[i] to scan_out[i].

The chains are followed through the connections alone and then held to the
flow's chain report. Writes a table for the shift testbench (chain, flops,
inversion) and the members of each chain in order. Exits 1 when a chain is
broken or differs from the report, 2 when an input can't be read.
"""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
PORT = re.compile(r"scan_(in|out)\[(\d+)\]$")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    """({instance: cell}, {net: [(instance or 'PIN', pin)]})"""
    text = open(path, encoding="utf-8").read()
    cells = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1]] = words[2]
    nets = {}
    for statement in section(text, "NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
    return cells, nets


def read_report(path):
    """[(chain, clock, flops, head, tail)] of the flow's chain report"""
    rows = []
    for line in open(path, encoding="utf-8").read().splitlines()[1:]:
        words = line.split()
        if len(words) == 5:
            rows.append((int(words[0]), words[1], int(words[2]), words[3], words[4]))
    return rows


# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------

def next_stop(net, nets, cells, net_of):
    """Scan inputs and scan ports reached from a net through buffers and
    inverters, each with the parity of the inverters passed."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        name, parity = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for instance, pin in nets.get(name, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    stops.append((instance, pin, parity))
                continue
            cell = cells.get(instance, "")
            if SCAN_FLOP.match(cell) and pin == "SCD":
                stops.append((instance, pin, parity))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((net_of[(instance, "X")], parity))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((net_of[(instance, "Y")], parity ^ 1))
    return stops


def trace(index, cells, nets, net_of, port_net):
    """(members, parity) of chain index"""
    members = []
    parity = 0
    net = port_net[f"scan_in[{index}]"]
    while True:
        stops = next_stop(net, nets, cells, net_of)
        if len(stops) != 1:
            found = ", ".join(f"{instance} {pin}" for instance, pin, _ in stops) or "nothing"
            raise ValueError(f"chain {index} after {len(members)} flops reaches {found}")
        instance, pin, inverted = stops[0]
        parity ^= inverted
        if instance == "PIN":
            if pin != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends at {pin}")
            return members, parity
        if instance in members or len(members) > len(cells):
            raise ValueError(f"chain {index} loops at {instance}")
        members.append(instance)
        net = net_of.get((instance, "Q"))
        if net is None:
            raise ValueError(f"chain {index}: {instance} Q is not connected")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitch step")
    parser.add_argument("--table", required=True, help="chain, flops and inversion for the testbench")
    parser.add_argument("--members", required=True, help="flops of each chain in shift order")
    args = parser.parse_args()

    try:
        cells, nets = read_def(args.def_path)
        report = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 2

    net_of = {}
    port_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            else:
                net_of[(instance, pin)] = net

    chain_count = len([port for port in port_net if PORT.match(port) and port.startswith("scan_in")])
    failures = []
    if chain_count == 0:
        failures.append("the DEF has no scan_in port")
    if len(report) != chain_count:
        failures.append(f"{chain_count} scan_in ports, {len(report)} chains in the report")

    chains = []
    for index in range(chain_count):
        try:
            chains.append(trace(index, cells, nets, net_of, port_net))
        except (KeyError, ValueError) as error:
            failures.append(str(error))
            chains.append(([], 0))

    # Report against trace
    for index, clock, flops, head, tail in report:
        if index >= chain_count:
            continue
        members = chains[index][0]
        if not members:
            continue
        if len(members) != flops:
            failures.append(f"chain {index}: {len(members)} flops traced, {flops} reported")
        if members[0] != head or members[-1] != tail:
            failures.append(f"chain {index}: traced {members[0]} to {members[-1]}, reported {head} to {tail}")

    # Every scan flop in exactly one chain
    chained = defaultdict(int)
    for members, _ in chains:
        for instance in members:
            chained[instance] += 1
    flops = [instance for instance, cell in cells.items() if SCAN_FLOP.match(cell)]
    unchained = [instance for instance in flops if chained[instance] == 0]
    if unchained:
        failures.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    repeated = [instance for instance, count in chained.items() if count > 1]
    if repeated:
        failures.append(f"{len(repeated)} flops in several chains, such as {repeated[0]}")

    with open(args.table, "w", encoding="utf-8") as table:
        for index, (members, parity) in enumerate(chains):
            table.write(f"{index} {len(members)} {parity}\n")
    with open(args.members, "w", encoding="utf-8") as listing:
        for index, (members, _) in enumerate(chains):
            for position, instance in enumerate(members):
                listing.write(f"{index} {position} {instance}\n")

    print(f"scan_chains: {chain_count} chains, {sum(len(m) for m, _ in chains)} of {len(flops)} scan flops")
    for failure in failures:
        print(f"scan_chains: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
