#!/usr/bin/env python3
# ============================================================================
# clock_idle_power.py  Clock power spent above idle clock gates
# ============================================================================
#
# python3 scripts/clock_idle_power.py NETLIST ACTIVITY INSTANCES [--out TABLE]
#
# NETLIST is the final netlist, ACTIVITY the pin activity of a power run
# (activity/activity.tcl) and INSTANCES its power by instance
# (power/instances.tsv). A clock gate is idle when its output toggles at
# under a tenth of the clock's rate.

import argparse
import csv
import re
import sys
from collections import defaultdict

CLOCK_PREFIXES = ("clkbuf", "clk_trunk", "clk_tree", "clk_group", "clk_leaf", "clkload", "clk_link_port",
                  "u_link_clock_mux")
IDLE_SHARE = 0.1


def fail(message):
    print(f"clock_idle_power: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Inputs
# ============================================================================

def read_netlist(path):
    cells = {}
    pins = {}
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            connections[pin] = net.strip().lstrip("\\")
        cells[name] = cell
        pins[name] = connections
    if not cells:
        fail(f"no instances read from {path}")
    return cells, pins


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            name = re.sub(r"\\([][$\\])", r"\1", match.group(1))
            rates[name] = float(match.group(2))
    if "clk_core" not in rates:
        fail(f"no clk_core activity in {path}")
    return rates


def read_power(path):
    power = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header[:1] != ["instance"] or "total_w" not in header:
            fail(f"unexpected header in {path}: {header}")
        column = header.index("total_w")
        for row in reader:
            power[row[0]] = float(row[column])
    return power


# ============================================================================
# Clock network
# ============================================================================

def is_gate(cell):
    return "lgcp" in cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("instances")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    cells, pins = read_netlist(arguments.netlist)
    rates = read_activity(arguments.activity)
    power = read_power(arguments.instances)
    clock_rate = rates["clk_core"]

    # Output net of every clock buffer and gate, and the clock loads of each net
    output = {}
    for name, cell in cells.items():
        if is_gate(cell):
            output[name] = pins[name].get("GCLK")
        elif name.startswith(CLOCK_PREFIXES) and "X" in pins[name]:
            output[name] = pins[name]["X"]
    loads = defaultdict(list)
    for name, cell in cells.items():
        for pin in ("A", "A0", "A1", "CLK", "A_CLK", "A_BIST_CLK"):
            net = pins[name].get(pin)
            if net is not None and (pin != "A" or name in output):
                loads[net].append(name)

    gates = [name for name, cell in cells.items() if is_gate(cell)]
    if not gates:
        fail("no clock gates in the netlist")
    missing = [name for name in gates if f"{name}.GCLK" not in rates]
    if missing:
        fail(f"{len(missing)} clock gates without output activity, first {missing[0]}")
    idle = {name for name in gates if rates[f"{name}.GCLK"] < IDLE_SHARE * clock_rate}

    # Sinks below each clock cell: (live, behind an idle gate)
    memo = {}

    def sinks(name):
        if name in memo:
            return memo[name]
        if is_gate(cells[name]):
            count = len(loads.get(output[name], []))
            result = (0, count) if name in idle else (count, 0)
        elif name in output:
            live = behind = 0
            for load in loads.get(output[name], []):
                load_live, load_behind = sinks(load)
                live += load_live
                behind += load_behind
            result = (live, behind)
        else:
            result = (1, 0)
        memo[name] = result
        return result

    sys.setrecursionlimit(10000)
    buffers = [name for name in output if not is_gate(cells[name])]
    unread = [name for name in list(buffers) + gates if name not in power]
    if unread:
        fail(f"{len(unread)} clock cells without power, first {unread[0]}")

    total_buffers = sum(power[name] for name in buffers)
    above_idle = [name for name in buffers if sinks(name)[0] == 0 and sinks(name)[1] > 0]
    above_idle_power = sum(power[name] for name in above_idle)
    idle_gate_power = sum(power[name] for name in idle)
    share_power = 0.0
    for name in buffers:
        live, behind = sinks(name)
        if live + behind:
            share_power += power[name] * behind / (live + behind)

    rows = [
        ("Clock buffers and inverters", len(buffers), total_buffers),
        ("  of which only above idle gates", len(above_idle), above_idle_power),
        ("  share of sinks behind idle gates", len(buffers), share_power),
        ("Clock gates", len(gates), sum(power[name] for name in gates)),
        ("  of which idle", len(idle), idle_gate_power),
    ]
    lines = [f"{'Group':40s} {'Cells':>7s} {'Power (mW)':>11s}"]
    for label, count, watts in rows:
        lines.append(f"{label:40s} {count:7d} {watts * 1e3:11.2f}")
    lines.append(f"Saving of a tree gated above its leaf gates: about {(above_idle_power + idle_gate_power) * 1e3:.2f} mW, "
                 f"at most {(share_power + idle_gate_power) * 1e3:.2f} mW")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
