#!/usr/bin/env python3
# ============================================================================
# check_layout.py  Routed layout checks against the pending list
# ============================================================================

import fnmatch
import pathlib
import re
import sys

DESIGN = "twfd"


def read_pending(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def pending(keys, check, item):
    full = "%s:%s:%s" % (DESIGN, check, item)
    for key in keys:
        if fnmatch.fnmatchcase(full, key) or key in ("%s:%s" % (DESIGN, check), "*:%s" % check):
            return key
    return None


def main():
    report_dir = pathlib.Path(sys.argv[1])
    keys = read_pending(pathlib.Path(sys.argv[2]))
    failures = []

    # Layout faults, which no pending row covers
    counts = {}
    for line in (report_dir / "final_checks.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    for name in ("unrouted_nets", "floating_supply", "placement_fault", "wiring_faults"):
        if counts.get(name, 0):
            failures.append("%s %d" % (name, counts[name]))

    markers = counts.get("router_markers", 0)
    if markers:
        key = pending(keys, "routing", "rules/*")
        print("router markers %d%s" % (markers, " (pending %s)" % key if key else ""))
        if not key:
            failures.append("router_markers %d" % markers)

    # Endpoints without a constraint. The timer writes "There is 1
    # unconstrained endpoint." or "There are N unconstrained endpoints.",
    # then one pin a line; a warning of any other form fails.
    count = 0
    listed = 0
    for line in (report_dir / "final_unconstrained.txt").read_text().splitlines():
        text = line.strip()
        if not text:
            continue
        match = re.fullmatch(r"(?:Warning: )?There (?:is|are) (\d+) unconstrained endpoints?\.", text)
        if match:
            count += int(match.group(1))
        elif re.match(r"(?i)(warning|error)\b", text):
            failures.append("unread line of final_unconstrained.txt: %s" % text)
        else:
            listed += 1
    if listed > count:
        failures.append("%d endpoints listed against a count of %d" % (listed, count))
    if count:
        key = pending(keys, "constrained", "unconstrained")
        print("unconstrained endpoints %d%s" % (count, " (pending %s)" % key if key else ""))
        if not key:
            failures.append("unconstrained_endpoints %d" % count)

    # Slack by mode and corner: setup at every scene, hold at every scene
    for line in (report_dir / "final_summary.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or "_" not in fields[0] or fields[0] == "scene":
            continue
        mode, corner = fields[0].rsplit("_", 1)
        setup_wns, hold_wns = float(fields[1]), float(fields[3])
        for kind, wns in (("setup", setup_wns), ("hold", hold_wns)):
            if wns >= 0:
                continue
            item = "%s/%s/%s" % (kind, mode, corner)
            key = pending(keys, "slack", item)
            print("%s %.3f ns%s" % (item, wns, " (pending %s)" % key if key else ""))
            if not key:
                failures.append("%s %.3f" % (item, wns))

    for failure in failures:
        print("FAIL " + failure)
    print("check_layout: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
