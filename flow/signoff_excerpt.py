"""Summary of a signoff report.json for runs/reports: one line per check, its notes and failing items, the figures line and the verdict.

Usage: python3 flow/signoff_excerpt.py build/signoff/LEVEL/report.json "# header line" > runs/reports/NN_LEVEL_signoff.txt
"""
import json, sys
path, head = sys.argv[1], sys.argv[2]
d = json.load(open(path))
out = [head]
for name, c in d['checks'].items():
    items = c.get('items', [])
    passed = sum(1 for i in items if i['status'] == 'pass')
    out.append(f"{c['status'].upper():5} {name:12} {passed} of {len(items)} items passed")
    for i in items:
        if i['status'] not in ('pass',):
            out.append(f"        {i['status']} {i['name']}: {i['text']}")
    for n in c.get('notes', []):
        out.append(f"        note: {n}")
f = d['figures']
out.append('figures: ' + ' '.join(f"{k}={f[k]:g}" for k in ('synth_cells','die_area_um2','cell_area_um2','power_mw','setup_slack_ns','hold_slack_ns','lines_percent') if k in f))
out.append(f"verdict {d['verdict']} {d['name']} release={d['release']}")
print('\n'.join(out))
