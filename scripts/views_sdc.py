#!/usr/bin/env python3
# ============================================================================
# views_sdc.py  Port budgets of a written SDC as plain numbers
# ============================================================================
#
# python3 scripts/views_sdc.py RAW.sdc ARRIVALS.txt MODE CORNER OUT.sdc

import re
import sys

BUDGET = re.compile(
    r"^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)"
    r"( -add_delay)? -reference_pin \[get_pins \{([^}]+)\}\] (.*)$")


def read_arrivals(path):
    arrivals = {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if len(words) == 4:
                clock, pin, early, late = words
                arrivals[(clock, pin)] = (float(early), float(late))
    return arrivals


# A budget against a register's clock pin becomes a budget against the clock
# port. An input launches on the late arrival for setup and the early one
# for hold. An output is captured the other way round.
def resolve(delay, direction, side, early, late):
    if direction == "input":
        return delay + (late if side == "max" else early)
    return delay - (early if side == "max" else late)


def main():
    raw_path, arrival_path, mode, corner, out_path = sys.argv[1:6]
    arrivals = read_arrivals(arrival_path)

    # Budgets
    body = []
    used = {}
    resolved = 0
    with open(raw_path) as channel:
        for line in channel:
            line = line.rstrip("\n")
            match = BUDGET.match(line)
            if match:
                command, direction, delay, clock, side, add, pin, ports = match.groups()
                if (clock, pin) not in arrivals:
                    sys.exit(f"views_sdc: no arrival for {clock} at {pin}")
                early, late = arrivals[(clock, pin)]
                used[clock] = (early, late)
                value = resolve(float(delay), direction, side, early, late)
                line = f"{command} {value:.4f} -clock [get_clocks {{{clock}}}] -{side}{add or ''} {ports}"
                resolved += 1
            body.append(line)

    # Nothing may lead back to the machine that wrote the file
    text = "\n".join(body)
    for word in ("-reference_pin", "/opt/", "source "):
        if word in text:
            sys.exit(f"views_sdc: {out_path} still holds '{word}'")

    # Header
    name = out_path.rsplit("/", 1)[-1]
    rule = "# " + "=" * 76
    header = [rule, f"# {name}  twfd constraints, {mode} mode, {corner} corner", rule, ""]
    if used:
        header.append("# Port budgets count from the clock arrival at the register nearest")
        header.append(f"# the mean, which at the {corner} corner is (ns, early and late):")
        for clock, (early, late) in sorted(used.items()):
            header.append(f"#   {clock:<10} {early:8.4f} {late:8.4f}")
        header.append("")
    with open(out_path, "w") as channel:
        channel.write("\n".join(header + body) + "\n")
    print(f"views_sdc: {name}, {resolved} budgets resolved")


if __name__ == "__main__":
    main()
