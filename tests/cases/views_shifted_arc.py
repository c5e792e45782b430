#!/usr/bin/env python3
# ============================================================================
# views_shifted_arc.py  Setup arc of s_in_valid 0.2 ns later
# ============================================================================
#
# python3 tests/cases/views_shifted_arc.py IN.lib OUT.lib

import re
import sys

PIN = "s_in_valid"
TIMING_TYPE = "setup_rising"
SHIFT = 0.2


def shift_values(match):
    numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                     lambda number: f"{float(number.group(0)) + SHIFT:.5f}", match.group(1))
    return f"values({numbers})"


def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    sys.exit("views_shifted_arc: unbalanced braces")


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    # Timing group of the pin with the arc's type
    pin_start = text.index(f'pin("{PIN}")')
    pin_end = block_end(text, pin_start)
    group_start = text.find("timing()", pin_start, pin_end)
    while group_start >= 0:
        group_end = block_end(text, group_start)
        group = text[group_start:group_end]
        if f"timing_type : {TIMING_TYPE};" in group:
            group = re.sub(r"values\(([^)]*)\)", shift_values, group, flags=re.S)
            with open(target, "w") as channel:
                channel.write(text[:group_start] + group + text[group_end:])
            return
        group_start = text.find("timing()", group_end, pin_end)
    sys.exit(f"views_shifted_arc: no {TIMING_TYPE} arc at {PIN}")


if __name__ == "__main__":
    main()
