#!/usr/bin/env python3
# ============================================================================
# power_groups.py  Cell power of a power run by group
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
from collections import deque

GROUPS = ("clock", "register", "combinational", "macro")
TOLERANCE = 0.005
CLOCK_CELLS = re.compile(r"^sg13g2_s?lgcp")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkinv|clkload|cts_|clk_tree_|clk_group_|clk_leaf_|clk_link_port)|clk_trunk|clock_mux")
SEQUENTIAL_CELLS = re.compile(r"^sg13g2_(s?df|dl[hl])")
MACRO_CELLS = re.compile(r"^RM_IHPSG13_")


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Run folder
# ============================================================================

def figure(report, name):
    """A figure of the power check, else of the whole report."""
    figures = report.get("checks", {}).get("power", {}).get("figures") or report.get("figures", {})
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return float(value) if isinstance(value, (int, float)) else None


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(report, dict) or "power" not in report.get("checks", {}):
        fail(f"{path} has no power check")
    if figure(report, "power_mw") is None:
        fail(f"{path} holds no power_mw figure")
    return report


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    rows = []
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file, delimiter="\t")
            header = next(reader, None)
            if header is None or tuple(header[:6]) != columns:
                fail(f"{path} does not start with the columns {' '.join(columns)}")
            for line, fields in enumerate(reader, start=2):
                try:
                    rows.append((fields[0], fields[1], *(float(value) for value in fields[2:6])))
                except (IndexError, ValueError):
                    fail(f"{path} line {line} is not an instance row")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def liberty_paths(run):
    """Liberty files that the power run read, from its own script."""
    path = os.path.join(run, "power", "power.tcl")
    if not os.path.exists(path):
        return []
    text = open(path).read()
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    return re.findall(r'"([^"]+)"', match.group(1)) if match else []


def clock_ports(run):
    for name in ("mode.sdc", "ports.sdc"):
        path = os.path.join(run, "power", name)
        if os.path.exists(path):
            text = open(path).read()
            ports = re.findall(r"create_clock\b[^\n]*\[get_ports \{?([^\]\}]+)\}?\]", text)
            if ports:
                return {port.strip() for group in ports for port in group.split()}
    return set()


# ============================================================================
# Liberty cells
# ============================================================================

def read_liberty(paths):
    """Per cell: output pins, and its kind (register, clock_gate, macro or logic)."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError:
            continue
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M))
        for match, following in zip(starts, starts[1:] + [None]):
            body = text[match.end():following.start() if following else len(text)]
            outputs = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    outputs.add(pin.group(1))
            if re.search(r"clock_gating_integrated_cell", body):
                kind = "clock_gate"
            elif re.search(r"\b(memory|is_macro_cell)\b", body) or MACRO_CELLS.match(match.group(1)):
                kind = "macro"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
                kind = "register"
            else:
                kind = "logic"
            cells[match.group(1)] = (kind, outputs)
    return cells


def cell_kind(cell, cells):
    if cell in cells:
        return cells[cell][0]
    if MACRO_CELLS.match(cell):
        return "macro"
    if CLOCK_CELLS.match(cell):
        return "clock_gate"
    if SEQUENTIAL_CELLS.match(cell):
        return "register"
    return "logic"


# ============================================================================
# Clock network
# ============================================================================

def name_of(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Instances with their pin-to-net lists, and the assigned net pairs."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(),{}\s]+)\s*\)", match.group(3))
        instances[name_of(match.group(2))] = (match.group(1), [(pin, name_of(net)) for pin, net in pins])
    assigns = [(name_of(left), name_of(right)) for left, right in
               re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M)]
    return instances, assigns


def clock_instances(netlist_path, ports, cells):
    """Buffers, inverters, gates and clock gates reached from the clock ports."""
    instances, assigns = read_netlist(netlist_path)
    loads = {}
    for instance, (cell, pins) in instances.items():
        outputs = cells.get(cell, ("", set()))[1]
        for pin, net in pins:
            if pin not in outputs:
                loads.setdefault(net, []).append(instance)
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)
        aliases.setdefault(left, []).append(right)

    found = set()
    seen = set(ports)
    queue = deque(ports)
    while queue:
        net = queue.popleft()
        for alias in aliases.get(net, []):
            if alias not in seen:
                seen.add(alias)
                queue.append(alias)
        for instance in loads.get(net, []):
            cell, pins = instances[instance]
            if instance in found or cell_kind(cell, cells) in ("register", "macro"):
                continue
            found.add(instance)
            outputs = cells.get(cell, ("", set()))[1]
            for pin, out_net in pins:
                if pin in outputs and out_net not in seen:
                    seen.add(out_net)
                    queue.append(out_net)
    return found


# ============================================================================
# Groups
# ============================================================================

def group_power(rows, cells, clocked):
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for instance, cell, internal, switching, leakage, total in rows:
        kind = cell_kind(cell, cells)
        if kind == "macro":
            group = "macro"
        elif kind == "clock_gate" or instance in clocked:
            group = "clock"
        elif kind == "register":
            group = "register"
        else:
            group = "combinational"
        entry = totals[group]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            entry[index] += value * 1e3
    return totals


def write_rst(path, totals, report_figures, power_mw, label):
    total = sum(entry[4] for entry in totals.values())
    lines = [f".. Cell power by group, {label}", "",
             "=============  ==========  ==========  ==========  ==========  ==========  ==========",
             "Group          Instances   Internal    Switching   Leakage     Total       Report",
             "                           (mW)        (mW)        (mW)        (mW)        (mW)",
             "=============  ==========  ==========  ==========  ==========  ==========  =========="]
    for group in GROUPS:
        count, internal, switching, leakage, power = totals[group]
        reported = report_figures[group]
        reported_text = f"{reported:.2f}" if reported is not None else "--"
        lines.append(f"{group.capitalize():<13}  {count:<10}  {internal:<10.2f}  {switching:<10.2f}  "
                     f"{leakage:<10.4f}  {power:<10.2f}  {reported_text}")
    count = sum(entry[0] for entry in totals.values())
    sums = [sum(entry[index] for entry in totals.values()) for index in (1, 2, 3)]
    lines.append(f"{'Total':<13}  {count:<10}  {sums[0]:<10.2f}  {sums[1]:<10.2f}  "
                 f"{sums[2]:<10.4f}  {total:<10.2f}  {power_mw:.2f}")
    lines.append(lines[2])
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(usage="power_groups.py RUN [--rst FILE] [--json FILE]")
    parser.add_argument("run")
    parser.add_argument("--rst")
    parser.add_argument("--json")
    parser.add_argument("--label", default="")
    options = parser.parse_args()

    report = read_report(options.run)
    rows = read_instances(options.run)
    cells = read_liberty(liberty_paths(options.run))

    # Clock instances
    netlist = os.path.join(options.run, "layout", "final.v")
    ports = clock_ports(options.run)
    if os.path.exists(netlist) and ports:
        clocked = clock_instances(netlist, ports, cells)
        method = f"netlist trace from {' '.join(sorted(ports))}"
    else:
        clocked = {row[0] for row in rows if CLOCK_NAMES.search(row[0])}
        method = "instance names"
    print(f"power_groups: run {options.run}")
    print(f"power_groups: {len(cells)} Liberty cells, clock instances by {method}")

    totals = group_power(rows, cells, clocked)
    power_mw = figure(report, "power_mw") - (figure(report, "pad_power_mw") or 0.0)
    report_figures = {"clock": figure(report, "clock_power_mw"),
                      "register": figure(report, "sequential_power_mw"),
                      "combinational": figure(report, "combinational_power_mw"),
                      "macro": figure(report, "macro_power_mw")}

    # Table
    print(f"power_groups: {'group':<14} {'count':>7} {'internal':>10} {'switching':>10} "
          f"{'leakage':>9} {'total':>10} {'report':>10}")
    for group in GROUPS:
        count, internal, switching, leakage, power = totals[group]
        reported = report_figures[group]
        reported_text = f"{reported:10.3f}" if reported is not None else f"{'--':>10}"
        print(f"power_groups: {group:<14} {count:7d} {internal:10.3f} {switching:10.3f} "
              f"{leakage:9.4f} {power:10.3f} {reported_text}")
    total = sum(entry[4] for entry in totals.values())
    print(f"power_groups: {'total':<14} {sum(entry[0] for entry in totals.values()):7d} "
          f"{sum(entry[1] for entry in totals.values()):10.3f} {sum(entry[2] for entry in totals.values()):10.3f} "
          f"{sum(entry[3] for entry in totals.values()):9.4f} {total:10.3f} {power_mw:10.3f}")

    if options.rst:
        write_rst(options.rst, totals, report_figures, power_mw, options.label or options.run)
    if options.json:
        with open(options.json, "w") as file:
            json.dump({"run": options.run, "power_mw": power_mw, "method": method,
                       "groups": {group: dict(zip(("instances", "internal_mw", "switching_mw", "leakage_mw",
                                                   "total_mw"), totals[group])) for group in GROUPS},
                       "report": report_figures}, file, indent=1)

    # Sum against the report
    error = abs(total - power_mw) / power_mw
    if error > TOLERANCE:
        fail(f"groups add up to {total:.3f} mW, {100 * error:.2f}% off the report's {power_mw:.3f} mW")
    print(f"power_groups: PASS groups add up within {100 * error:.3f}% of power_mw")


if __name__ == "__main__":
    main()
