import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: report_figure.py REPORT FIGURE")
with open(sys.argv[1]) as report:
    figures = json.load(report)["figures"]
value = figures.get(sys.argv[2])
if not isinstance(value, (int, float)):
    sys.exit(f"{sys.argv[1]} has no figure {sys.argv[2]}")
print(value)
