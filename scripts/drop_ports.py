#!/usr/bin/env python3
# ============================================================================
# drop_ports.py  Turn named top-level outputs into internal wires
# ============================================================================
"""Usage: drop_ports.py NETLIST.v TOP OUT.v PORT [PORT ...]

The equivalence reference leaves out the scan outputs, which the RTL drives
with constants, so a copy of the netlist must leave them out too. The named
ports keep their drivers as internal wires.
"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    source, top, target, *ports = sys.argv[1:]
    text = open(source).read()

    # Top module
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("drop_ports: no module %s in %s" % (top, source))
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit("drop_ports: module %s has no end" % top)
    module = text[start.start():end]

    # Port list and declarations
    header_end = module.find(");")
    header = module[:header_end]
    body = module[header_end:]
    for port in ports:
        pattern = r"\b%s\b\s*,?" % re.escape(port)
        header, found = re.subn(pattern, "", header, count=1)
        if not found:
            sys.exit("drop_ports: %s is no port of %s" % (port, top))
        body, declared = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                                 r"wire\1%s;" % port, body, count=1)
        if not declared:
            sys.exit("drop_ports: no output declaration of %s" % port)
    header = re.sub(r",\s*\)?\s*$", "", header.rstrip())

    open(target, "w").write(text[:start.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
