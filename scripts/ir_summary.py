import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

NETS = {"VDD": "power", "VSS": "ground"}
MODES = ("lumped", "spread")


def worst_drop(path, net, supply):
    """Largest drop of an instance pin in a voltage file, with its pin and place."""
    nominal = supply if NETS[net] == "power" else 0.0
    worst = None
    with open(path, newline="") as voltages:
        rows = csv.reader(voltages)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path} has no header of a voltage file")
        for row in rows:
            if len(row) != 6:
                raise ValueError(f"{path}: cannot read {row}")
            drop = abs(nominal - float(row[5]))
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], float(row[3]), float(row[4]))
    if worst is None:
        raise ValueError(f"{path} lists no pin")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--slice-report", type=Path, required=True)
    args = parser.parse_args()

    limit = tomllib.loads(args.limits.read_text())["limits"]["ir_drop_pct"]
    slice_pct = json.loads(args.slice_report.read_text())["figures"]["ir_drop_pct"]
    if not isinstance(slice_pct, (int, float)):
        raise ValueError(f"{args.slice_report} gives no ir_drop_pct")

    print(f"{'mode':<8}{'net':<5}{'mV':>7}{'%':>7}  worst pin")
    results = {}
    for mode in MODES:
        for net in NETS:
            drop, pin, x, y = worst_drop(args.folder / f"{mode}_{net}.voltage.csv", net, args.supply)
            results[mode, net] = 100 * drop / args.supply
            print(f"{mode:<8}{net:<5}{drop * 1e3:>7.2f}{results[mode, net]:>7.3f}  {pin} ({x:.3f}, {y:.3f})")

    status = 0
    for net in NETS:
        total = results["spread", net] + slice_pct
        verdict = "PASS" if total <= limit else "MISS"
        status |= verdict == "MISS"
        print(f"{verdict}  {net}: {results['spread', net]:.3f} % on the top's grid + {slice_pct:.3f} % "
              f"in the slice = {total:.3f} % (at most {limit})")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as fault:
        sys.exit(f"ir_summary: {fault}")
