#!/usr/bin/env python3
# ============================================================================
# def_moved_trunk.py  Layout with one clock trunk buffer moved by a site
# ============================================================================
#
# python3 tests/cases/def_moved_trunk.py IN.def OUT.def

import re
import sys

source, target = sys.argv[1:3]
pattern = re.compile(r"^(\s*- clk_trunk_\S+ \S+ \+ \w+ \( )(\d+)( \d+ \) .*)$")
moved = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        match = None if moved else pattern.match(line)
        if match:
            line = "%s%d%s\n" % (match.group(1), int(match.group(2)) + 480, match.group(3))
            moved = True
        writer.write(line)
if not moved:
    sys.exit("def_moved_trunk: no clock trunk buffer found")
