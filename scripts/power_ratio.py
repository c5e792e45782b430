#!/usr/bin/env python3
# ============================================================================
# power_ratio.py  Virus against sustained workload cell power
# ============================================================================

import argparse
import json
import re
import sys

RATIO = 1.4
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"power_ratio: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Reports
# ============================================================================

def from_report_power(text, path):
    """Total cell power in mW from the Total row of report_power."""
    if not re.search(r"^\s*Group\s+Internal\s+Switching\s+Leakage\s+Total", text, re.M):
        return None
    rows = re.findall(rf"^Total\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})(?:\s+{NUMBER}%)?\s*$",
                      text, re.M)
    if len(rows) != 1:
        fail(f"{path} has {len(rows)} Total rows in its power table")
    internal, switching, leakage, total = (float(value) for value in rows[0])
    if abs(internal + switching + leakage - total) > 0.01 * abs(total) + 1e-12:
        fail(f"{path} Total row does not add up")
    return total * 1e3


def from_signoff_json(text, path):
    """Cell power in mW from a saved report.json of a power run."""
    try:
        report = json.loads(text)
    except json.JSONDecodeError:
        return None
    figures = report.get("figures", {}) if isinstance(report, dict) else {}
    value = figures.get("power_mw")
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        fail(f"{path} holds no power_mw figure")
    return float(value) - float(figures.get("pad_power_mw", 0.0) or 0.0)


def cell_power(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for reader in (from_signoff_json, from_report_power):
        power = reader(text, path)
        if power is not None:
            if power <= 0.0:
                fail(f"{path} gives {power} mW")
            return power
    fail(f"{path} is neither a report_power table nor a power report.json")


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(usage="power_ratio.py VIRUS_REPORT SUSTAINED_REPORT")
    parser.add_argument("virus")
    parser.add_argument("sustained")
    options = parser.parse_args()

    virus = cell_power(options.virus)
    sustained = cell_power(options.sustained)
    ratio = virus / sustained
    print(f"power_ratio: virus     {virus:10.3f} mW  {options.virus}")
    print(f"power_ratio: sustained {sustained:10.3f} mW  {options.sustained}")
    print(f"power_ratio: ratio     {ratio:10.3f}     (at least {RATIO})")
    if ratio < RATIO:
        fail(f"virus draws {ratio:.3f} times the sustained power, below {RATIO}")
    print("power_ratio: PASS")


if __name__ == "__main__":
    main()
