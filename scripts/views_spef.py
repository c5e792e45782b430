#!/usr/bin/env python3
# ============================================================================
# views_spef.py  Net names of a SPEF renamed to the hand-off netlist
# ============================================================================
#
# python3 scripts/views_spef.py RENAMES.txt IN.spef OUT.spef

import re
import sys


# The database escapes brackets of flat names only. The SPEF escapes the
# dots and dollar signs too, and keeps a port's bus brackets bare.
def spef_name(name):
    return re.sub(r"(?<!\\)([.$])", r"\\\1", name)


def main():
    rename_path, in_path, out_path = sys.argv[1:4]
    renames = {}
    with open(rename_path) as channel:
        for line in channel:
            old, new = line.split()
            renames[spef_name(old)] = spef_name(new)

    # Nets are named once, in the name map. The rest of the file uses the
    # map's indices, and ports keep their names.
    done = 0
    section = ""
    with open(in_path) as source, open(out_path, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = ""
            elif section == "map":
                words = line.split()
                if len(words) == 2 and words[1] in renames:
                    line = f"{words[0]} {renames[words[1]]}\n"
                    done += 1
            target.write(line)
    if done != len(renames):
        sys.exit(f"views_spef: renamed {done} of {len(renames)} nets in {in_path}")
    print(f"views_spef: {out_path}, {done} nets renamed")


if __name__ == "__main__":
    main()
