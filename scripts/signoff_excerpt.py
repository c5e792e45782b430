#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py  Short excerpt of a sign-off run from its report.json
# ============================================================================
#
# python3 scripts/signoff_excerpt.py REPORT.json TITLE > EXCERPT.txt
#
# Writes each check's verdict, item count and time, its notes and a few of
# its items, the main figures and the verdict, in the layout of the sign-off
# command's own output. Used where a run's console output was not kept
# whole.

import json
import sys
path, title = sys.argv[1], sys.argv[2]
r = json.load(open(path))
out = ["# Excerpt of %s (written by scripts/signoff_excerpt.py from the run's report.json: each check's verdict, item count and time, its notes and a few items; cut at 240 characters; the notes on scan inputs and the mutant survivors are left out)" % title]
order = sorted(r['checks'].items(), key=lambda kv: (kv[1].get('status') != 'n/a', kv[1].get('seconds', 0)))
passed = []; na = []; failed = []
show_items = {'slack': ['setup/func/slow_1p08V_125C', 'hold/func/fast_1p32V_m40C'], 'clocks': ['slew/func/typ_1p20V_25C'],
              'ir': ['drop/VDD', 'drop/VSS'], 'drc': None, 'power': None}
for name, c in order:
    st = c.get('status')
    items = c.get('items', [])
    if st == 'n/a':
        out.append("N/A   %-12s %s" % (name, "; ".join(c.get('notes', []))[:200]))
        na.append(name)
        continue
    npass = sum(1 for i in items if i.get('status') == 'pass')
    tag = {'pass': 'PASS', 'fail': 'FAIL'}.get(st, st.upper())
    (passed if st == 'pass' else failed).append(name)
    out.append(("%-5s %-12s %d of %d items passed, %.0f s" % (tag, name, npass, len(items), c.get('seconds', 0)))[:240])
    for item in items:
        if item.get('status') != 'pass' or (name in show_items and (show_items[name] is None or item['name'] in show_items[name])):
            out.append(("        %s/%s: %s" % (item.get('status'), item['name'], item.get('text', '')))[:240])
    for note in c.get('notes', []):
        if 'is taken as 0, so paths along the scan chains' in note or 'surviv' in note:
            continue
        out.append(("        note: " + note)[:240])
figs = r.get('figures', {})
keys = ['setup_slack_ns', 'hold_slack_ns', 'power_mw', 'ir_drop_pct', 'placed_cells', 'synth_cells', 'clock_skew_ns', 'clock_slew_ps', 'mutants_percent', 'control_mutants_percent']
out.append("figures: " + " ".join("%s=%s" % (k, figs[k]) for k in keys if k in figs))
verdict = "SIGNOFF %s twfd: %d passed" % (r['verdict'], len(passed))
if failed:
    verdict += "; failed: " + ", ".join(failed)
if na:
    verdict += "; not applicable: " + ", ".join(sorted(na))
out.append(verdict)
print("\n".join(out))
