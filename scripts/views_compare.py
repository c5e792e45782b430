#!/usr/bin/env python3
# ============================================================================
# views_compare.py  Timing models and constraints against the block
# ============================================================================
#
# python3 scripts/views_compare.py --work DIR --out TABLE.rst --corners slow fast
# python3 scripts/views_compare.py --ports BLOCK.txt MODEL.txt

import argparse
import math
import re
import sys

# A model arc may differ from the block by the rounding of its tables and
# by the interpolation between their points.
PORT_LIMIT = 0.010
# Constraints written out and read back must give the project's slack.
# A budget against a register's clock pin also earns the reconvergence
# credit of the clock path that the register shares with the launching
# one, which a plain number cannot carry. The hand-off constraints may be
# pessimistic by that credit, which is at most the spread between the early
# and the late arrival at the reference register, and are never optimistic.
SDC_LIMIT = 0.002

EDGES = [
    ("West", re.compile(r"^s_in_")),
    ("North", re.compile(r"^lnk_")),
    ("East", re.compile(r"^(trip|evt_)")),
    ("South", re.compile(r"^(ts_in|scan_|bist_|test_mode)")),
]
CHECKS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock to output, late",
    ("output", "min"): "clock to output, early",
}


def edge_of(port):
    for name, pattern in EDGES:
        if pattern.match(port):
            return name
    return "Other"


def read_ports(path):
    ports = {}
    with open(path) as channel:
        for line in channel:
            name, direction, clock, setup, hold = line.split()
            ports[name] = (direction, clock, float(setup), float(hold))
    return ports


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(row))).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return "none" if math.isinf(value) else f"{value:.3f}"


# ============================================================================
# Port arcs
# ============================================================================

def compare_ports(block_path, model_path, corner):
    block = read_ports(block_path)
    model = read_ports(model_path)
    faults = []
    groups = {}
    for port in sorted(block):
        if port not in model:
            faults.append(f"{corner}: {port} is not in the model")
            continue
        direction, clock, *block_slacks = block[port]
        model_slacks = model[port][2:]
        for index, side in enumerate(("max", "min")):
            block_slack = block_slacks[index]
            model_slack = model_slacks[index]
            if math.isinf(block_slack) and math.isinf(model_slack):
                continue
            if math.isinf(block_slack) != math.isinf(model_slack):
                faults.append(f"{corner}: {port} {CHECKS[(direction, side)]} is timed on one side only "
                              f"(block {number(block_slack)}, model {number(model_slack)})")
                continue
            difference = model_slack - block_slack
            key = (edge_of(port), clock, CHECKS[(direction, side)])
            group = groups.setdefault(key, {"count": 0, "block": math.inf, "model": math.inf,
                                            "difference": 0.0, "port": ""})
            group["count"] += 1
            group["block"] = min(group["block"], block_slack)
            group["model"] = min(group["model"], model_slack)
            if abs(difference) >= abs(group["difference"]):
                group["difference"] = difference
                group["port"] = port
            if abs(difference) > PORT_LIMIT:
                faults.append(f"{corner}: {port} {CHECKS[(direction, side)]} differs by "
                              f"{difference:+.3f} ns (block {block_slack:.3f}, model {model_slack:.3f})")
    rows = []
    order = [name for name, _ in EDGES] + ["Other"]
    for key in sorted(groups, key=lambda key: (order.index(key[0]), key[1], key[2])):
        group = groups[key]
        rows.append([corner, key[0], key[1], key[2], group["count"], number(group["block"]),
                     number(group["model"]), f"{group['difference']:+.3f}", group["port"]])
    return rows, faults


# ============================================================================
# Constraints read back
# ============================================================================

def read_slacks(path):
    slacks = {}
    with open(path) as channel:
        for line in channel:
            mode, side, overall, ports = line.split()
            slacks[(mode, side)] = (float(overall), float(ports))
    return slacks


# Messages of the timer between the markers around each read_sdc
def read_messages(path):
    messages = []
    reading = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("views_readback: reading"):
                reading = True
            elif line.startswith("views_readback: read "):
                reading = False
            elif reading and re.match(r"\[(WARNING|ERROR)", line):
                messages.append(line.strip())
    return messages


# Largest early to late spread at the reference registers of a mode
def read_credit(path):
    spread = 0.0
    with open(path) as channel:
        for line in channel:
            clock, pin, early, late = line.split()
            spread = max(spread, float(late) - float(early))
    return spread


def compare_sdc(work, corner):
    project = read_slacks(f"{work}/slacks_{corner}.txt")
    readback = read_slacks(f"{work}/readback_{corner}.txt")
    faults = [f"{corner}: {message}" for message in read_messages(f"{work}/readback_{corner}.log")]
    rows = []
    for key in project:
        if key not in readback:
            faults.append(f"{corner}: {key[0]} {key[1]} not read back")
            continue
        mode, side = key
        check = "setup" if side == "max" else "hold"
        credit = read_credit(f"{work}/arrivals_{mode}_{corner}.txt")
        for index, paths in enumerate(("all", "ports")):
            difference = readback[key][index] - project[key][index]
            rows.append([corner, mode, check, paths, f"{project[key][index]:.3f}",
                         f"{readback[key][index]:.3f}", f"{difference:+.3f}", f"{credit:.3f}"])
            if difference > SDC_LIMIT or difference < -credit - SDC_LIMIT:
                faults.append(f"{corner}: {mode} {check} over {paths} paths differs by {difference:+.3f} ns")
    return rows, faults


# ============================================================================
# Report
# ============================================================================

PORT_HEADER = ["Corner", "Edge", "Clock", "Check", "Ports", "Block (ns)", "Model (ns)",
               "Largest difference (ns)", "At port"]
SDC_HEADER = ["Corner", "Mode", "Check", "Paths", "Project SDC (ns)", "Hand-off SDC (ns)", "Difference (ns)",
              "Largest credit (ns)"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work")
    parser.add_argument("--out")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--ports", nargs=2, metavar=("BLOCK", "MODEL"))
    arguments = parser.parse_args()

    if arguments.ports:
        rows, faults = compare_ports(*arguments.ports, "-")
        lines = table(PORT_HEADER, rows)
    else:
        port_rows, sdc_rows, faults = [], [], []
        for corner in arguments.corners:
            work = arguments.work
            rows, found = compare_ports(f"{work}/ports_block_{corner}.txt",
                                        f"{work}/ports_model_{corner}.txt", corner)
            port_rows += rows
            faults += found
            rows, found = compare_sdc(work, corner)
            sdc_rows += rows
            faults += found
        lines = ["Worst slack at the ports, model minus block:", ""] + table(PORT_HEADER, port_rows)
        lines += ["", "Worst slack by mode, hand-off SDC against the project SDC:", ""]
        lines += table(SDC_HEADER, sdc_rows)
        with open(arguments.out, "w") as channel:
            channel.write("\n".join(lines) + "\n")

    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"views_compare: FAIL, {len(faults)} differences over the limits")
        sys.exit(1)
    print("views_compare: PASS")


if __name__ == "__main__":
    main()
