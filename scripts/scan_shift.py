#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Trace and flush the scan chains of a netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp(q)?_\d+$")
PASS_THROUGH = {
    "buf": ("A", "X", 0),
    "dlygate": ("A", "X", 0),
    "inv": ("A", "Y", 1),
}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests/scan/twfd_scan_shift_tb.sv")
SIM = os.path.join(ROOT, "tools/sim.sh")
WINDOW = 256


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def pass_through(cell):
    for prefix, pins in PASS_THROUGH.items():
        if re.match(rf"sg13g2_{prefix}\w*_\d+$", cell):
            return pins
    return None


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not re.search(r"^\s*module\s+twfd\b", text, re.M):
        fail(f"{path} holds no module twfd")

    instances = {}
    loads = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # Assigned ports are aliases of the net behind them.
    aliases = {}
    for left, right in ASSIGN.findall(text):
        aliases[right] = aliases.get(right, []) + [left]
    return instances, loads, aliases


def next_stage(net, parity, instances, loads, aliases):
    """Scan inputs and port names reached from a net through buffers."""
    reached = []
    ports = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        current, odd = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        ports += [(port, odd) for port in aliases.get(current, [])]
        ports.append((current, odd))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                reached.append((name, odd))
            stage = pass_through(cell)
            if stage and pin == stage[0] and stage[1] in pins:
                pending.append((pins[stage[1]], odd ^ stage[2]))
    return reached, ports


def trace(chain, instances, loads, aliases):
    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    if port_in not in loads:
        return None, 0, f"{port_in} drives nothing"

    members = []
    net, parity = port_in, 0
    while True:
        reached, ports = next_stage(net, parity, instances, loads, aliases)
        ends = [odd for port, odd in ports if port == port_out]
        if len(reached) > 1:
            return members, parity, f"forks after {len(members)} flops to {len(reached)} scan inputs"
        if not reached:
            if ends:
                return members, ends[0], ""
            return members, parity, f"ends after {len(members)} flops at net {net}"
        name, parity = reached[0]
        if name in members:
            return members, parity, f"loops at {name}"
        members.append(name)
        pins = instances[name][1]
        net = pins.get("Q") or pins.get("Q_N")
        if net is None:
            return members, parity, f"{name} has no output connected"
        if "Q" not in pins:
            parity ^= 1


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        usage="scan_shift.py NETLIST OUT_DIR [--chains N] [--trace-only]")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--trace-only", action="store_true")
    options = parser.parse_args()

    instances, loads, aliases = read_netlist(options.netlist)
    flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    if not flops:
        fail(f"no scan flops in {options.netlist}")

    # Structure
    failures = []
    lengths = {}
    chained = set()
    for chain in range(options.chains):
        members, parity, problem = trace(chain, instances, loads, aliases)
        chained.update(members or [])
        if problem:
            failures.append(f"chain {chain} {problem}")
            continue
        lengths[chain] = (len(members), parity)
        print(f"scan_shift: chain {chain} traced {len(members)} flops"
              + (", inverting" if parity else ""))
    unchained = len(flops) - len(chained)
    print(f"scan_shift: {len(flops)} scan flops, {unchained} on no chain")
    if unchained:
        failures.append(f"{unchained} scan flops on no chain")

    if lengths:
        spread = max(length for length, _ in lengths.values()) - min(length for length, _ in lengths.values())
        if spread > 1:
            failures.append(f"chains differ by {spread} flops")

    # Flush
    if not options.trace_only:
        os.makedirs(options.out_dir, exist_ok=True)
        file_list = os.path.join(options.out_dir, "scan_shift.f")
        log = os.path.join(options.out_dir, "scan_shift.log")
        with open(file_list, "w") as handle:
            handle.write(f"{os.path.abspath(options.netlist)}\n{BENCH}\n")
        longest = max([length for length, _ in lengths.values()] + [len(flops) // options.chains]) + 64
        cycles = longest + WINDOW
        result = subprocess.run(
            [SIM, "twfd_scan_shift_tb", file_list, log,
             f"+cycles={cycles}", f"+longest={longest}"],
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        measured = {}
        for line in open(log) if os.path.exists(log) else []:
            found = re.match(r"SCAN chain (\d+) (length (\d+)( inverted)?|broken.*)$", line.strip())
            if found:
                chain = int(found.group(1))
                if found.group(3):
                    measured[chain] = (int(found.group(3)), 1 if found.group(4) else 0)
                else:
                    failures.append(f"chain {chain} {found.group(2)} in simulation")
        if result.returncode != 0 and not measured:
            print(result.stdout.rstrip())
            failures.append("simulation did not finish")
        for chain in range(options.chains):
            if chain not in measured:
                if not any(failure.startswith(f"chain {chain} ") for failure in failures):
                    failures.append(f"chain {chain} has no result in {log}")
                continue
            print(f"scan_shift: chain {chain} shifted through {measured[chain][0]} flops"
                  + (", inverted" if measured[chain][1] else ""))
            if chain in lengths and measured[chain] != lengths[chain]:
                failures.append(f"chain {chain} shifts through {measured[chain][0]} flops"
                                f" but holds {lengths[chain][0]}")
        if result.returncode != 0 and not failures:
            failures.append(f"simulation failed, see {log}")

    for failure in failures:
        print(f"scan_shift: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"scan_shift: PASS {options.chains} chains of "
          + ", ".join(str(lengths[chain][0]) for chain in sorted(lengths)) + " flops")


if __name__ == "__main__":
    main()
