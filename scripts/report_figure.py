import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: report_figure.py REPORT FIGURE")
try:
    with open(sys.argv[1]) as report:
        value = json.load(report)["figures"].get(sys.argv[2])
except (OSError, ValueError, KeyError) as fault:
    sys.exit(f"report_figure: {sys.argv[1]}: {fault}")
if not isinstance(value, (int, float)):
    sys.exit(f"report_figure: {sys.argv[1]} has no figure {sys.argv[2]}")
print(value)
